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

![Routed top level (R14): four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_final_r14.png)

## Status

Both levels are routed to GDS and have been judged by whole `signoff run`s
in both modes (R14, which supersedes R12 and R13). Nothing is signed off. The
partition's run is OPEN: setup and electrical rows in `signoff/pending`. The
top's run is OPEN, every failure listed (R14's second whole run): besides its hold, electrical and clock rows, its
DRC (172 Metal1 spacing errors at the pool banks' inner edges) and routing
check fail in it, both from R14's floorplan change that gives the strip under the
partitions its second row (`cut_rows` without halo). Since R14 the flow times every stage as `signoff`
does, so its final figures are sign-off's (the partition's setup, -0.310 ns,
is the same in both). The RTL is frozen (below).

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | sign-off: partition -0.310 ns (93 endpoints), top passes (+0.212 ns in the flow); flat across the levels -0.310 ns | R14 (e6a3842) |
| Hold at every corner | sign-off: partition met (+0.032 ns); top -0.003 ns slow and -0.002 ns fast (one endpoint), shift output hold -0.046 ns at fast (48 outputs); flat -0.075 ns slow, -0.027 ns fast | R14 |
| Slew, capacitance and fanout limits | partition 2 slew and 2 capacitance pins over; top 10 slew and 4 capacitance pins over, `clk_scan` unbuffered; fanout met at both levels | R14 |
| DRC and LVS clean | partition: DRC and LVS pass; top: DRC fails, 172 Metal1 spacing errors at the pool banks' inner edges (R13 passed), LVS passes; the top's routing check finds 8 rail-to-obstruction shorts at the partitions' edges | R14 |
| Static IR drop at most 1.5% per level | passes at both levels | R14 |
| Gate-level simulation, equivalence, RTL against layout | pass at both levels (24 of 24 gate-level runs each) | R14 |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8119 | R14 |
| Hits lost by the workload, 0 | 0 | R14 |
| Partition cells, about 15,000 (ceiling 30,000) | 15,296 synthesised at `STAGE_DEPTH` 8 | R01 (af6c0b0), R14 |
| Top's own cells, about 15,000 (ceiling 30,000) | 26,479, over the estimate | R01 (af6c0b0) |
| Scan chains of at most 500 flip-flops, every chain intact | at most 357; shift simulation through all 12 (partition) and 72 (top) chains of the final netlists passes | R05 (28580c7), R14 |
| No control output unknown after reset (four-state) | partition 7, top 130 control outputs known | R14 |
| Mutants caught, 85% of all and 70% of control | pass at both levels (partition 86.7% and 95% in R12) | R12, R14 |
| Coverage, 90% of lines and branches | pass at both levels (partition 98.4% and 95.8% in R12) | R12, R14 |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition clk_core 2.721 ns, clk_link 2.755 ns; top's registers clk_core 5.379 ns (miss), clk_link 5.151 ns; flat: registers 5.300 ns (clk_core) and 5.252 ns (clk_link) from the block's port (miss) | R14 |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition 0.440 ns across both trees; top 0.790 ns; flat 1.307 ns across the block and 1.002 ns inside each copy (miss) | R14 |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition 0.761 ns (miss); flat 0.757 to 0.815 ns (miss), copies within 0.058 ns; pool banks 0.907 and 0.890 ns (top's report), 0.845 and 0.828 ns (flat) | R14 |
| No offset on port registers (within 150 ps) | partition 0.241 ns, top 0.389 ns from the mean, missed | R14 |
| Hold buffers at most 8% of cell area at each level | partition 0.73%, top 2.14% | R14 |
| Utilization | partition 60.07% (standard cells and banks over the core); top 82.82% (standard cells, partitions and pool banks over the core) | R14 |

Runs and the commits that gave them: R01 af6c0b0, R05 28580c7, R12 444a875 (flow commits 49692e5 to b458717), R14 e6a3842 (flow commits 8261ef9 to e6a3842; its records 639893a to 14fceea). The records are `runs/r*.rst`, the run table `runs/index.rst`.

Open (each miss is a row of `signoff/pending` with its figure):

- Partition setup, -0.310 ns on 93 endpoints: on the slow corner's
  capacitance the repair at global route leaves -0.745 ns, and the ECO
  repairs setup by sizing alone (R14). Buffers made on extracted wires have
  no parasitics, and the ones that the ECO made there cost 0.64 ns once routed.
- Electrical misses at both levels, most on the top's boundary diodes of long
  partition input nets; `clk_scan` meets the clock multiplexers with no buffer.
- The top's DRC and routing check: since R14's floorplan change the rows run
  to the macros' edges, so the supply rails end against the pool banks' Metal1
  (172 M1.b errors) and lie half a rail over the partitions' abstract
  obstruction, which covers the whole die (8 shorts in the routing check; the
  partition has no Metal1 there and LVS passes).
- Hold at the top: one endpoint by 3 ps in each corner, and shift-mode output
  hold at fast; the ECO repairs hold in `func` alone.
- Clock trees: the top's `clk_core` registers, the port-register rule at
  both levels, the partition banks' offset, and across the block in flat
  timing.
- Flat timing times nets across a partition's edge with the top's part of
  their wires alone (about 2,200 drivers).
- The top's own logic is 26,479 cells against an estimate of 15,000. The
  storage that the specification fixes accounts for most of it (R01).
- Surviving mutants at both levels are listed by the sign-off run (R14).

### RTL freeze

The RTL under `rtl/` is frozen as of the first full pass
(no RTL file has changed since commit 0c35dd6). The die outlines that it gives:

- partition `toa_partition`: 968.64 x 1334.34 um, 1,292,495 um2; standard
  cells and banks fill 60.07% of the core (R14; 59.85% in R12);
- top `toa_top`: 4,037.76 x 1,916.46 um, 7,738,206 um2; standard cells
  (908,762 um2), the four partitions and the two pool banks fill 82.82% of
  the core (R14; 82.87% in R13).

After freeze an RTL change needs a reason from a report, a review finding or a
failing test, and the coverage runs in CI (`make ci`, at both levels).

The run records are under `runs/`, with the run table in `runs/index.rst`.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each
  level. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang` built in, OpenROAD, Verilator, Python 3 and GNU make.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2` (cells and SRAM macros),
  and the OpenROAD flow scripts' IHP SG13G2 platform (`PLATFORM_DIR`, by
  default `/opt/orfs/flow/platforms/ihp-sg13g2`) for the cells' timing views
  that `signoff` also reads, and the extraction rules.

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
floorplan (at the outline fixed with the RTL), placement, clock tree, global
route (with the scan-enable and test-mode buffer trees, shift-mode hold
repair and antenna repair), detailed route, and a scripted ECO on the
extracted routes, then GDS. Each ECO round mends shift-mode hold and then,
in `func`, trims the clock chains, delays early port registers, splits clock
buffers over the fanout limit, sizes weak drivers and drivers over their
slew or capacitance limit, repairs setup by sizing and hold, and routes
again only the nets whose pins changed or moved; two rounds at each level.
The database kept is the best of the routed one and the rounds'. Every stage
from the floorplan on times the cells with the Liberty views that `signoff`
reads (the kit flow platform's; synthesis maps with the kit's `libs.ref`
view), takes its wire models from a fit to the partition's extraction
(`scripts/fit_wire_rc.py`, `flow/lib/wire_fit.tcl`) and scales each corner's
wire capacitance as `signoff`'s parasitic corners do (1.12 at slow, 0.88 at
fast). The top's clock tree and later stages read the routed partition's
views, and are keyed on their content. Targets: `make synth`, `make
place-partition`, `make route-partition`, `make gds-partition`,
`make abstract-partition-final`, `make place-top`, `make route-top`,
`make gds-top`, and `make views`, which gathers GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF at each corner and SDC of both modes under
`build/views/`, with a `MANIFEST` naming the commit.

`make signoff` runs `scripts/signoff.sh`: the whole flow, `signoff run` whole
on the partition and then on the top (in both modes, with `--record`), and
the project's own checks (`make own-checks`). It fails if any step fails.

The project's own checks (`make own-checks`), each with a known bad input
that it must reject with status 1 (status 2 means it could not run):

- `make scan-shift-partition`, `make scan-shift-top`: shift simulation
  through every scan chain of the final (else the placed) netlist, with
  zeros in the synchronizer stages;
- `make reset-x-partition`, `make reset-x-top`: four-state simulation in
  Icarus from every register unknown, with every data input unknown through
  reset and after, and no control output unknown after reset; it stops if a
  data input is ever known;
- `make clock-report-partition`, `make clock-report-top`: insertion delay and
  skew of the registers without offset, the banks' offset, port registers
  (the ten farthest from the mean named), hold-buffer area and utilization,
  on extracted wires;
- `make flat-timing`: both levels' final netlists and each copy's parasitics
  from `signoff run --only parasitics`, merged into one file a corner with
  each partition's port nets joined to the top's nets at their pins
  (`scripts/merge_spef.py`), slow and fast, `func` and `shift`: slack,
  insertion delay and skew per copy and across the block (macros left out),
  and the offset schedule in all four copies. It stops (status 2) on any
  driver with loads left without parasitics or only partly annotated; two
  more bad inputs, the partition's parasitics cut to 1,000 nets and the
  partition's port nets dropped, must stop it so;
- `make compare-views`: the top timed with the partition's timing models
  against the top timed flat, the worst path through every partition pin,
  setup and hold at slow and fast, within 20 ps. It has no bad input of its
  own, since it has not yet passed on a good one.

These checks stand beside `signoff`, which judges the design; they do not
repeat its checks. `scripts/power_sources.py` writes the supply feed points
of both sign-off configurations from the floorplans, and
`klayout -zz -r scripts/layout_picture.py -rd level=toa_top -rd image=PNG`
draws a routed level for the documents.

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
