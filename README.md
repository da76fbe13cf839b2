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

![Routed top level (R49): the top's own cells in the north region, four partitions on the south edge, pool banks on the north edge](runs/images/toa_top_final_r49.png)

## Status

Release 1.10 (R49, tag `v1.10`) is release 1.9's RTL and layout with the
pool banks' clock set again by the top's ECO stage (below). It is not
signed off: each level gives SIGNOFF PASS, but one of the project's own
checks fails on one figure (the partition's port tree leaf reach, below),
and R49's `make signoff` ended with that step, the own checks, failed and
the six others passed. R49 is `make signoff` at 9963249 in a clean
worktree, with `build/` holding R48's build: every stage up to the top's
detailed route was up to date, so the partition's layout is R46's and the
top's placement, clock tree and routes before its ECO are R48's; the top's
three ECO rounds, its final stage, GDS and views, the record step and both
levels' sign-off ran again (`runs/r49_release.rst`). The picture above is
R49's top; its partition is `runs/images/toa_partition_final_r47.png`.
`signoff run --release` gave `SIGNOFF PASS toa_partition: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults` and `SIGNOFF PASS
toa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults`. The
lock is not applicable in a checkout without the locked limits beside it;
`signoff run --only lock` in the working checkout passed at both levels.

The change of the flow: the top's ECO aims the pool banks' clock 0.9 ns
before the midpoint of two means, the top's own registers' and the whole
block's (the partitions' registers too, estimated from the partitions'
clock pins in the session and the routed partition's own insertion delay),
since the top's clock report judges the banks against the first and flat
timing against the second. Its third round, which times the port registers
on the second round's extracted wires, sizes the bank chain's buffers once
more toward that aim. R48 aimed at the top's registers alone: flat timing
found the banks 0.800 and 0.799 ns before the block's mean (0.8 to 1.0 ns).
R49: 0.858 and 0.857 ns in flat timing, 0.923 ns in the top's report
(release 1.8: 0.852 and 0.838 ns flat).

The change of the RTL in release 1.9 (top only): a single-hit pool word inside a slice's
pool part no longer leaves the uplink idle. The merger joins it with the
pool word behind it, reads words 2k and 2k + 1 of a pool region from both
banks in one cycle, and holds 14 pool words with two writes and two reads
per cycle; a pool region is freed once it is read and its slice has left
the merger (*Dandelion-TOA specification*, sections slice_merger and
overflow_pool). A slice of n hits takes exactly ceil((n + 1) / 2) output
cycles again, pool hits included. The cases `pool_singles` and
`pool_singles_long` fail on release 1.8's RTL (28 and 31 idle cycles inside
pool parts) and pass on the head's.

The documents changed with it: the interface's data-availability bound is
4 x `STAGE_DEPTH` + 24 core cycles after a close (56 at `STAGE_DEPTH` 8),
since bank conflicts in the sort writer can hold a close mark behind
queued hits longer than the four cycles that the old bound of 23 gave it
(*Dandelion-TOA specification*, section stage_fifo); the no-idle rule holds
for slices with pool hits; the spill write's wait for pool reads is stated.

The flow changed with it in release 1.9: the top's clock stage repeats the leg to a split
buffer that hangs far out on a leaf net that also clocks registers, from
the tree net above whose arrival suits it (on R47's placement the leaf
reach went from 473.5 to 139.0 um at the clock-tree stage; R48's placement
needed no such leg), and the sign-off script's record step renews the check
`constrained`.

The project's own checks (`make own-checks`, beside the top's sign-off):
scan shift, four-state reset, the top's clock report (leaf reach 140.5 um)
and flat timing pass, the models agree with flat timing (worst 15 ps over
2,332 boundary pins, limit 20), and the stand-alone hand-off SDC agrees
with sign-off's timing within 0.05 ps at both levels, limit 5 ps. One
fails on one figure, a row of `signoff/pending`: the partition's clock
report (port tree leaf reach 303.6 um against 150 um, as in releases 1.7
to 1.9).

The table gives release 1.10's figures (R49 at 9963249), except the rows
named CI, which are the head's function checks in a clean clone. The
partition's figures are those of its stages as R46 made them, which R48
and R49 found up to date.

| Target (the specification's) | Measured | Run (commit) |
|---|---|---|
| Core clock 8.333 ns, setup at slow with 5% OCV and 250 ps | partition +0.017 ns; top +0.199 ns (sign-off; the flow's own report gives +0.026 ns on the same path, `uplink_ready` to the output register's clock gate); flat +0.017 ns | R49 (9963249) |
| Hold at every corner, both modes | partition +0.051 ns (fast, func and shift); top +0.049 ns (fast, func and shift); flat +0.090 ns (slow) and +0.049 ns (fast) in func, +0.090 and +0.049 ns in shift | R49 (9963249) |
| Slew, capacitance and fanout limits | partition passes; top passes | R49 (9963249) |
| DRC and LVS clean | partition: DRC 0, LVS 10 of 10; top: DRC 0 (the partition as a black box, passed in its own run), LVS 11 of 11 | R49 (9963249) |
| Static IR drop at most 1.5% per level, 3% summed | partition 0.191% (VSS) and 0.136% (VDD); top 1.287% (VSS) and 1.461% (VDD); summed 1.478% and 1.597% | R49 (9963249) |
| Gate-level simulation, equivalence, RTL against layout | partition: pass (24 of 24 gate-level runs; the sort writer's `slots` and `pending` compared by random runs); top: pass (24 of 24) | R49 (9963249) |
| Offered load of the workload, at least 1.8 hits per core cycle | 1.8000, random on every link with timestamps up to three slices back, 4,000 crossings | R49 (9963249) |
| Hits lost by the workload, 0 | 0 | R49 (9963249) |
| Two hits per core cycle, no idle cycle of the merger's own | `pool_singles` and `pool_singles_long`: no idle cycle in slices with single-hit pool words (28 of 32 possible in one slice); release 1.8's RTL: 28 and 31 idle cycles | CI (7e07861) |
| No hit throttled after a burst of closes that the block issues itself | 0 throttled in `window_load` and `window_budget` | CI (7e07861) |
| Die area at most the outline of the RTL freeze | partition 1,292,495 um2 (968.64 x 1,334.34 um); top 7,738,206 um2 (4,037.76 x 1,916.46 um) | R49 (9963249) |
| Partition cells, about 15,000 (ceiling 30,000) | 14,443 synthesised at `STAGE_DEPTH` 8 | R49 (9963249) |
| Top's own cells, about 26,500 (30,000 planned in the limits) | 31,925, over the estimate and the plan; the sign-off size check allows 1.5 times the plan (release 1.8: 28,942) | R49 (9963249) |
| Scan chains of at most 500 flip-flops, every chain intact | at most 359 flops a chain in the partition and 422 in the top's own chains; shift simulation through all 12 (partition) and 72 (top) chains of the final netlists passes | R49 (9963249) |
| No control output unknown after reset (four-state), data inputs unknown | partition 7 and top 130 control outputs known, with every data input unknown | R49 (9963249) |
| Mutants caught, 85% of all and 70% of control | by the design's own bench, as a release counts: partition 86.7% and 90.0%, top 86.7% and 75.0% (R49); with the extra benches: partition 93.3% and 100%, top 93.3% and 85.0% (CI at 7e07861) | R49 (9963249), CI (7e07861) |
| Coverage, 90% of lines and branches | own bench: partition 98.4% and 95.8%, top 98.5% and 96.3% | R49 (9963249) |
| Insertion delay 2.7 ns (partition), 5.1 ns (block) | partition clk_core 2.699 ns, clk_link 2.778 ns; flat clk_core 5.023 ns and clk_link 5.125 ns over the block, every copy 4.955 to 5.003 ns (clk_core); the top's own registers 5.088 ns (clk_core) and 5.135 ns (clk_link) | R49 (9963249) |
| Skew 0.6 ns (partition), 0.8 ns (block) | partition 0.496 ns (clk_core), 0.030 ns (clk_link), 0.496 ns over both; flat 0.496 ns in each copy; across the block 0.556 ns (clk_core), 0.206 ns (clk_link), and over both clocks 0.568 ns flat and 0.385 ns in the top's report | R49 (9963249) |
| `bank_early` offset 0.8 to 1.0 ns, within 150 ps in every copy | partition banks 0.911 ns (partition's report); flat 0.048 ns between copies; pool banks 0.858 and 0.857 ns (flat), 0.923 and 0.923 ns (top's report) | R49 (9963249) |
| No offset on port registers (within 150 ps) | partition 0.095 ns; top 0.090 ns | R49 (9963249) |
| Clock leaf nets within 150 um (the clock plan's leaf reach) | partition: leaf nets 140.0 um, port registers' tree leaf nets 303.6 um (miss); top: leaf nets 140.5 um, port registers' tree leaf nets 74.8 um | R49 (9963249) |
| Hold buffers at most 8% of cell area at each level | partition 1.23% (355 cells, 27 of them the ECO's delay cells); top 3.66% (2,618 cells, 167 delay cells) | R49 (9963249) |
| Partition's timing models against flat timing, within 20 ps | every one of 2,332 boundary pins within 15 ps (worst `u_partition_1/rst_link_n`, slow setup) | R49 (9963249) |

R49's partition stages were made by R46 from the same committed content
(`runs/r46_partition_port_eco.rst`), and its top stages up to the detailed
route by R48 (`runs/r48_release.rst`); R49 ran the top's ECO rounds, final
stage, GDS and views in 4,389 s, then both sign-offs and the own checks.
The insertion delay, skew, offset, leaf reach, port-register and
hold-buffer figures are from the own clock reports and flat timing on R49's
layout, and the models-against-flat figures from its `make compare-views`.
The power figures (142.2 mW at the top, the partition 21.47 mW) come from
the sign-off command's power check on the workload run's activity, R49.

Open (each miss is a row of `signoff/pending`, or a failing own check):

- The partition's port tree leaf reach is 303.6 um (150): the tree builder
  hung four link 3 input registers on a far cluster, and no leaf of the
  link tree stands near them, so the ECO's move of a late port register to
  a nearer leaf cannot serve them (R46 to R49; release 1.6:
  1,131.4 um).
- The partition's setup slack is +0.017 ns (R49, R46's stages), 24 ps
  less than release 1.7's on the same path, after the ECO's moves; the
  top's flow reports +0.026 ns on the input path from `uplink_ready` to the
  output register's clock gate after its third ECO round (+0.212 ns after
  the second, +0.027 ns at the third round's input, after its shift-mode
  hold pass; sign-off gives that path +0.199 ns); the top's IR drop on VDD
  is 1.461% against 1.5%. These are the thinnest margins. The top's ECO
  estimates the block's mean `clk_core` arrival for the pool banks' aim
  from the routed partition's own insertion delay, which puts the
  partitions' registers about 0.03 ns later than flat timing finds them
  (R49: block estimated 5.042 ns in the third round, 5.023 ns flat); the
  banks' margin to both ends of their window was 0.058 ns or more in R49.
- The merger reads both pool banks in consecutive cycles for up to seven
  cycles after a slice with a pool part is built, and while it takes two
  single-hit pool words per cycle (up to 32 cycles for one region), and a
  spill write waits for those reads. The spill FIFO was sized for a wait of
  one cycle; no case has a spill word waiting during such reads, so the
  drops that a long wait could add under spill load were not measured.
- `pool_singles_long` makes at most 28 single-hit pool words in one slice
  (legal input allows 32; at 30 and 32 a spill FIFO runs full and drops a
  hit that the model cannot place), and its partner slices' pool parts are
  not judged for idle cycles, because the model starts a spilled slice's
  idle check two core cycles per spill hit after its close.
- The cases `window_load` and `window_budget` rest on the model's bound
  of the backlog, which assumes the merger's send schedule (seven edges of
  latency, then one word per core cycle); the RTL is checked against the
  model's decisions, not against a proof. No case lowers W at 1.2 hits per
  core cycle.
- The data-availability bound of the interface (4 x `STAGE_DEPTH` + 24
  core cycles after a close, four after the slice before, two for each
  spill word) rests on the sort writer's round robin and a staging FIFO's
  depth, and is far from tight: searches of a cycle model of the staging
  FIFOs and the writer's pick (scratch, replayed on the RTL's units) found
  waits of a close mark of at most 5 cycles with two or three regions in
  play and 16 with nine (W 8), against the bound's 37 at `STAGE_DEPTH` 8.
  The largest backlog they found was three entries a FIFO; none bounds it by
  proof. The cases with a core reset were not checked against the bound.
  The model's bound of the backlog assumes the marker about 20 core cycles
  after a close.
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
  a late count to a later slice's close; a full staging FIFO drops and
  counts a hit.
- Surviving mutants. A release run counts the design's own bench alone:
  R49 caught 26 of 30 and 18 of 20 control mutants of the partition, and
  26 of 30 and 15 of 20 of the top. With the extra benches (CI at 7e07861,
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
- The top's own logic is 31,925 cells (R48, R49) against the corrected
  estimate of 26,500 and the 30,000 that the limits plan, within the size
  check's 1.5 times the plan; the merger's two-in, two-out pool buffer of
  14 words added about 3,000 (release 1.8: 28,942). Synthesis moves the
  count by about 300 cells when only the order of statements changes.
- The clock schedule (*Dandelion-TOA clock schedule*) still gives release
  1.5's figures, each named R30; it was not brought up to R37, R44, R47,
  R48 or R49.
- The hand-off check compares the slow and fast stand-alone SDCs; the
  typical ones are written and not compared. R49's `make views` wrote
  them in the whole flow, and `make handoff-sdc` checked them in its own
  checks (worst difference 0.05 ps at both levels, limit 5 ps).
- `scripts/annotation.tcl` (the hand-off writer's and check's annotation
  test) repeats the annotation test of `scripts/flat_timing.tcl` with other
  messages; flat timing's own check was left as it is until its bad inputs
  can be run again with the shared procedure.
- At the top, tree leaf nets of registers reach more than 150 um from their
  buffer above the far-sink buffers of the tree builder's leaves: 30, up to
  524.2 um, after R48's and R49's routing (R47: 35, up to 473.5 um); the clock report
  judges them only for port registers and where the net also clocks a
  register, and the clock stage repeats a split buffer's leg only there.
- R38's change of the partition's clock stage was kept out of the main
  line on a branch that is no longer in this repository; R42 and R43 made
  its parts that the main line now has (taps at the pins, the link clock's
  strip tap) anew.

### RTL freeze

The RTL under `rtl/` was frozen at the first full pass (commit 0c35dd6).
Six changes have been made since:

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
  `window_load` and `window_budget`). It is laid out in R47 (release 1.8);
- the merger's joining of a single-hit pool word with the pool word behind
  it, the paired pool reads and the later free of a pool region (top only),
  because single-hit pool words inside a pool part left the uplink idle
  (cases `pool_singles` and `pool_singles_long`). It is laid out in R48
  (release 1.9) and, with the top's ECO after it run again, in R49
  (release 1.10).

The die outlines of the freeze are fixed in the floorplans and limited at
sign-off:

- partition `toa_partition`: 968.64 x 1334.34 um, 1,292,495 um2; standard
  cells and banks fill 60.09% of the core (R20);
- top `toa_top`: 4,037.76 x 1,916.46 um, 7,738,206 um2; standard cells
  (936,287 um2), the four partitions and the two pool banks fill 83.18% of
  the core (R20).

The run records are under `runs/`, with the run table in `runs/index.rst`.

### Releases

Release 1.10 is the commit that carries R49's record, tagged `v1.10`: the
state of R49's `make signoff`, whose flow and sign-off ran at 9963249 in a
clean worktree (the partition's stages as R46 made them, the top's up to
its detailed route as R48 made them, from the same content). The commits
after 9963249 change documents, run records, pictures, the integration
tables' header, the recorded figures (`runs/signoff.csv`, R49's) and the
rows of `signoff/pending`, and no input of a flow stage (nothing under
`flow/`, `constraints/` or `rtl/`, nor the Makefile), so every stage's
content key at the tagged commit is R49's. It is not signed off, because
one of the project's own checks failed on one figure (the partition's port
tree leaf reach) and R49's `make signoff` ended with its own-checks step
failed. `signoff run --release` gave `SIGNOFF PASS toa_partition: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults` and
`SIGNOFF PASS toa_top: 30 passed; not applicable: lock, frozen, rebuilt,
faults`. Open at this release: the rows of `signoff/pending` and the items
listed above.

Release 1.9 is the commit that carries R48's record, tagged `v1.9`: the
state of R48's `make signoff`, whose flow and sign-off ran at d99fdbd in a
clean worktree (the partition's stages as R46 made them from the same
content). The commits after d99fdbd change documents (the interface's
data-availability bound and the specification's stage_fifo section), a
comment of the testbench, the sign-off script's record step, run records,
pictures, the integration tables, the recorded figures (`runs/signoff.csv`,
R48's) and the rows of `signoff/pending`, and no input of a flow stage
(nothing under `flow/`, `constraints/` or `rtl/`, nor the Makefile), so
every stage's content key at the tagged commit is R48's. It is not signed
off, because two of the project's own checks failed on one figure each
(the partition's port tree leaf reach and flat timing's `bank_early` of the
pool banks) and R48's `make signoff` ended with two steps failed (the top's
sign-off on its record, then passed after the record was renewed, and the
own checks). `signoff run --release` gave `SIGNOFF PASS toa_partition: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults` and `SIGNOFF
PASS toa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults`.
Open at this release: the rows of `signoff/pending` and the items listed
above.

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
