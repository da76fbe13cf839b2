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

![Routed top level (R30): the top's own cells in the north region, four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_final_r30.png)

## Status

Release 1.5 (R30, tag `v1.5`) is the last signed-off state: both levels
passed `signoff run --release`, and the table below gives its figures. The
main line has changed since, toward release 1.6, and is not signed off:

- the top's port registers stand fixed in strips behind their pins, the
  clock tree gives the west strip a `clk_link` tap of its own and hangs late
  clock gates on their tap, and the ECO times the port registers in its
  third round alone (`runs/r31_port_strips.rst`); `uplink_ready`'s register
  stays with placement, far clock sinks are split off at 135 um, and late
  clock gates hang on buffers of at most eight beside their tap (R36, at the
  clock-tree stage only);
- a soft placement blockage keeps the placer's logic out of the gap between
  the pool banks, where R32's global route overflowed by 1,683, and the
  global route stage fails on any overflow left after its repairs, which
  the old test let through (`runs/r33_pool_gap.rst`);
- the ECO's hold mending keeps a setup reserve of 0.35 ns (the delay cell's
  own slow delay and some to spare), and the partition splits clock fanout
  again after its port-register steps: R33's partition, rebuilt from empty,
  had kept a database without its ECO repairs (R35 reran its rounds);
- the design review of the close-mark change (*Dandelion-TOA design
  review*, C1 to C11) found a deadlock, C3, now fixed in the spill arbiter
  and the slice merger, with the directed cases `pool_overtake` and
  `mark_order`; the merger's header queue and backlog counter were then
  retimed;
- the partition runs four ECO rounds;
- `make views` writes a stand-alone SDC for each level, mode and corner,
  and `make handoff-sdc` checks it against sign-off's timing;
- `make signoff` runs the partition's sign-off beside the top's flow, and
  the top's routing stages run on 12 threads.

Trial figures of the main line (`runs/r33_pool_gap.rst`; no release run
has finished):

| Figure | Release 1.5: R30 (3e6ae2e) | Main line trials (run, commit) |
|---|---|---|
| Top's port registers against the mean | 0.331 ns after routing (miss) | R34 (5a4f9d2): 0.136 ns at the clock-tree stage, 0.196 ns after routing and the ECO (miss; its trees end 0.35 to 0.39 ns late, see below); R36 (ab3df0f): 0.122 ns at the clock-tree stage, not routed |
| Longest tree leaf net above a top port register | not measured (R31, abfb52a: 1,986 um at the clock-tree stage and after routing) | R34 (5a4f9d2): 127.1 um at the clock-tree stage and after routing; R36 (ab3df0f): 127.1 um at the clock-tree stage |
| Longest tree leaf net, any top register or far-sink buffer | not measured | R34 (5a4f9d2): 145.6 um at the clock-tree stage and after routing; R36 (ab3df0f): 145.6 um at the clock-tree stage |
| Top's global route overflow | 0 | R32 (6de2f37) 1,683; R34 (5a4f9d2) 0 at every route |
| Top's setup and hold (flow, extracted, slow and fast) | sign-off +0.103 and +0.047 ns | R34 (5a4f9d2): setup +0.008 ns (slow), hold +0.045 ns (fast), flow's final stage; no sign-off run (open) |
| Partition: setup and hold at sign-off | +0.104 and +0.019 ns | R33 (from empty, eab63b6): +0.255 and -0.062 ns, and a clock buffer at fanout 9 (SIGNOFF FAIL, 27 passed); R35 (R33's routed partition, ECO of 2f11cdc): +0.059 and +0.016 ns, slack, electrical and clocks checks pass |
| Partition's clock report | every figure passes (the report of that release) | R35 (2f11cdc): `clk_core` skew 0.605 ns (miss by 5 ps), port tree leaf reach 1,131 um (miss; R32's partition, 3b4b287, gives the same with this report); every other figure passes |
| Top's own cells | 26,300 | 27,907 (R32's and R34's synthesis, RTL of f933f6c; over the estimate, open) |

R34's final clock report misses insertion delay (`clk_core` 5.489 ns,
`clk_link` 5.454 ns against 5.1 +-0.15), `clk_core` skew (0.946 ns), skew
over both trees (1.196 ns), the banks (1.04 ns early) and the port
registers (0.196 ns), with 2,595 hold cells (4.24%). The cause, read
from its clock paths: the clock stage hangs about 20 late clock gates on
the core clock's register tap, 23 loads against the fanout limit of 8, and
the ECO's fanout split, run after its chain sizing, stood the tap's twins
at the centres of their loads, up to 1.1 mm away, so the register chain's
last buffer drove 0.49 pF (0.35 ns) and each twin 0.34 pF (0.39 to
0.40 ns). The clock stage now hangs the late gates on buffers of at most
eight beside the tap (R36: the tap at 5 loads, port registers 0.122 ns at
the clock-tree stage); the stages after it have not run with the change,
and the ECO's split still stands a twin at its loads' centre. The ECO's port step put in 420 delay
buffers, took out 109 and sized 3 clock buffers (R30: 109, 63, 76).

R33 is `make signoff` in a clean checkout at eab63b6 with `build/` empty: its
partition steps ran (flow 5,154 s with the top's placement beside it;
sign-off's record run 337 s and `--release` run 739 s at -j 4); its top flow was stopped at the clock tree, whose
setup had changed since. R34 is the top's flow of 5a4f9d2 run by hand on
R32's partition; R35 is R33's routed partition through the ECO of 2f11cdc,
by hand.

Release 1.5's figures follow. R30 is `make signoff` in a clean checkout at
commit 3e6ae2e (`runs/r30_port_round.rst`). `signoff run --release` gave
`SIGNOFF PASS toa_partition: 30 passed; not applicable: frozen, rebuilt,
levels, faults` and `SIGNOFF PASS toa_top: 31 passed; not applicable:
frozen, rebuilt, faults`. Every own check passed but one figure: the top's
port registers at 0.331 ns against 0.15 ns in the top's clock report, so
`make signoff` ended with its own-checks step failed. The picture above is
R30's top; its partition is R25's, `runs/images/toa_partition_final_r25.png`.

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | partition +0.104 ns; top +0.103 ns; flat +0.103 ns | R30 (3e6ae2e) |
| Hold at every corner, both modes | partition +0.019 ns (fast, func: the paths between the two clocks, held with 0.35 ns of uncertainty); top +0.047 ns (fast); flat +0.054 ns (slow) and +0.028 ns (fast) in func, +0.054 and +0.023 ns in shift | R30 (3e6ae2e) |
| Slew, capacitance and fanout limits | partition passes; top passes (0 pins over at every corner, clock pins within 150 ps at typ) | R30 (3e6ae2e) |
| DRC and LVS clean | partition: DRC 0, LVS 10 of 10; top: DRC 0 (the partition as a black box, passed in its own run), LVS passes | R30 (3e6ae2e) |
| Static IR drop at most 1.5% per level, 3% summed | partition 0.080% (VDD) and 0.093% (VSS); top 1.350% (VDD) and 1.163% (VSS); summed 1.430% and 1.256% | R30 (3e6ae2e) |
| Gate-level simulation, equivalence, RTL against layout | partition: pass (24 of 24 gate-level runs); top: pass | R30 (3e6ae2e) |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8119 | R30 (3e6ae2e) |
| Hits lost by the workload, 0 | 0 | R30 (3e6ae2e) |
| Die area at most the outline of the RTL freeze | partition 1,292,495 um2 (968.64 x 1,334.34 um); top 7,738,206 um2 (4,037.76 x 1,916.46 um) | R30 (3e6ae2e) |
| Partition cells, about 15,000 (ceiling 30,000) | 15,260 synthesised at `STAGE_DEPTH` 8 | R30 (3e6ae2e) |
| Top's own cells, about 15,000 (ceiling 30,000) | 26,300, over the estimate | R30 (3e6ae2e) |
| Scan chains of at most 500 flip-flops, every chain intact | at most 357 flops a chain; shift simulation through all 12 (partition) and 72 (top) chains of the final netlists passes | R30 (3e6ae2e) |
| No control output unknown after reset (four-state), data inputs unknown | partition 7 and top 130 control outputs known, with every data input unknown | R30 (3e6ae2e) |
| Mutants caught, 85% of all and 70% of control | partition 26 of 30 and 19 of 20; top 28 of 30 and 16 of 20 (own bench, release runs) | R30 (3e6ae2e) |
| Coverage, 90% of lines and branches | partition 98.4% and 95.9%, top 99.1% and 97.0% | R30 (3e6ae2e) |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition clk_core 2.691 ns, clk_link 2.683 ns; flat clk_core 5.054 ns and clk_link 5.085 ns over the block, every copy 5.038 to 5.087 ns; the top's own registers 5.049 ns (clk_core) and 5.146 ns (clk_link) | R30 (3e6ae2e) |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition 0.531 ns; flat 0.531 ns in each copy; across the block 0.579 ns (clk_core), 0.413 ns (clk_link) and 0.583 ns over both clocks | R30 (3e6ae2e) |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition banks 0.842 to 0.843 ns (partition's report); flat 0.810 to 0.860 ns, copies within 0.048 ns; pool banks 0.863 and 0.845 ns (flat), 0.860 and 0.841 ns (top's report) | R30 (3e6ae2e) |
| No offset on port registers (within 150 ps) | partition 0.094 ns; top 0.331 ns (miss: `throttle_mask[66]` +0.331 ns, `[64]`, `[65]`, `[78]` +0.240 ns; the report's ten worst are all `clk_link` registers, the tenth +0.204 ns) | R30 (3e6ae2e) |
| Hold buffers at most 8% of cell area at each level | partition 1.66% (481 cells), top 2.01% (1,139 cells) | R30 (3e6ae2e) |
| Partition's timing models against flat timing, within 20 ps | 0 of 2,276 boundary pins over 20 ps at slow and fast, setup and hold; worst difference 15 ps | R30 (3e6ae2e) |

Runs and commits: R30's flow and sign-off ran at 3e6ae2e in a clean
checkout whose build folder began as a copy of R26's; every stage up to the
top's detailed route was up to date by its content key, and the top's ECO
rounds, final stage, GDS and views ran new. R01 is af6c0b0. The
insertion delay, skew, offset, port-register and hold-buffer figures are
from the own clock reports and flat timing on R30's layout, and the
models-against-flat figures from its `make compare-views`. The power figure
(130.22 mW at the top, each partition counted with its own run's
20.99 mW) comes from the sign-off command's power check on the workload
run's activity, R30.

Open (each miss is a row of `signoff/pending`, or a failing own check):

- The release run of the main line: `make signoff` in a clean checkout with
  `build/` empty. R33 ran its partition steps only. Until a whole run has
  finished, every release figure is release 1.5's, and the main line's are
  the trials' above. From R33's and R34's step times (R34's top took 2.5 hours from its
  clock tree to its final stage, beside other runs), a whole run takes
  about five and a half hours on this machine.
- The partition's layout is not repeatable from empty: R33's databases
  equal R32's up to the clock tree and part at the shift-mode hold stage,
  where the legalizer's mirroring turned one more cell at the same inputs
  and thread count. The cause inside the tool was not found.
- The partition's clock report fails two figures on R35: `clk_core` skew
  0.605 ns against 0.6, and the port tree leaf reach, 1,131 um against
  150 um, where the link input registers near the south edge hang behind
  far-sink buffers on the link clock's level-four tree nets. Its clock
  stage has no repeaters on such legs, as the top's has.
- Port registers of the top: 0.331 ns after the mean against 0.15 ns in
  release 1.5; the row in `signoff/pending` lists six attempts, the sixth
  (the strips) at 0.136 ns at the clock-tree stage and 0.196 ns after routing (R34).
- Design review findings left in the RTL with their outcome stated
  (*Dandelion-TOA design review*): C2 and C11, a spill word that waits for
  its pool region holds back its partition's later close marks, which a
  long `uplink_ready` stall overruns; C8, pool tags tell slices apart by
  number only. The reset pins' three-cycle minimum (C6) is stated, not
  enforced. `close_race` passes with no spare room in partition 0's spill
  FIFO (7 of 8 words at its peak after the fix, 1 before).
- RTL behaviour found in the interface review and not changed (each in the
  interface document): `COUNTER_RESET` packets in quick succession overrun
  the merger's four close-run slots; the merger's backlog counter beyond
  255 slices; a full late-count store moves a late count to a later
  slice's close; two reads at a pool region boundary can hold a spill write
  two cycles; a full staging FIFO drops and counts a hit.
- Surviving mutants: each has a test or a written reason in
  `doc/verification_mutants.rst`. Two reasons (`region_counters.sv:24`,
  `sort_writer.sv:209`) rest on simulation, not on proof; the case that kills
  `sort_writer.sv:92` depends on the reset falling within about two link
  edges of the time simulated; `pool_reuse` reaches the reuse with the
  backlog at 15, the largest that throttles nothing, with no margin.
- The top's own logic is 27,907 cells against an estimate of 15,000.
- The hand-off check compares the slow and fast stand-alone SDCs; the
  typical ones are written and not compared. `make views` with the SDC
  writer has not yet run in a whole flow: R31's stand-alone SDCs were made
  by the writer's steps run by hand.
- `scripts/annotation.tcl` (the hand-off writer's and check's annotation
  test) repeats the annotation test of `scripts/flat_timing.tcl` with other
  messages; flat timing's own check was left as it is until its bad inputs
  can be run again with the shared procedure.
- At the top, tree leaf nets of registers other than port registers reach
  more than 150 um from their buffer above the far-sink buffers of the tree
  builder's leaves: 52, up to 397 um, after R34's routing (15, up to 451 um,
  in the count that this list gave before); the clock report counts them and does not judge them.

### RTL freeze

The RTL under `rtl/` was frozen at the first full pass (commit 0c35dd6).
Three changes have been made since:

- the spill requester registers its mark-ready flag from the next queue
  count (R16), because every one of the partition's 93 failing endpoints in
  R14 began at the compare on the count (`runs/r16_closure_trial.rst`). The
  flag equals the compare in every cycle, and an assertion checks it;
- close marks take no pool region (R24, commit fda80d9, top only), because
  the directed case `slot_pairs` overran a partition's 16-deep mark queue:
  every mark took its slice's pool region, so with some 40 slices waiting
  for the uplink the newer slices' marks waited for the slice sixteen before
  them. The pool now counts each partition's marks, the merger takes one of
  each per slice, and a slice's pool part is its region only if the region
  holds it (*Dandelion-TOA specification*, sections spill_arbiter and
  slice_merger). The partition's RTL is unchanged;
- a free pool region goes only to the oldest slice of that region that the
  merger still has to build (commit 2b549aa, top only), because the design
  review's case C3 stopped the merger for good when a younger slice took
  the region ahead of an older slice's queued spill word; the merger's
  header queue and backlog counter were then retimed (f933f6c) with the
  same behaviour at every port.

The die outlines of the freeze are fixed in the floorplans and limited at
sign-off:

- partition `toa_partition`: 968.64 x 1334.34 um, 1,292,495 um2; standard
  cells and banks fill 60.09% of the core (R20);
- top `toa_top`: 4,037.76 x 1,916.46 um, 7,738,206 um2; standard cells
  (936,287 um2), the four partitions and the two pool banks fill 83.18% of
  the core (R20).

The run records are under `runs/`, with the run table in `runs/index.rst`.

### Releases

Release 1.5 is the commit that carries R30's record, tagged `v1.5`: the
state of R30's `make signoff`, whose flow and sign-off ran at 3e6ae2e. The
commits after 3e6ae2e change documents, run records, the recorded figures
(`runs/signoff.csv`, R30's) and the rows of `signoff/pending`, and no input
of a flow stage (nothing under `flow/`, `constraints/` or `rtl/`, nor the
Makefile), so every stage's content key at the tagged commit is R30's. Both
levels are signed off: `signoff run --release` gave `SIGNOFF PASS
toa_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults`
and `SIGNOFF PASS toa_top: 31 passed; not applicable: frozen, rebuilt,
faults`. Open at this release: the top's port registers in its clock report
(0.331 ns against 0.15, the row of `signoff/pending`), and the RTL
behaviours and test notes listed above.

Release 1.4 is the commit that carries R26's record and restores R26's
top ECO script, tagged `v1.4`: the state of R26's `make signoff`, whose
flow and sign-off ran at 3b879ed. The commits after 3b879ed change the top's
ECO script for R27 to R29 and then restore it (its content at the tag is
3b879ed's), and otherwise change documents, run records and the recorded
figures (`runs/signoff.csv`, R26's), so every stage's content key at the
tagged commit is R26's. Both levels are signed off: `signoff run --release`
gave `SIGNOFF PASS toa_partition: 30 passed; not applicable: frozen,
rebuilt, levels, faults` and `SIGNOFF PASS toa_top: 31 passed; not
applicable: frozen, rebuilt, faults`. Open at this release: the top's port
registers in its clock report and copy 1's banks in flat timing (the row of
`signoff/pending` and the flat timing miss above), and the RTL behaviours
and test notes listed above.

Release 1.3 is the commit that carries R25's record, tagged `v1.3`: the
state of R25's `make signoff`, whose flow ran at 896a15d. The commits after
896a15d change the sign-off script's steps (bf79f64), the documents, the
run records and the recorded figures (`runs/signoff.csv`), and no input of
a flow stage (nothing under `flow/`, `constraints/` or `rtl/`, nor the
Makefile), so every stage's content key at the tagged commit is R25's. Both levels are signed
off: `signoff run --release` gave `SIGNOFF PASS toa_partition: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults` (its lock was then
compared in a run of its own and passed) and `SIGNOFF PASS toa_top: 31
passed; not applicable: frozen, rebuilt, faults`. Open at this release: the
top's own registers' insertion delay and port registers in the top's clock
report, and with them the block's skew across both clocks in flat timing
(both rows of `signoff/pending`); the RTL behaviours and the test notes
listed above.

Release 1.2 is commit 2124037, the state of R23's `make signoff` (R20's
layout, with every flow stage up to date), tagged `v1.2`. It is not signed
off. It adds the directed case `mark_reset`, the fast-corner session of flat
timing and the integration tables to release 1.1, and keeps its layout and
its open items: coverage at both levels (`slot_pairs`) and flat `clk_link`
insertion in copies 0 and 1. `signoff run --release` at 2124037 gave
`SIGNOFF FAIL toa_partition (not signed off): 29 passed; failed: coverage`
and `SIGNOFF FAIL toa_top (not signed off): 29 passed; failed: coverage, levels`
(levels: the partition's release verdict). The recorded figures now match,
so the top's record check passes. At a release the extra benches do not
count, the design's own bench passes coverage, and the pending coverage row,
which the normal run needs, is reported as having nothing under it.

Release 1.1 is commit b731744, the state of R20's `make signoff` (its flow
ran at 845398c from a clean checkout, and every stage was up to date at
b731744), tagged `v1.1`. It is not signed off. Both levels are OPEN on
coverage alone, which the `slot_pairs` case keeps open (listed in
`signoff/pending`), and flat timing misses the `clk_link` insertion delay in
partition copies 0 and 1. `signoff run --release` gave
`SIGNOFF FAIL toa_partition (not signed off): 29 passed; failed: coverage`
and `SIGNOFF FAIL toa_top (not signed off): 28 passed; failed: coverage, levels, record` (levels: the partition's release verdict; record: cell area 948,970 um2 against the recorded 921,510, outside its 18,400). At a release the extra benches do not count, so the
design's own bench passes coverage, and the pending row that the normal
run needs is then reported as having nothing under it; the row stays,
because the normal run fails without it.

Release 1.0 is commit 9fc6205, the state of R17 (flow at 2a02dcd), tagged
`v1.0`. It is not signed off: the top's netlist looped 29 outputs, which
later commits fixed.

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
in `func`, trims the clock chains (the top's by whole buffers in its first
round and by sizing their buffers in later ones), sizes up the clock
buffers above late port registers, delays early port registers (at the top
only those below clock nets that the round left as routed), splits clock
buffers over the fanout limit, sizes weak drivers and drivers over their slew or
capacitance limit, buffers macro outputs loaded past 85% of their limit,
repairs setup by sizing and hold, and routes
again only the nets whose pins changed or moved; four rounds at the
partition, and three at the top, where only the third times the port
registers, leaving the chains and trees as the second round left them.
At the top, the floorplan fixes the configuration, throttle and uplink
registers in strips behind their pins, and the clock tree gives the west
strip a `clk_link` tap of its own, repeats a tap's wire to a far register,
hangs a late clock gate on its clock's tap and counts each tap's and gate's
delay buffers from their measured delay.
The database kept is the best of the routed one and the rounds'. Every stage
from the floorplan on times the cells with the Liberty views that `signoff`
reads (the kit flow platform's; synthesis maps with the kit's `libs.ref`
view), takes its wire models from a fit to the partition's extraction
(`scripts/fit_wire_rc.py`, `flow/lib/wire_fit.tcl`) and scales each corner's
wire capacitance as `signoff`'s parasitic corners do (1.12 at slow, 0.88 at
fast). The top's clock tree and later stages read the routed partition's
views, and are keyed on their content. The partition's timing models are
written by `write_timing_model` one corner a session and then rewritten by
`flow/model_derate.tcl`: each input's setup and hold checks are measured with
the constraints' derates at six input slews and written as tables over the
slew, and the clock-to-output arcs take the delay of a driven clock pin, since
`write_timing_model` leaves out the derates and the clock pins' slew. Targets: `make synth`, `make
place-partition`, `make route-partition`, `make gds-partition`,
`make abstract-partition-final`, `make place-top`, `make route-top`,
`make gds-top`, and `make views`, which gathers GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF at each corner and a stand-alone SDC of
each mode at each corner, whose port delays count from the ideal clock edge
(`scripts/write_handoff_sdc.tcl`), under `build/views/`, with a `MANIFEST`
naming the commit.

`make signoff` runs `scripts/signoff.sh`: the whole flow (`make -j 2 views`,
two stages at a time), then at each level, the partition first, `signoff
run --record` on the checks that give the record's figures
(`runs/signoff.csv`) and `signoff run --release` whole (both modes, the
release bars, nothing open), and
the project's own checks (`make own-checks`) beside the top's sign-off. It
fails if any step fails.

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
  (the ten farthest from the mean named), each leaf net's reach from its
  buffer and the port registers' tree leaf nets, within the flow's 150 um
  leaf reach, hold-buffer area and utilization, on extracted wires; the
  top's also writes a row for each port register to
  `build/toa_top/reports/port_registers.csv`. Its bad inputs are a bank
  clocked late and a register moved 400 um from its leaf buffer;
- `make flat-timing`: both levels' final netlists and each copy's parasitics
  from `signoff run --only parasitics`, merged into one file a corner with
  each partition's port nets joined to the top's nets at their pins
  (`scripts/merge_spef.py`), slow and fast, `func` and `shift`: slack,
  insertion delay and skew per copy and across the block (macros left out),
  and the offset schedule in all four copies, then the clock figures again
  in a session with the fast corner alone (a pin's arrival is the worst of
  the corners loaded), where the offsets' spread over the copies and their
  upper limit are judged. It stops (status 2) on any
  driver with loads left without parasitics or only partly annotated; two
  more bad inputs, the partition's parasitics cut to 1,000 nets and the
  partition's port nets dropped, must stop it so;
- `make compare-views`: the top timed with the partition's timing models
  against the top timed flat, the worst path through every partition pin,
  setup and hold at slow and fast, within 20 ps. The flat view counts the
  top's port budgets from the reference registers that the models' view
  chose, so that both views run under the same constraints. Its bad input
  (`make test-compare-views`) derates the four partition models 10% slower
  in the models' view alone, reusing the last run's flat slacks;
- `make handoff-sdc`: each level's stand-alone SDC timed in `sta` on the
  views alone against `signoff run --only slack` on the same level, `func`
  and `shift` at slow and fast: the worst setup and hold slack of each port
  group, every output port and every register endpoint whose worst path
  starts at an input, within 5 ps. Its bad input (`make test-handoff-sdc`)
  writes one output delay of the partition's `func` slow file 0.1 ns too
  large.

`make port-paths` gives the worst setup and hold slack of the top's port
register paths (predictor to throttle registers, framer to uplink
registers, and each strip's pins) at slow and fast, for the run records.

`make integration-tables` measures the integration notes' pin, power and
scan tables in a build's final databases, checks them against the LEF views
and the scan shift log, and writes them under `build/integration`; it fails
on a chain that does not reach its `scan_out`.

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
