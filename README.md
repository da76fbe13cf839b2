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

![Routed top level (R17): the top's own cells in the north region, four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_final_r17.png)

## Status

Both levels are routed to GDS by the flow step of `make signoff` at commit
2a02dcd from a clean checkout (R17; `runs/r17_release.rst`), and judged by
whole `signoff run`s in both modes and the own checks, run by hand with the
script's commands beside each other. Nothing is signed off. The partition's run is OPEN: its setup, hold,
DRC, LVS, IR drop, gate-level simulation, equivalence, clocks and mutants
pass, and coverage and two electrical pins are listed in `signoff/pending`.
The top's run is not signed off either: its flow met setup (+0.054 ns) and hold (+0.013 ns), and its slack, electrical, routing, IR and mutation checks pass, but its clocks check fails on port skew (the uplink registers, below) and the ECO's shift pass put hold delay cells at 29 `throttle_mask` outputs in a way that looped those outputs in the netlist, so equivalence, the RTL check, the structure check and gate-level simulation fail there (the cause is fixed in ce50deb and run again on the top's ECO as R18, below). The RTL is frozen (below); its one change since the freeze, a
registered mark-ready flag, has the partition's setup report as its reason.

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | sign-off: partition +0.273 ns, top +0.054 ns; flat could not run (58 drivers of the looped outputs only partly annotated) | R17 (2a02dcd) |
| Hold at every corner, both modes | sign-off: partition +0.021 ns; top +0.013 ns (both modes); flat could not run | R17 |
| Slew, capacitance and fanout limits | partition: one bank output pin at 65.9 fF against 64, one clock buffer at fanout 9 against 8; top passes (clk_scan and test_mode buffered, far clock sinks split) | R17 |
| DRC and LVS clean | partition: both pass; top's DRC had not finished after 72 minutes when this was written (R17 had run the top's DRC beside the partition's sign-off and the own checks); LVS could not judge the partition inside (its sign-off ran at the same time), the rest passes; the routing check passes (the rail-to-abstract shorts are gone) | R17 |
| Static IR drop at most 1.5% per level, 3% summed | partition 0.103% (VDD), 0.088% (VSS), fed where the top's straps cross its own; top 1.27% (VDD), 0.97% (VSS), fed at the block's west and east edges; summed 1.37% and 1.06% | R17 |
| Gate-level simulation, equivalence, RTL against layout | partition: pass (24 of 24 gate-level runs); top fail on the looped `throttle_mask` outputs (12 of 24 gate-level runs fail) | R17 |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8119 | R17 |
| Hits lost by the workload, 0 | 0 | R17 |
| Die area at most the outline of the RTL freeze | partition 1,292,495 um2 (968.64 x 1,334.34 um); top 7,738,206 um2 (4,037.76 x 1,916.46 um) | R17 |
| Partition cells, about 15,000 (ceiling 30,000) | 15,260 synthesised at `STAGE_DEPTH` 8 | R17 |
| Top's own cells, about 15,000 (ceiling 30,000) | 26,479, over the estimate | R01 (af6c0b0), R17 |
| Scan chains of at most 500 flip-flops, every chain intact | at most 357 flops a chain; shift simulation through all 12 (partition) and 72 (top) chains of the final netlists passes | R17 |
| No control output unknown after reset (four-state), data inputs unknown | partition 7 and top 130 control outputs known, with every data input unknown (11 and 3 inputs) | R17 |
| Mutants caught, 85% of all and 70% of control | partition 93.3% and 95%; top pass | R17 |
| Coverage, 90% of lines and branches | the bench's runs pass; the extra case `slot_pairs` stops on an RTL assertion at both levels (listed) | R17 |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition clk_core 2.486 ns (miss), clk_link 2.812 ns; top's registers clk_core 5.189 ns, clk_link 5.242 ns | R17 |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition clk_core 0.624 ns (miss), both trees 0.897 ns (miss); top clk_core 0.973 ns (miss), clk_link 0.442 ns | R17 |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition banks 0.925 ns early; pool banks 0.872 and 0.873 ns; flat timing could not run | R17 |
| No offset on port registers (within 150 ps) | partition 0.530 ns (link 0's input registers, late), top 0.701 ns (the uplink registers, late): miss | R17 |
| Hold buffers at most 8% of cell area at each level | partition 1.04%, top 3.02% | R17 |
| Partition's timing models against flat timing, within 20 ps | miss: 3,147 of 9,104 pin checks differ by more than 20 ps; worst boundary slack flat against models: setup 1.504 against 1.845 ns at slow, hold 0.070 against 0.065 ns at fast | R17 |

Runs and commits: R17 is the release run, its flow at 2a02dcd and its
sign-off steps reading `signoff/pending` at 9fc6205 (tag `v1.0`); R18 ran
the top's ECO at ce50deb; R01 is af6c0b0. The sign-off figures are from
`signoff run`'s reports of each level, the insertion delay, skew, offset,
port-register and hold-buffer figures from the own clock reports, and the
models-against-flat figures from `make compare-views`, all on R17's build.
Every "miss" above is open, as are the items listed below.

R18 (`runs/r18_top_eco_fix.rst`) ran the top's ECO again on R17's routed
database with the output-port fix of ce50deb: setup +0.062 ns, hold
+0.013 ns, and structure, equivalence, the RTL check, gate-level simulation
(24 of 24), slack, electrical, routing and LVS pass; the port skew of the uplink
registers stays (0.668 ns against 0.5). Its DRC, IR and function checks were
not run. Commit after it (not yet run): a func round of the ECO always runs
its clock and electrical steps, and the port-register step delays flops
alone.

Open (each miss is a row of `signoff/pending` with its figure, or a failing
own check):

- The top's netlist at 29 `throttle_mask` outputs (R17): the ECO's shift
  pass mended output hold with a delay cell and moved the port to the new
  net, which left the port's name on the driver's net; the netlist then
  looped those outputs. Equivalence, the RTL check, the structure check and
  gate-level simulation fail at the top, and flat timing cannot run. Fixed
  in ce50deb (the port keeps its net); R18 below runs the top's ECO again
  with the fix.
- Clock trees (own checks, R17): the partition's ECO round found setup and
  hold met and ended before its clock trim, so `clk_core` stayed at 2.486 ns
  with 0.624 ns of skew and link 0's input registers 0.53 ns after the
  mean; at the top the port-register step took the uplink framer's output
  clock gate for a port register and delayed its 64 data registers by
  0.59 ns (0.70 ns after the mean, 0.973 ns of skew; sign-off's port skew
  check at the top fails on them too).
- Partition electrical (R17): one bank output pin at 65.9 fF against 64,
  and one clock buffer at fanout 9, from a far sink's buffer on its net; the
  ECO's sizing and fanout steps did not run (the round ended clean).
- Coverage at both levels: the directed case `slot_pairs` (written for
  surviving mutants) stops on the sort writer's mark-queue assertion with
  the thresholds off and every region spilling; the RTL has no defined
  outcome for a seventeenth queued close mark. Not changed.
- The partition's timing models against flat timing: `write_timing_model`
  leaves out the 5% derate (a model written with and without it is the
  same file), so on R14 the models read the inputs' setup up to 0.74 ns
  better than flat timing (`make compare-views`).
- RTL behaviour found in the interface review and not changed (each in the
  interface document): `COUNTER_RESET` packets in quick succession overrun
  the merger's four close-run slots; `uplink_ready` held low for long
  overruns a partition's 16-deep close-mark queue; a full late-count store
  moves a late count to a later slice's close; two reads at a pool region
  boundary can hold a spill write two cycles; a full staging FIFO drops and
  counts a hit.
- Surviving mutants: six at the two levels have no test yet, and three no
  test at the ports can see; `doc/verification_mutants.rst` gives each.
- The clock schedule and the integration notes carry R14's figures where
  R17 has none, each row naming its run; flat timing of R17 did not run, so
  the per-copy offsets at slow and fast are R14's (slow only).
- The top's own logic is 26,479 cells against an estimate of 15,000 (R01).
- `signoff run --release` was not run on R17: R17 is not signed off, and
  the release bars allow nothing open.

### RTL freeze

The RTL under `rtl/` was frozen at the first full pass (commit 0c35dd6).
One change has been made since: the spill requester registers its
mark-ready flag from the next queue count (R16), because every one of the
partition's 93 failing endpoints in R14 began at the compare on the count
(`runs/r16_closure_trial.rst`). The flag equals the compare in every cycle,
and an assertion checks it. The die outlines of the freeze are fixed in the
floorplans and limited at sign-off:

- partition `toa_partition`: 968.64 x 1334.34 um, 1,292,495 um2; standard
  cells and banks fill 60.05% of the core (R17);
- top `toa_top`: 4,037.76 x 1,916.46 um, 7,738,206 um2; standard cells
  (935,782 um2), the four partitions and the two pool banks fill 83.17% of
  the core (R17).

The run records are under `runs/`, with the run table in `runs/index.rst`.

### Release 1.0

Release 1.0 is commit 9fc6205, the state of R17's `make signoff` (flow at
2a02dcd; 9fc6205 changes `signoff/pending` alone), tagged `v1.0`. It is not
signed off. The partition's whole sign-off is OPEN (coverage and two
electrical pins listed); the top's is FAIL on its netlist at 29 outputs,
its clock ports' skew and its LVS of the partition inside (the partition's
sign-off ran at the same time). `signoff run --release` was not run, since
nothing open is allowed there. The ECO fix for the top's outputs (ce50deb)
is after the release and was run on the top alone (R18).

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
