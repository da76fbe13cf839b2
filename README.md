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

![Routed top level (R47): the top's own cells in the north region, four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_final_r47.png)

## Status

Release 1.8 (R47, tag `v1.8`) is the head's change of the RTL after
release 1.7, laid out by a new run of the top and of the partition's ECO
stage. It is not signed off: each level gives SIGNOFF PASS, but two of the
project's own checks fail on one figure each (below), so R47's
`make signoff` ended with its own-checks step failed. R47 is
`make signoff` at 23842de in a clean worktree, with `build/` holding the
partition's stages as R46 made them from the same committed content, the
top's synthesis, floorplan and placement from a run at 38e3c51 of the same
content, and its clock tree from `make cts-top` at 23842de just before
(`runs/r47_release.rst`). The picture above is R47's top; its partition is
`runs/images/toa_partition_final_r47.png`. `signoff run --release` gave
`SIGNOFF PASS toa_partition: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults` and `SIGNOFF PASS toa_top: 30 passed; not
applicable: lock, frozen, rebuilt, faults`. The lock is not applicable in a
checkout without the locked limits beside it; `signoff run --only lock` in
the working checkout passed at both levels.

The change of the RTL (top only):

- the occupancy predictor's burst credit is held down to the merger's count
  of unsent slices before each burst close adds to it, so it falls only as
  that count falls below it. Slices queued ahead of a burst and the closes
  that wait behind it while it drains no longer spend it, and a lowered W
  under load throttles no hit (*Dandelion-TOA specification*, section
  occupancy_predictor). On release 1.7's RTL, the new cases `window_load`
  (1.5 hits per core cycle, W lowered from 4 to 0, 8 to 4 and 8 to 0) and
  `window_budget` (the same at 1.8) throttled 294 and 606 hits; on the
  head's RTL they throttle none. The predictor no longer reads
  `slice_sent`, which stays inside the merger.

The documents changed with it: the interface gives a bound for when a
slice's data is available (close marks behind hits, four core cycles a
slice in a burst, spill words ahead of the marks), the idle cycles that
single-hit pool words can leave inside a slice, and `BACKLOG_LIMIT` as it
now acts; the specification gives the core edges up to which closes are
processed before the hits of an edge are judged.

The flow changed with it (R45 and R46, `runs/r45_top_late_taps.rst`,
`runs/r46_partition_port_eco.rst`):

- the top's ECO takes chain buffers or leg repeaters out above any register
  tap whose registers come late against their clock's mean; the skew over
  both trees is 0.476 ns in the top's clock report and 0.546 ns in flat
  timing (release 1.7: 0.900 and 0.951 ns);
- the top's clock tree never counts a tap tree's delay step below the
  plan's, or below twice it when measured on one buffer: on the new
  placement the first buffer of a `clk_link` tap moved its tree by 0.004 ns
  and the next 17 by 1.83 ns, which left the link registers at 6.652 ns
  (5.095 ns with the floor);
- the partition's ECO moves a port register that is still late after
  sizing to a nearer leaf of its own tree (port registers 0.095 ns, release
  1.7: 0.183 ns), and moves the buffer of an output whose port net has more
  than 150 ohm to its pin, so the models agree with flat timing within
  15 ps on every boundary pin (release 1.7: 25 ps).

The project's own checks (`make own-checks`, beside the top's sign-off):
scan shift, four-state reset and flat timing pass, the models agree with
flat timing (worst 15 ps over 2,332 boundary pins, limit 20), and the
stand-alone hand-off SDC agrees with sign-off's timing within 0.05 ps
(partition) and 0.04 ps (top), limit 5 ps. Two fail on one figure each,
each a row of `signoff/pending`: the partition's clock report (port tree
leaf reach 303.6 um against 150 um, as in release 1.7) and the top's clock
report (leaf reach 473.5 um against 150 um, new in this layout).

The table gives release 1.8's figures (R47 at 23842de), except the rows
named CI, which are the head's function checks in a clean clone.

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | partition +0.017 ns; top +0.262 ns; flat +0.017 ns | R47 (23842de) |
| Hold at every corner, both modes | partition +0.051 ns (fast, func and shift); top +0.040 ns (fast, func) and +0.035 ns (fast, shift); flat +0.090 ns (slow) and +0.027 ns (fast) in func, +0.090 and +0.025 ns in shift | R47 (23842de) |
| Slew, capacitance and fanout limits | partition passes; top passes (clock slew at most 82.1 ps at typ, on the register of the long leaf net below) | R47 (23842de) |
| DRC and LVS clean | partition: DRC 0, LVS 10 of 10; top: DRC 0 (the partition as a black box, passed in its own run), LVS 11 of 11 | R47 (23842de) |
| Static IR drop at most 1.5% per level, 3% summed | partition 0.191% (VSS) and 0.136% (VDD); top 1.205% (VSS) and 1.381% (VDD); summed 1.396% and 1.517% | R47 (23842de) |
| Gate-level simulation, equivalence, RTL against layout | partition: pass (24 of 24 gate-level runs; the sort writer's `slots` and `pending` compared by random runs); top: pass (24 of 24) | R47 (23842de) |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8000, random on every link with timestamps up to three slices back, 4,000 crossings | R47 (23842de) |
| Hits lost by the workload, 0 | 0 | R47 (23842de) |
| No hit throttled after a burst of closes that the block issues itself | 0 of 8,153 (`window_load`) and 0 of 9,837 (`window_budget`) throttled; release 1.7's RTL: 294 and 606 throttled (bench run of 1da122b's cases on it) | CI (4732ca7) |
| Die area at most the outline of the RTL freeze | partition 1,292,495 um2 (968.64 x 1,334.34 um); top 7,738,206 um2 (4,037.76 x 1,916.46 um) | R47 (23842de) |
| Partition cells, about 15,000 (ceiling 30,000) | 14,443 synthesised at `STAGE_DEPTH` 8 | R47 (23842de) |
| Top's own cells, about 15,000 (ceiling 30,000) | 28,942, over the estimate (release 1.7: 29,044) | R47 (23842de) |
| Scan chains of at most 500 flip-flops, every chain intact | at most 359 flops a chain in the partition and 398 in the top's own chains; shift simulation through all 12 (partition) and 72 (top) chains of the final netlists passes | R47 (23842de) |
| No control output unknown after reset (four-state), data inputs unknown | partition 7 and top 130 control outputs known, with every data input unknown | R47 (23842de) |
| Mutants caught, 85% of all and 70% of control | by the design's own bench, as a release counts: partition 86.7% and 90.0%, top 86.7% and 75.0% (R47); with the extra benches: partition 93.3% and 100%, top 93.3% and 85.0% (CI at 4732ca7) | R47 (23842de), CI (4732ca7) |
| Coverage, 90% of lines and branches | own bench: partition 98.4% and 95.8%, top 99.0% and 96.4% | R47 (23842de) |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition clk_core 2.699 ns, clk_link 2.778 ns; flat clk_core 5.062 ns and clk_link 5.049 ns over the block, every copy 5.018 to 5.067 ns (clk_core); the top's own registers 5.106 ns (clk_core) and 5.051 ns (clk_link) | R47 (23842de) |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition 0.496 ns (clk_core), 0.030 ns (clk_link), 0.496 ns over both; flat 0.496 ns in each copy; across the block 0.546 ns (clk_core), 0.262 ns (clk_link), and over both clocks 0.546 ns flat and 0.476 ns in the top's report | R47 (23842de) |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition banks 0.911 ns (partition's report); flat 0.903 to 0.953 ns, copies within 0.050 ns; pool banks 0.852 and 0.838 ns (flat), 0.895 and 0.881 ns (top's report) | R47 (23842de) |
| No offset on port registers (within 150 ps) | partition 0.095 ns; top 0.081 ns | R47 (23842de) |
| Clock leaf nets within 150 um (the clock plan's leaf reach) | partition: leaf nets 140.0 um, port registers' tree leaf nets 303.6 um (miss); top: leaf nets 473.5 um (miss), port registers' tree leaf nets 70.4 um | R47 (23842de) |
| Hold buffers at most 8% of cell area at each level | partition 1.23% (355 cells, 27 of them the ECO's delay cells); top 2.78% (1,805 cells, 176 delay cells) | R47 (23842de) |
| Partition's timing models against flat timing, within 20 ps | every one of 2,332 boundary pins within 15 ps (worst `u_partition_0/rst_link_n`, slow setup, and `u_partition_2/slice_data[21]`, slow hold); `u_partition_2/slice_data[0]` not among the five worst of any of the four sessions | R47 (23842de) |

R47's partition stages were made by R46 from the same committed content
(`runs/r46_partition_port_eco.rst`), and R47 ran the top's flow from its
global route to its views in 4,313 s (its clock tree at the same commit
just before), then both sign-offs and the own checks. The insertion delay, skew, offset,
leaf reach, port-register and hold-buffer figures are from the own clock
reports and flat timing on R47's layout, and the models-against-flat
figures from its `make compare-views`. The power figures (136.3 mW at the
top, the partition 21.47 mW) come from the sign-off command's power check
on the workload run's activity, R47.

Open (each miss is a row of `signoff/pending`, or a failing own check):

- The top's clock leaf reach: the leaf net
  `clknet_7_94__leaf_clock_clk_core_register_tap_all_out25605_regs` clocks
  `u_slice_merger.data_in[229]_reg` beside its buffer and also drives the
  far-sink buffer `clock_split_57` 473.5 um away (R47, limit 150 um). The
  clock stage splits sinks more than 135 um from their tree buffer onto a
  buffer beside them, driven from the same net; where that net also clocks
  a register, the split lengthens a judged leaf net (R44's longest was
  143.8 um, on another placement). The wire was already 473.5 um at R47's
  clock-tree stage. Not yet changed: the split's wire could be repeated as
  the taps' far legs are.
- The partition's port tree leaf reach is 303.6 um (150): the tree builder
  hung four link 3 input registers on a far cluster, and no leaf of the
  link tree stands near them, so the ECO's move of a late port register to
  a nearer leaf cannot serve them (R46, R47; release 1.6: 1,131.4 um).
- The partition's setup slack is +0.017 ns (R47, R46's stages), 24 ps
  less than release 1.7's on the same path, after the ECO's moves; flat
  hold at the fast corner is +0.027 ns (func), and the top's shift-mode
  hold +0.035 ns. These are the thinnest margins.
- A slice with single-hit pool words can leave the uplink idle for up to
  ceil(s / 2) cycles inside its pool part (s such words, at most 32),
  against the budget's rule that the merger adds no cycle of its own. It
  was found in `slot_pairs` (one idle cycle in each of four slices of 260
  hits), is stated in the interface and the specification, and was not
  changed; no case checks the idle cycles of such a slice, and none
  reaches the bound of 32.
- The cases `window_load` and `window_budget` rest on the model's bound
  of the backlog, which assumes the merger's send schedule (seven edges of
  latency, then one word per core cycle); the RTL is checked against the
  model's decisions, not against a proof. No case lowers W at 1.2 hits per
  core cycle.
- The data-availability bound of the interface (23 core cycles after a
  close, four after the slice before, two for each spill word) was derived
  from the RTL's register stages and checked on 54 simulated runs and the
  directed cases; its staging term (four cycles for hits queued behind a
  close mark) was not proved for every pattern of bank conflicts, and the
  cases with a core reset were not checked against it.
- The partition's `rtl` check pairs the sort writer's arrays `slots` and
  `pending` by random runs (`[[retimed]]`): 178 of 12,838 compare points
  rest on 20,000 random cycles, in which 16 of the registers behind them
  (the stage FIFOs' upper count bits) never changed. Synthesis that keeps
  the arrays' names would let the check prove them.
- The partition's layout is not repeatable from empty: R33's databases
  equal R32's up to the clock tree and part at the shift-mode hold stage,
  where the legalizer's mirroring turned one more cell at the same inputs
  and thread count. The cause inside the tool was not found.
- Design review findings left with their outcome stated (*Dandelion-TOA
  design review*): the reset pins' three-cycle minimum (C6) is stated, not
  enforced; a spill word refused with `uplink_ready` at 1 behind a long
  slice of the same pool region (E3) is counted, not sent. The burst credit
  of E2 can no longer saturate, since it never exceeds the merger's count;
  no directed case repeats E2's stall. `close_race` passes with no spare
  room in partition 0's spill FIFO (7 of 8 words at its peak after the
  fix, 1 before).
- RTL behaviour found in the interface review and not changed (each in the
  interface document): `COUNTER_RESET` packets in quick succession overrun
  the merger's four close-run slots; `uplink_ready` held at 0 until 240
  closed slices wait has no defined outcome; a full late-count store moves
  a late count to a later slice's close; two reads at a pool region boundary can hold a spill write
  two cycles; a full staging FIFO drops and counts a hit.
- Surviving mutants. A release run counts the design's own bench alone:
  R47 caught 26 of 30 and 18 of 20 control mutants of the partition, and
  26 of 30 and 15 of 20 of the top. With the extra benches (CI at 4732ca7,
  the same draw) the survivors are `region_counters.sv:24` and
  `throttle_mask.sv:109` in the partition, and `reset_sync.sv:20`,
  `occupancy_predictor.sv:95`, `sort_writer.sv:209`,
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
  does with 16 core cycles to spare. A mutant that compares the backlog
  against the stored credit instead of the credit held down to the count
  is equivalent to the design and survives every case.
- The top's own logic is 28,942 cells against an estimate of 15,000 and
  1,058 below its ceiling of 30,000, and synthesis moves the count by about
  300 cells when only the order of statements changes.
- The clock schedule (*Dandelion-TOA clock schedule*) still gives release
  1.5's figures, each named R30; it was not brought up to R37, R44 or R47.
- The hand-off check compares the slow and fast stand-alone SDCs; the
  typical ones are written and not compared. R47's `make views` wrote
  them in the whole flow, and `make handoff-sdc` checked them in its own
  checks (worst difference 0.05 ps at the partition and 0.04 ps at the top,
  limit 5 ps).
- `scripts/annotation.tcl` (the hand-off writer's and check's annotation
  test) repeats the annotation test of `scripts/flat_timing.tcl` with other
  messages; flat timing's own check was left as it is until its bad inputs
  can be run again with the shared procedure.
- At the top, tree leaf nets of registers reach more than 150 um from their
  buffer above the far-sink buffers of the tree builder's leaves: 35, up to
  473.5 um, after R47's routing (R44: 30, up to 439.7 um); the clock report
  judges them only for port registers and where the net also clocks a
  register (above).
- R38's change of the partition's clock stage was kept out of the main
  line on a branch that is no longer in this repository; R42 and R43 made
  its parts that the main line now has (taps at the pins, the link clock's
  strip tap) anew.

### RTL freeze

The RTL under `rtl/` was frozen at the first full pass (commit 0c35dd6).
Five changes have been made since:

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
  the throttle rules (R39, both levels), because six cases that the
  documents allow lost or misplaced data or left the block in an undefined
  state (`runs/r39_port_faults.rst`). It was laid out in R44 (release 1.7);
- the occupancy predictor's burst credit is held down to the merger's count
  (top only), because a lowered W under load throttled hits (cases
  `window_load` and `window_budget`). It is laid out in R47 (release 1.8).

The die outlines of the freeze are fixed in the floorplans and limited at
sign-off:

- partition `toa_partition`: 968.64 x 1334.34 um, 1,292,495 um2; standard
  cells and banks fill 60.09% of the core (R20);
- top `toa_top`: 4,037.76 x 1,916.46 um, 7,738,206 um2; standard cells
  (936,287 um2), the four partitions and the two pool banks fill 83.18% of
  the core (R20).

The run records are under `runs/`, with the run table in `runs/index.rst`.

### Releases

Release 1.8 is the commit that carries R47's record, tagged `v1.8`: the
state of R47's `make signoff`, whose flow and sign-off ran at 23842de in a
clean worktree (the partition's stages as R46 made them from the same
content). The commits after 23842de change documents, run records,
pictures, the integration tables, the recorded figures (`runs/signoff.csv`,
R47's) and the rows of `signoff/pending`, and no input of a flow stage
(nothing under `flow/`, `constraints/` or `rtl/`, nor the Makefile), so
every stage's content key at the tagged commit is R47's. It is not signed
off, because two of the project's own checks failed on one figure each
(the clock reports' leaf reach at both levels) and R47's `make signoff`
ended with its own-checks step failed. `signoff run --release` gave
`SIGNOFF PASS toa_partition: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults` and `SIGNOFF PASS toa_top: 30 passed; not
applicable: lock, frozen, rebuilt, faults`. Open at this release: the rows
of `signoff/pending` and the items listed above.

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
