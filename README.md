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

![Routed top level (R44): the top's own cells in the north region, four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_final_r44.png)

## Status

Release 1.7 (R44, tag `v1.7`) is the head's change of the RTL after
release 1.6, laid out and signed off. R44 is `make signoff` at 057ed85 in
a clean worktree, with `build/` holding the stages of an earlier run of the
same committed content (`runs/r44_release.rst`); the top's release run ran
again at 7a8c6dc, which recorded its timed endpoints. The picture above
is R44's top; its partition is `runs/images/toa_partition_final_r44.png`.
Both levels passed `signoff run --release`: `SIGNOFF PASS toa_partition:
29 passed; not applicable: lock, frozen, rebuilt, levels, faults` and
`SIGNOFF PASS toa_top: 30 passed; not applicable: lock, frozen, rebuilt,
faults`. The lock is not applicable in a checkout without the locked
limits beside it; `signoff run --only lock` in the working checkout passed
at both levels.

The change was laid out by a new run of both levels, not by an ECO on
release 1.6's layout, so no ECO or metal patch of that layout stands in
the tree. The change of the RTL (R39, `runs/r39_port_faults.rst`):

- the read-out adds no cycle of its own: the merger keeps up to four
  requests outstanding and seven built headers, so its requests run up to
  ten slices ahead of the uplink, the slice reader answers one
  request per cycle and streams consecutive slices back to back, and each
  partition has nine read-out credits, one per stage of the credit loop.
  Queued slices, empty ones included, leave one per cycle, and the workload
  at 1.8 hits per core cycle of random traffic loses no hit;
- every slice carries a 5-bit epoch beside its region, so the region
  table, the late-count store, the slice reader, the pool tags and the pool
  claims tell apart every slice that the merger has not yet built, up to
  the one limit the interface gives (`uplink_ready` may stay 0 while fewer
  than 240 closed slices wait); the partition gains `cfg_current_epoch`,
  `cfg_close_epoch`, `slice_req_epoch` and `spill_epoch` and loses
  `slice_req_slice`;
- the backlog drains from any number of waiting slices within that limit
  (the reader's mark count no longer wraps at 128);
- the forced masks act from their boundary edge, when set and when cleared;
- a spill word whose pool region holds another slice, or is free while an
  older close of it waits to be built, is refused and its hits counted,
  so close marks never wait behind a spill word; a partition throttled for
  its spill or the backlog condition has every bit of its mask set; the
  burst of closes that the block itself issues at a counter reset or when
  the window is lowered is left out of the backlog until as many slices
  have been sent (design review C2, C8 and C11 are fixed in the RTL);
- the clock report counts the ECO's hold delay cells (`eco_hold_*`) with
  the hold buffers, and holds the database to the lists of cells that every
  hold step writes.

The flow changed with it (R42 and R43, `runs/r42_partition_clock_trial.rst`,
`runs/r43_partition_chain_head.rst`):

- the partition's taps stand beside both clock pins, with a north-strip tap
  for each clock, so the taps, not the root chain's small buffer, drive the
  trunks; the ECO no longer moves the core clock's chain after its first
  round;
- chain buffers delay the partition's early branches and clock gates to its
  tree's mean, far sinks are split at 135 um, and the ECO sizes up the tree
  buffers of registers more than 0.2 ns late. `clk_core` skew is 0.470 ns
  (release 1.6: 0.482, R40: 0.751 ns);
- the top's gate-delay loop never counts a measured step below the plan's,
  and the legs to its far gates are repeated: the top's `clk_core` skew is
  0.477 ns (R41: 1.148 ns);
- a scan chain on another clock starts on a `clk_core` flop, which removes
  the scan input's hold window into the first link register;
- the partition's sign-off lists the sort writer's arrays `slots` and
  `pending` under `[[retimed]]`, because synthesis names their flops by
  flat bit index and the `rtl` check found no partner for them.

The project's own checks (`make own-checks`, beside the top's sign-off):
scan shift and four-state reset pass at both levels, and the stand-alone
hand-off SDC agrees with sign-off's timing within 0.05 ps at both levels
(limit 5 ps). Four fail on figures: the partition's clock report (port
registers 0.183 ns against 0.15, port tree leaf reach 303.6 um against
150 um), the top's clock report (skew over both trees 0.900 ns against
0.8), flat timing (skew over both clocks across the block 0.951 ns against
0.8) and the partition's models against flat timing (one pin at 25 ps
against 20). Each is a row of `signoff/pending`. So `make own-checks`
fails, and R44's `make signoff` ends with 5 steps passed and 2 failed: its
own-checks step, and its first top release run, on the recorded timed
endpoints.

The table gives release 1.7's figures (R44), except the rows named R39 or
CI, which are the head's function checks in a clean clone.

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | partition +0.041 ns; top +0.088 ns; flat +0.041 ns | R44 (057ed85) |
| Hold at every corner, both modes | partition +0.052 ns (fast, func and shift); top +0.050 ns (fast); flat +0.078 ns (slow) and +0.010 ns (fast) in func, +0.078 and +0.050 ns in shift | R44 (057ed85) |
| Slew, capacitance and fanout limits | partition passes; top passes (clock slew at most 52.3 ps at typ) | R44 (057ed85) |
| DRC and LVS clean | partition: DRC 0, LVS 10 of 10; top: DRC 0 (the partition as a black box, passed in its own run), LVS 11 of 11 | R44 (057ed85) |
| Static IR drop at most 1.5% per level, 3% summed | partition 0.190% (VSS) and 0.137% (VDD); top 1.257% (VSS) and 1.362% (VDD); summed 1.447% and 1.499% | R44 (057ed85) |
| Gate-level simulation, equivalence, RTL against layout | partition: pass (24 of 24 gate-level runs; the sort writer's `slots` and `pending` compared by random runs); top: pass (24 of 24) | R44 (057ed85) |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8000, random on every link with timestamps up to three slices back, 4,000 crossings | R44 (057ed85) |
| Hits lost by the workload, 0 | 0 (release 1.6's RTL on the same traffic: 952, R39) | R44 (057ed85) |
| Die area at most the outline of the RTL freeze | partition 1,292,495 um2 (968.64 x 1,334.34 um); top 7,738,206 um2 (4,037.76 x 1,916.46 um) | R44 (057ed85) |
| Partition cells, about 15,000 (ceiling 30,000) | 14,443 synthesised at `STAGE_DEPTH` 8 (release 1.6: 15,260) | R44 (057ed85) |
| Top's own cells, about 15,000 (ceiling 30,000) | 29,044, over the estimate (release 1.6: 27,907) | R44 (057ed85) |
| Scan chains of at most 500 flip-flops, every chain intact | at most 359 flops a chain in the partition and 398 in the top's own chains; shift simulation through all 12 (partition) and 72 (top) chains of the final netlists passes | R44 (057ed85) |
| No control output unknown after reset (four-state), data inputs unknown | partition 7 and top 130 control outputs known, with every data input unknown | R44 (057ed85) |
| Mutants caught, 85% of all and 70% of control | by the design's own bench, as a release counts: partition 86.7% and 90.0%, top 86.7% and 75.0% (R44); with the extra benches: partition 93.3% and 100%, top 93.3% and 85.0% (CI at 96b656b) | R44 (057ed85), CI (96b656b) |
| Coverage, 90% of lines and branches | own bench: partition 98.4% and 95.8%, top 99.0% and 96.2% (R44); with the extra benches: partition 98.9% and 98.2%, top 99.6% and 98.0% (CI at 96b656b) | R44 (057ed85), CI (96b656b) |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition clk_core 2.702 ns, clk_link 2.774 ns; flat clk_core 5.097 ns and clk_link 5.136 ns over the block, every copy 5.058 to 5.102 ns (clk_core); the top's own registers 5.128 ns (clk_core) and 5.110 ns (clk_link) | R44 (057ed85) |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition 0.470 ns (clk_core), 0.030 ns (clk_link), 0.470 ns over both; flat 0.470 ns in each copy; across the block 0.529 ns (clk_core), 0.707 ns (clk_link), and over both clocks 0.951 ns flat and 0.900 ns in the top's report (miss: three `clk_link` registers outside the port strip, behind the repeated 1.8 mm leg from their tap, at 5.74 to 5.78 ns) | R44 (057ed85) |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition banks 0.896 ns (partition's report); flat 0.888 to 0.933 ns, copies within 0.044 ns; pool banks 0.866 and 0.848 ns (flat), 0.897 and 0.879 ns (top's report) | R44 (057ed85) |
| No offset on port registers (within 150 ps) | partition 0.183 ns (miss: one register behind a long leaf leg); top 0.047 ns | R44 (057ed85) |
| Hold buffers at most 8% of cell area at each level | partition 1.22% (354 cells, 27 of them the ECO's delay cells); top 3.22% (2,075 cells, 20 delay cells) | R44 (057ed85) |
| Partition's timing models against flat timing, within 20 ps | one of 2,332 boundary pins over 20 ps (miss): `u_partition_2/slice_data[0]`, 23 to 25 ps in three of the four comparisons (setup and hold, slow and fast); every other pin within 19 ps | R44 (057ed85) |

R44's partition stages were made by R43 from the same committed content
(`runs/r43_partition_chain_head.rst`), and R44 ran the top's flow, its
views and both sign-offs (the top from its detailed route to its views in
3,341 s beside the partition's sign-off). The insertion delay, skew, offset,
port-register and hold-buffer figures are from the own clock reports and
flat timing on R44's layout, and the models-against-flat figures from its
`make compare-views`. The power figures (137.3 mW at the top, the partition
21.48 mW) come from the sign-off command's power check on the workload
run's activity, R44.

Open (each miss is a row of `signoff/pending`, or a failing own check):

- Skew over both clocks: 0.900 ns in the top's clock report and 0.951 ns
  across the block in flat timing, against 0.8 (R44). The link clock's
  three registers outside the top's port strip (`u_reset_link`'s two
  stages, `u_link_phase.link_toggle_reg`) stand 0.6 ns after the next
  `clk_link` register, behind the 14 repeaters of the 1.8 mm leg from their
  tap, as in release 1.6. At the clock tree, on the placement estimate,
  their tap was balanced with the others (`clk_link` 5.093 to 5.148 ns);
  the lateness comes with routing, and the top's ECO trims each clock's
  chains to the mean of all its registers, not a tap's chain to its own.
  Every other figure of both reports passes.
- The partition's clock report misses two figures (R44). The port register
  `u_occupancy_report.fill_region[10]_reg` is 0.183 ns after the mean
  (0.15): its leaf buffer stands at the far end of a 0.294 pF net, and the
  ECO's port step can only size buffers. The port tree leaf reach is
  303.6 um (150): the tree builder hung four link 3 input registers on a
  far cluster, and no near net of the link tree had room (release 1.6:
  1,131.4 um, for the link reset synchronizer, which now has a tap of its
  own).
- The partition's timing models against flat timing: one boundary pin,
  `u_partition_2/slice_data[0]`, differs by 23 to 25 ps (limit 20) in
  three of the four comparisons, so `make compare-views` fails; its cause
  was not read (R44).
- The partition's `rtl` check pairs the sort writer's arrays `slots` and
  `pending` by random runs (`[[retimed]]`): 178 of 12,838 compare points
  rest on 20,000 random cycles, in which 16 of the registers behind them
  (the stage FIFOs' upper count bits) never changed. Synthesis that keeps
  the arrays' names would let the check prove them.
- Flat hold at the fast corner is +0.010 ns (func, R44), the thinnest
  margin of any timing figure.
- The partition's layout is not repeatable from empty: R33's databases
  equal R32's up to the clock tree and part at the shift-mode hold stage,
  where the legalizer's mirroring turned one more cell at the same inputs
  and thread count. The cause inside the tool was not found.
- Design review findings left with their outcome stated (*Dandelion-TOA
  design review*): the reset pins' three-cycle minimum (C6) is stated, not
  enforced; a spill word refused with `uplink_ready` at 1 behind a long
  slice of the same pool region (E3) is counted, not sent; the burst credit
  saturating in one stall (E2) has no directed case. `close_race` passes
  with no spare room in partition 0's spill FIFO (7 of 8 words at its peak
  after the fix, 1 before).
- RTL behaviour found in the interface review and not changed (each in the
  interface document): `COUNTER_RESET` packets in quick succession overrun
  the merger's four close-run slots; `uplink_ready` held at 0 until 240
  closed slices wait has no defined outcome; a full late-count store moves
  a late count to a later slice's close; two reads at a pool region boundary can hold a spill write
  two cycles; a full staging FIFO drops and counts a hit.
- Surviving mutants. A release run counts the design's own bench alone:
  R44 caught 26 of 30 and 18 of 20 control mutants of the partition, and
  26 of 30 and 15 of 20 of the top. With the extra benches (CI at 96b656b,
  the same draw) the survivors are `region_counters.sv:24` and
  `throttle_mask.sv:109` in the partition, and `reset_sync.sv:20`,
  `occupancy_predictor.sv:96`, `sort_writer.sv:209`,
  `config_decoder.sv:110` and `slice_control.sv:197` in the top, each with
  a written reason in `doc/verification_mutants.rst`; the others of the
  release draw are caught by `slot_pairs`, `free_pairs`, `mark_reset`,
  `late_carry`, `pool_claim` and the other extra cases (*Surviving
  mutants*, section Survivors of a release run). Three reasons
  (`region_counters.sv:24`, `sort_writer.sv:209`, `throttle_mask.sv:109`)
  rest on simulation, not on proof; the case that kills
  `sort_writer.sv:92` depends on the reset falling within about two link
  edges of the time simulated; `pool_reuse` reaches the reuse with the
  backlog at 15, the largest that throttles nothing, with no margin;
  `late_carry` sees `slice_reader.sv:211` only if the merger has built
  every waiting slice before the first spill word is granted, which it
  does with 16 core cycles to spare.
- The top's own logic is 29,044 cells against an estimate of 15,000 and
  956 below its ceiling of 30,000, and synthesis moves the count by about
  300 cells when only the order of statements changes.
- The clock schedule (*Dandelion-TOA clock schedule*) still gives release
  1.5's figures, each named R30; it was not brought up to R37 or R44.
- The hand-off check compares the slow and fast stand-alone SDCs; the
  typical ones are written and not compared. R44's `make views` wrote
  them in the whole flow, and `make handoff-sdc` checked them in its own
  checks (worst difference 0.05 ps at both levels, limit 5 ps).
- `scripts/annotation.tcl` (the hand-off writer's and check's annotation
  test) repeats the annotation test of `scripts/flat_timing.tcl` with other
  messages; flat timing's own check was left as it is until its bad inputs
  can be run again with the shared procedure.
- At the top, tree leaf nets of registers other than port registers reach
  more than 150 um from their buffer above the far-sink buffers of the tree
  builder's leaves: 30, up to 439.7 um, after R44's routing (R37: 52, up
  to 397 um); the clock report counts them and does not judge them.
- R38's change of the partition's clock stage was kept out of the main
  line on a branch that is no longer in this repository; R42 and R43 made
  its parts that the main line now has (taps at the pins, the link clock's
  strip tap) anew.

### RTL freeze

The RTL under `rtl/` was frozen at the first full pass (commit 0c35dd6).
Four changes have been made since:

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
  same behaviour at every port;
- the change of the read-out, the slice epochs, the refused pool words and
  the throttle rules given under Status (R39, both levels), because six
  cases that the documents allow lost or misplaced data or left the block
  in an undefined state (`runs/r39_port_faults.rst`). It is laid out and
  signed off in R44 (release 1.7).

The die outlines of the freeze are fixed in the floorplans and limited at
sign-off:

- partition `toa_partition`: 968.64 x 1334.34 um, 1,292,495 um2; standard
  cells and banks fill 60.09% of the core (R20);
- top `toa_top`: 4,037.76 x 1,916.46 um, 7,738,206 um2; standard cells
  (936,287 um2), the four partitions and the two pool banks fill 83.18% of
  the core (R20).

The run records are under `runs/`, with the run table in `runs/index.rst`.

### Releases

Release 1.7 is the commit that carries R44's record, tagged `v1.7`: the
state of R44's `make signoff`, whose flow and sign-off ran at 057ed85 in a
clean worktree (the partition's stages as R43 made them from the same
content), with the top's release run again at 7a8c6dc after its timed
endpoints were recorded. The commits after 057ed85 change documents, run
records, pictures, the integration tables, their check's rule on chain
clocks (`scripts/integration_tables.tcl`), the recorded figures
(`runs/signoff.csv`, R44's) and the rows of `signoff/pending`, and no input
of a flow stage
(nothing under `flow/`, `constraints/` or `rtl/`, nor the Makefile), so
every stage's content key at the tagged commit is R44's. It is not signed
off, because the project's own checks failed on four figures and R44's
`make signoff` ended with two steps failed. `signoff run --release` gave
`SIGNOFF PASS toa_partition: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults` and, after the top's timed endpoints were recorded
again, `SIGNOFF PASS toa_top: 30 passed; not applicable: lock, frozen,
rebuilt, faults`. Open at this release: the partition's clock report (port registers, port tree leaf
reach), the top's clock report and flat timing (skew over both clocks),
and the partition's models against flat timing on one pin, each a row of
`signoff/pending`; the RTL behaviours and test notes listed above.

Release 1.6 is the commit that carries R37's record, tagged `v1.6`: the
state of R37's `make signoff`, whose flow and sign-off ran at 4ab97f0 in a
clean checkout with `build/` empty. The commits after 4ab97f0 change
documents, run records, pictures, the recorded figures (`runs/signoff.csv`,
R37's) and the rows of `signoff/pending`, and no input of a flow stage
(nothing under `flow/`, `constraints/` or `rtl/`, nor the Makefile), so
every stage's content key at the tagged commit is R37's. It is not signed
off, because the project's own checks failed on three figures (R37's
`make signoff` ended with its own-checks step failed). `signoff run
--release` gave `SIGNOFF PASS toa_partition: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults` and
`SIGNOFF PASS toa_top: 30 passed; not applicable: lock, frozen, rebuilt,
faults`. Open at this release: the partition's clock report (port tree leaf
reach), the top's clock report and flat timing (skew over both clocks),
each a row of `signoff/pending`; the RTL behaviours and test
notes listed above.

Release 1.5 is the commit that carries R30's record, tagged `v1.5`: the
state of R30's `make signoff`, whose flow and sign-off ran at 3e6ae2e. The
commits after 3e6ae2e change documents, run records, the recorded figures
(`runs/signoff.csv`, R30's) and the rows of `signoff/pending`, and no input
of a flow stage (nothing under `flow/`, `constraints/` or `rtl/`, nor the
Makefile), so every stage's content key at the tagged commit is R30's. It
is not signed off, because the top's clock report, one of the project's own
checks, failed. `signoff run --release` gave `SIGNOFF PASS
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
tagged commit is R26's. It is not signed off, because the top's clock
report and flat timing, two of the project's own checks, failed.
`signoff run --release` gave `SIGNOFF PASS toa_partition: 30 passed; not applicable: frozen,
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
Makefile), so every stage's content key at the tagged commit is R25's. It
is not signed off, because the top's clock report and flat timing, two of
the project's own checks, failed. `signoff run --release` gave `SIGNOFF PASS toa_partition: 29 passed;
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
then `make bench-cases` (every directed case under `tests/cases` through
the testbench, one build), then synthesis of both levels, the partition through placement, its abstract,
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
round and by sizing their buffers in later ones, after taking chain buffers
or leg repeaters out above any register tap whose registers come late
against their clock's mean), sizes up the clock buffers above late port
registers (at the partition also above any register more than 0.2 ns
late, and a port register still late moves to a nearer leaf of its own
tree), delays early port registers (at the top only those below clock nets
that the round left as routed), splits clock buffers over the fanout limit,
moves the buffer of a partition output whose port net has more than
150 ohm to its pin, sizes weak drivers and drivers over their slew or
capacitance limit, buffers macro outputs loaded past 85% of their limit,
repairs setup by sizing and hold, and routes
again only the nets whose pins changed or moved; four rounds at the
partition, and three at the top, where only the third times the port
registers, leaving the chains and trees as the second round left them.
At the top, the floorplan fixes the configuration, throttle and uplink
registers in strips behind their pins, and the clock tree gives the west
strip a `clk_link` tap of its own, repeats a tap's wire to a far register,
hangs a late clock gate on its clock's tap and counts each tap's and gate's
delay buffers from their measured delay. At the partition, each clock has a
tap for the north strip and one for the rest beside its pin, and chain
buffers delay the early branches and clock gates to the tree's mean. A scan
chain of `clk_link` flops starts on one `clk_core` flop.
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
