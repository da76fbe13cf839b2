# Dandelion-TOA

Dandelion-TOA is the sorting datapath of a triggerless pixel readout
concentrator. Sixteen front-end links deliver 32-bit hits on the 40 MHz link
clock. The block bins every hit by its crossing timestamp into slices of four
crossings, holds each slice in SRAM until no late hit can arrive, and sends the
slices in order on a 64-bit uplink at 120 MHz. When a slice is predicted to
overflow, it throttles the busiest column groups and counts what it drops.

It is built in IHP SG13G2 as one link-group partition (`toa_partition`),
hardened once and placed four times, and a top level (`toa_top`) with the shared
logic and the overflow pool: ten SRAMs in all. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Placed top level (R11): four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_place_r11.png)

## Status

The trial netlist is placed at both levels on its designed floorplans. The
partition has been routed in detail with no router violation and no antenna
violation (R11), and its extracted timing is known: setup -0.767 ns and hold
-0.124 ns before any ECO. The scripted ECO rounds on the extracted routes
have not yet completed in the committed form (the last attempt stopped on a
Tcl error in `flow/eco.tcl`, since corrected but not rerun), so no level has
a final database or GDS, the top is placed but not routed, and no whole
`signoff run` has been made. Nothing is signed off.

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | placed, ideal clocks: partition WNS -0.047 ns, top +0.013 ns | R05 (28580c7) |
| Setup and hold on extracted routes, partition | before ECO: setup -0.767 ns, hold -0.124 ns; ECO rounds moved setup to -0.983 and then -0.417 ns (hold +0.020, then -0.068 ns) | R11 (855e6ba to 00b7207) |
| Hold at slow and fast, 50 ps | after the clock trees: partition +0.093 ns slow, +0.045 ns fast (shift -0.046 ns fast); top +0.049 / +0.066 ns on the placed abstract | R09 (27854cc), R10 (27854cc) |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8119 | R06 (2c1efd6) |
| Hits lost by the workload, 0 | 0 | R06 (2c1efd6) |
| Partition cells, about 15,000 (ceiling 30,000) | 15,296 at `STAGE_DEPTH` 8 | R01 (af6c0b0), R05 (28580c7) |
| Top's own cells, about 15,000 (ceiling 30,000) | 26,479, over the estimate | R01 (af6c0b0), R05 (28580c7) |
| Partition starting utilization 52% | 51.97% | R05 (28580c7) |
| Scan chains of at most 500 flip-flops | at most 357 (partition), 355 (top) | R05 (28580c7) |
| Mutants caught, 85% of all and 70% of control | top 90% and 80%, partition 86.7% and 95% | R06 (2c1efd6) |
| Coverage, 90% of lines and branches | top 99.1% and 96.9%, partition 98.4% and 95.8% | R06 (2c1efd6) |
| Partition clock on extracted routes, before ECO | insertion clk_core 2.956 ns, clk_link 2.793 ns; skew 0.601 ns; banks 0.974 to 0.976 ns early; port registers 0.336 ns from the mean; hold buffers 0.85% | R11 (855e6ba) |
| Top placement overflow | 0, from 629, with the channels and side strips blocked; WNS +0.032 ns | R11 (855e6ba) |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition 2.73 ns on global routes, 2.28 ns (clk_core) on the placement estimate; top registers 5.12 ns, partition pins 3.70 ns against 2.4 on an abstract with ideal clocks; not yet measured routed | R09 (27854cc), R10 (27854cc) |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition 0.58 ns across both trees; top's own registers 0.61 ns; flat not measured | R09 (27854cc), R10 (27854cc) |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition banks 0.949 ns (1.095 ns on global routes, over); pool banks 0.83 ns; copies not measured flat | R09 (27854cc), R10 (27854cc) |
| No offset on port registers | partition 0.256 ns, top 0.343 ns from the mean, missed | R09 (27854cc), R10 (27854cc) |
| Hold buffers at most 8% of cell area at each level | partition 0.83%, top 7.40% | R09 (27854cc), R10 (27854cc) |
| Scan shift through every chain | both levels, every chain intact | R08 (28035ad) |
| No control output unknown after reset (four-state) | both levels, none unknown | R08 (28035ad) |
| Static IR drop at most 1.5% per level | not run | |
| DRC and LVS clean | not run | |

Open:

- Port registers sit 0.336 ns from the mean clock arrival on the extracted
  partition against 150 ps, `clk_core` insertion is 2.956 ns against
  2.7 +-0.15 and skew 0.601 ns against 0.6 (R11, before ECO); the top's
  tree has not been built on the routed partition's views.
- The ECO rounds on the extracted routes do not converge yet: each routes
  every signal net again and moves slack by tenths of a nanosecond (R11).
- The top's own logic is 26,479 cells against an estimate of 15,000. The
  storage that the specification fixes accounts for most of it (R01).
- The partition's final database and GDS, the top's clock tree, routing
  and GDS, hand-off views, the whole `signoff run` at both levels, flat timing
  across the levels and RTL freeze are still to come. The misses measured so far stand in `signoff/pending`.
- Five mutants survive that no port-level test has shown (R06).

The run records are under `runs/`, with the run table in `runs/index.rst`.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each
  level. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang` built in, OpenROAD, Verilator, Python 3 and GNU make.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2` (cells and SRAM macros).

## Use

The test command is `make ci`. CI calls it through `.ci/run`. It runs, at
both levels, `signoff run ... --only lock,design,bench,coverage,mutants`,
then synthesis of both levels, the partition through placement, its abstract,
the top through placement, the floorplan and scan rules on both placed levels
and on a known bad floorplan, and `signoff run ... --early` on both placed
databases. It ends with a line `ci: N passed, N failed`.

`make` rebuilds every stage from the committed files into `build/`, through
GDS and the hand-off views of both levels. A stage is redone when the content
of its inputs changes, not its date. The stages of each level are synthesis,
floorplan, placement, clock tree, global route (with the scan-enable buffer
tree, shift-mode hold repair and antenna repair), detailed route, and a
scripted ECO on the extracted routes (clock chain trim, slew, setup and hold
repair, and routing again), then GDS. The top's clock tree and later stages
read the routed partition's views. Targets: `make synth`, `make
place-partition`, `make route-partition`, `make gds-partition`,
`make abstract-partition-final`, `make place-top`, `make route-top`,
`make gds-top`, and `make views`, which gathers GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC of both levels under `build/views/`.

`make signoff` runs `scripts/signoff.sh`: the whole flow, `signoff run` whole
on the partition and then on the top (in both modes, with `--record`), and
the project's own checks (`make own-checks`). It fails if any step fails.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `toa_pkg` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, which writes `tests/cases/` |
| `tests/cases/` | generated stimulus and expected slices, and bad inputs for the floorplan check |
| `constraints/` | SDC for each level in modes `func` and `shift` |
| `flow/` | the Tcl flow: shared procedures in `flow/lib/`, setup and floorplan for each level |
| `scripts/` | CI steps and the floorplan and scan rule check |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures |
