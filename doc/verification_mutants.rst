Surviving mutants
=================

The mutation check of the sign-off tool draws mutants from the RTL of each
level and runs the testbench on each one. A mutant that no run fails is a
survivor. You answer a survivor with a directed case that fails on it, or
with a reason why no test at the block's ports can see it.

The directed cases are written by the reference model like every other case
(for example ``python3 model/toa_model.py --write core_release``). They run
in two extra benches of the sign-off configurations, because the bench
already holds its limit of twelve runs. An extra bench counts for the
mutation check but not at a release.

.. list-table::
   :header-rows: 1

   * - Extra bench
     - Cases
     - Levels
   * - first
     - ``slot_pairs``, ``core_release``, ``stage_marks``, ``mark_reset``,
       ``pool_reuse``, ``readout_queue``, ``readout_stream``,
       ``backlog_drain``
     - partition and top
   * - first
     - ``pool_overtake``, ``mark_order``
     - top
   * - second
     - ``run_alias``, ``slice_alias``, ``forced_edge``, ``group_rounds``,
       ``reset_load``, ``free_pairs``, ``throttle_edge``, ``late_carry``,
       ``window_load``, ``window_budget``
     - partition and top
   * - second
     - ``pool_claim``
     - top

The case ``slot_pairs`` has three parts:

* The spill limit is set to 1 under light traffic that never spills. No
  partition may throttle, so ``throttle_mask`` must stay 0.
* In partition 3, a lone hit on link 14 moves the sort writer's round-robin
  pointer to link 15. Links 15 and 14 then offer hits of two regions whose
  slot counts have the same parity, so the writer can take only one of them
  in that cycle.
* With W at 8 and the thresholds off, every partition fills one region to
  slot 63. The last pair of that region is then led by each link in turn,
  so the hit in slot 63 goes to the bank and its partner to spill.

The bench's own checks pass on ``slot_pairs``: every slice leaves as the
model has it. Until R23 the coverage run, which keeps the RTL's assertions,
stopped on it at 10.6 us in ``u_partition_0`` on the sort writer's mark-queue
assertion: every close mark took its slice's pool region, so with some 40
slices waiting for the uplink the marks of the newer slices waited for the
slice sixteen before them to be sent, and a seventeenth close mark met the
full queue of sixteen. Close marks now take no pool region
(*Dandelion-TOA specification*, section spill_arbiter), and the case passes
with the RTL's assertions on; a copy of the RTL that reports the queue's fill
showed at most one mark in the queue on this case.

The case ``core_release`` asserts ``rst_core_n`` three times, and releases
it 1 ns after a core edge that is 0, 1 and 2 core cycles after a link edge.
A record of the stimulus that sets bit 9 of its control field delays the
release by the number of core cycles in the low bits of its configuration
field, and such a record carries no configuration word. By the rule of
*Dandelion-TOA specification*, section Resets, the run starts at the first
link edge after the fourth core edge that follows the release, which is two
link edges after the record for the first two phases and three for the
third. After each release all sixteen links offer hits at crossing 0 and
hits of slice 0 in its last crossing, 19, and two links offer hits of slice 0
at crossing 20, where they are late.

The case ``stage_marks`` sets W to 8 with the thresholds off, and partition
0 fills one region to 64 slots at the full link rate and spills past it.
Because the sort writer takes one spill hit per core cycle, hits queue up in
the staging FIFOs. For the last 1, 5 and 7 link edges of the slice (one round
each), link 3 alone sends hits of the slice, so its FIFO still holds hits of
the slice when the close mark has passed the other three. Each spilled slice
must arrive with every hit offered, and the bench checks its count against the
on-time hits.

The case ``mark_reset`` fills and spills a region of partition 0 in the same
way three times, with ``rst_core_n`` asserted after the second slice:

* For the last 7 link edges of the first slice, link 2 alone sends hits, so
  FIFO 2 holds hits of the slice after the close mark has passed FIFOs 0, 1
  and 3.
* For the last 3 link edges of the second slice, link 2 sends nothing. The
  close marks then pass FIFO 2 first and wait behind the backlog of the
  other three. ``rst_core_n`` is asserted 7 link edges after the close,
  and the reset acts while two marks have passed FIFO 2 and none has passed
  the others. With the reset asserted 5 to 9 link edges after the close,
  the case failed on the mutant from an all-zero start as well.
* After the reset the run starts again with W at 8 and the thresholds off,
  and the first slice is repeated.

The first and the third slice must arrive with every hit offered.

Since the pool region claim of design review case C3, slice s + 16 in the
case below no longer takes the region while slice s waits. Since design
review case C2, a spill word of s + 16 that reaches the arbiter before s is
built (slice 38 for slice 22 in round one) is refused and its hits are
counted as dropped, and its later words take the region. The paragraphs
below describe the case as written against the RTL before the claim. The
probe and the two mutants at the end were run on that RTL and were not run
again.

The case ``pool_reuse`` shows the reuse of a pool region that a waiting slice
has left free (*Dandelion-TOA specification*, sections spill_arbiter and
slice_merger). It runs with W at 8 and the thresholds off, in two rounds, one
for pool region 6 and one for region 11. In each round, slice s of the region
offers two hits in each of three partitions on its first crossing and one
more on its last, so it spills nothing and takes no pool region. Slice s + 16
has the same region, and every link of the fourth partition offers its hits
from its first crossing on: 64 that fill the bank region, then 16 more in
partition 0 (round one) or 9 more in partition 2 (round two), whose last
spill word carries a single hit and leaves the partition only at the close.
``uplink_ready`` is held at 0 from the third crossing of slice s + 4 to the
first crossing of slice s + 22. The merger then holds slices s - 2 and s - 1
built and has not built s when the first spill word of s + 16 takes the pool
region. The backlog reaches 15, the largest value of ``BACKLOG_LIMIT``, so no
partition is throttled and every slice is checked exactly. The window of
``uplink_ready`` was found by trying it on the RTL, and it has no margin: two
slices earlier the backlog reaches 16, the throttle drops hits of s + 16, and
the case fails on the bench's throttle check. A change of the merger's
timing can therefore make the case fail without a design fault, or move the
reuse out of the case, which only a probe like the one below shows. Slice s
must arrive with its nine hits alone, and s + 16 with all of its hits, bank and
pool.

A copy of the RTL that reports every pool region taken while the merger has
an older slice of that region still to build showed it once in each round
(region 6 taken by slice 38 while slice 22 waited, region 11 by slice 59
while slice 43 waited, each with the backlog at 15). Two mutants of
``slice_merger.sv``, applied by hand, fail on the case and pass every other
case:

* A region freed by every finished pool job, with or without words, is freed
  when slice s is sent. Slice s + 16 then arrives with 64 of its 80 hits in
  round one, and with 65 of its 73 in round two, where its single-hit word
  takes the region again after the free.
* The header build that takes the region's word count, hits and dropped
  count without checking that the region holds the slice gives slice s the
  16 pool hits of s + 16. Its header announces 25 hits and the uplink
  carries 9, so the next marker word arrives inside the slice.

Pool regions taken out of close order
-------------------------------------

The case ``pool_overtake`` holds ``uplink_ready`` at 0 from the core reset
to crossing 180, with W at 8 and every other register at its default. Each
link takes the next column group at every link edge, so a group gets one hit
in eight link edges and the busy-group throttle never drops a hit. While the
uplink is held, the model refuses a hit that repeats its link's group within
six link edges, and it does not predict ``throttle_mask`` until the busy
groups have aged out. Crossings count from the core reset.

.. list-table::
   :header-rows: 1

   * - Crossings
     - Partition
     - Hits
   * - 36 to 55
     - 1
     - 80 of slice 9, whose 8 spill words take pool region 9
   * - 96 to 111
     - 0
     - 64 of slice 24, which fill its bank region 8
   * - 112 to 128
     - 0
     - 66 of slice 25, whose spill words would be for pool region 9
   * - 129
     - 0
     - 2 of slice 24, a spill word for pool region 8
   * - 160 to 176
     - 2
     - 66 of slice 40, whose spill word would be for pool region 8

Slice 9 spills before the backlog passes ``BACKLOG_LIMIT``. From then on the
backlog condition throttles every link and column group of every partition, so
slices 24, 25 and 40 arrive empty with all of their hits counted as throttled,
and no spill word of theirs reaches the pool. Every slice must leave once, in
order and exactly as the model has it (slice 9 with 80 hits, slices 24, 25 and
40 with none). Slice 36, the last one closed when the uplink opens, must leave
within 667 link edges (2,000 core cycles), and the bench fails the run at that
edge, so a stopped merger does not wait for the drain time-out of 6,000 core
cycles.

The case was written for the RTL of ``fda80d9``, on which a spill word waited
for its pool region and the backlog condition throttled only the busy column
groups, so the three slices sent their hits. It failed there. The merger sent
slices 0 to 23 and waited for partition 0's mark of slice 24, which was queued
behind slice 24's word. That word waited for pool region 8, which slice 40 held
until it was sent, after slice 24. Partition 0's later marks piled up behind
the word until the sort writer's mark-queue assertion stopped the run::

   [4700000 ps] pool_overtake: uplink open, slice 36 and every slice before it due by link edge 854
   [5392000 ps] pool_overtake: slice 9 sent, hits 80 throttled 0 dropped 0
   [5789000 ps] pool_overtake: stimulus done, waiting for 32 model slices
   [6205000] %Error: sort_writer.sv:310: Assertion failed in toa_tb.dut.u_partition_0.u_sort_writer: 'assert' failed.

Built without the RTL's assertions (Verilator ``--no-assert``), the same run
reached the bench's deadline::

   ERROR send_deadline at 21377000 ps (link edge 854): slice 36 not sent 667 link edges after the uplink opened, 13 model slices still due, last slice sent 23

The case ``mark_order`` runs under the same held uplink and column groups.
In each round partition 1 sends 80 hits of slice s from its first crossing,
which would leave 8 words in pool region s. From 64 crossings later a second
partition, the waiting partition below, sends 66 hits of slice s + 16 for
the same region. The uplink opens 50 crossings after slice s + 16 began.

.. list-table::
   :header-rows: 1

   * - Round
     - Slice s
     - Waiting partition
     - Uplink held
   * - 1
     - 4
     - 3
     - core reset to crossing 130
   * - 2
     - 59 (pool region 11)
     - 0
     - 41 crossings before slice 59 begins to 114 after

The hits of slice s + 16, and in the second round those of slice 59 as
well, meet the backlog condition, which throttles every link and column
group. Every slice must leave exactly as the
model has it (slice 4 with 80 hits, slices 20, 59 and 11 empty with their
hits counted as throttled), and the slices closed when the uplink opens
within 667 link edges.

The case was written for the RTL of ``fda80d9``, on which the spill word of
s + 16 waited for its region and the waiting partition's close marks of
s + 16 and later queued behind it, while the other three partitions
delivered theirs of s + 16, s + 17 and s + 18. The case passed there, and
the due slices left 79 and 129 link edges after the uplink opened. A copy of
that RTL that printed every grant of the spill arbiter showed the order
reached. In the first round the marks of
slices 20 to 22 of partitions 2, 0 and 1 were granted from 3.171 to
3.388 us and partition 3's from 3.821 us, and in the second round those of
slices 11 to 13 of partitions 2, 3 and 1 from 15.072 to 15.289 us and
partition 0's from 16.956 us. With ``pool_complete`` taken out of
``build_trigger`` (``slice_merger.sv:312``) by hand, the pool's assertion
that no mark is taken before it arrives stopped the run at 1.379 us, among
the first slices of the run, so that assertion is live.

The two cases run in the top's extra bench only, because the faults they look
for are in the top's spill arbiter and merger.

Killed mutants
--------------

The sign-off run reports every mutant in the table as caught. The mutants
that ``core_release``, ``stage_marks`` and ``mark_reset`` catch were also
applied by hand to a copy of the RTL, and their case was run in Verilator on
that copy and on the RTL. It passes on the RTL, with the RTL's assertions on,
and fails on the mutant with the errors given.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Case
     - Failure
   * - Partition
     - ``occupancy_report.sv:17``, ``fill_spill[1]`` stuck at 1
     - ``slot_pairs``
     - The partition reports a spill fill of at least 2, which is over the
       spill limit of 1. ``throttle_mask`` then differs from the model.
   * - Partition
     - ``sort_writer.sv:194``, ``head_last`` never true for one link
     - ``slot_pairs``
     - The pair at slot 63 counts both hits into the bank, so the region
       holds 65 slots. The reader sends a stale word and hits are sent
       twice.
   * - Partition
     - ``sort_writer.sv:92``, reset of the mark count of FIFO 2 lost
     - ``mark_reset``
     - The count keeps its value through a core reset, so in the next run
       FIFO 2 counts as passed before it has written its hits. From an
       all-zero start the count keeps 2 and the first slice after the reset
       is sent with 122 of its 123 hits, which fails the balance check. From
       an all-ones start, as in the sign-off run, the count holds 29 from
       power-up, and the first slice of the case fails in the same way.
   * - Top
     - ``sort_writer.sv:213`` in ``u_partition_3``, ``second_write`` of
       links 3 and 2 into region 4 stuck at 1
     - ``slot_pairs``
     - The second pick is counted in region 4 although it was not written,
       so the slice carries an unwritten slot (hits 3 against the model's
       2).
   * - Top
     - ``slice_control.sv:85``, ``release_first`` stuck at 1
     - ``core_release``
     - With the release in the third core cycle of a link period the run
       starts one link edge early. The hits of the last crossing of slice 0
       arrive after its close and are counted as late, so slice 0 carries 16
       hits against the model's 32. The releases in the first two phases
       start the run at the same edge as the RTL.
   * - Top
     - ``stage_fifo.sv:60``, mark count of entry 7 of FIFO 3 in partition 0
       off by two
     - ``stage_marks``
     - The extra marks let the close mark complete before FIFO 3 has written
       its last hit of the slice. The slice is sent without it (140 hits
       sent, 141 offered on time in the first round, 128 of 129 in the
       second), which fails the bench's balance check.

The cases ``core_release`` and ``stage_marks`` moved the top's figures of the
default draw, and ``mark_reset`` moved the partition's. The top's draw does
not contain ``sort_writer.sv:92``, so ``mark_reset`` leaves its figures as
they were. The remaining survivors are judged below.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught before
     - With ``core_release`` and ``stage_marks``
     - With ``mark_reset`` added
   * - Top
     - 27 of 30, control 17 of 20
     - 28 of 30, control 18 of 20
     - 28 of 30, control 18 of 20
   * - Partition
     - 28 of 30, control 19 of 20
     - 28 of 30, control 19 of 20
     - 28 of 30, control 20 of 20

The sign-off tool describes ``sort_writer.sv:92`` as the reset input
inverted in the clear of ``pending``. In the netlist that it simulates, the
load of a running cycle takes precedence over that clear, so the mutant
leaves the mark count of FIFO 2 unchanged while the core domain is in reset
and is the same as the RTL in every running cycle. It is seen only after a
reset that falls while the count is not 0, or from a power-up value that is
not 0. ``stage_marks`` passes on it from either start, because there the
last FIFO to pass a mark is FIFO 3.

Pool regions in the bench's own runs
------------------------------------

A close mark takes no pool region (*Dandelion-TOA specification*, section
spill_arbiter), so only a slice with spill words sets the state of its pool
region. The other spilling slices of the twelve runs are checked under load,
by the balance of their counts, and four mutants of ``overflow_pool.sv`` in
the top's draw survived every run. The case ``pool`` therefore has two more
phases after its two overflowing slices, both with W at 8 and the thresholds
off:

* Sixteen target slices, 11 slices apart, take every pool region once,
  because 11 is prime to 16. Each partition in turn offers 65 to 68 hits of
  a target from its first crossing on, so 1 to 4 hits spill and the pool
  part is a single hit with the close mark, a pair, or both. The partition
  two along adds 2 hits to the target. Every slice of the phase is checked
  exactly, header and hits, and ``throttle_mask`` must stay 0. The merger
  sends an empty slice in about nine core cycles and a target in some 38,
  so closer targets would raise the backlog, and a partition throttled by it
  stays throttled while its target's region is at ``RELEASE`` or above.
* In one slice every partition fills its bank region in the first 16 link
  edges, then spills 36 hits up to the close, and partition 3 one more on
  the last edge. The arbiter takes fewer words than that, so every
  partition still has words queued at the close, and the round robin fills
  the pool region with 16 pairs of each partition before any partition's
  last word. The pool drops the other 8 pairs and the single hit that rides
  on partition 3's close mark. Which pairs are dropped depends on the
  arbitration, so the slice is held to exactly 384 hits (256 in the banks,
  128 in the pool) and to the balance of its counts, which leaves 17 for
  its throttled and dropped counts together, at most 17 of them dropped. A
  copy of the RTL that reports the spill FIFOs showed no hit dropped before
  the pool, with at most 7 of a FIFO's 8 entries in use when a spill hit
  arrived.

Each mutant was applied by hand to a copy of the RTL, to the pool region
that the sign-off netlist names. The case ``pool`` fails on each one and
passes on the RTL with its assertions on. Before the two phases were added,
it passed on all four. The failures below were taken on an RTL in which a
spill word waited for its pool region, and they were not run again on the
RTL that refuses such a word.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failure
   * - ``overflow_pool.sv:112`` and ``:113``, the dropped-count update of
       pool region 15 (112) or 12 (113) enabled in every cycle
     - The region's dropped count grows in every cycle from its last free,
       so the target of that region arrives with 255 dropped hits against
       the model's 0 (slice 63 for region 15, slice 28 for region 12).
   * - ``overflow_pool.sv:87``, the grant match of pool region 4 inverted
     - Region 4 takes the words of every other region and not its own. The
       target of region 4 finds the region held by another slice, which is
       never freed, so its spill word and close mark wait and the merger
       stops at that slice. 111 slices are never sent, the backlog passes
       ``BACKLOG_LIMIT`` and ``throttle_mask`` differs from the model from
       link edge 818. With the RTL's assertions on, the sort writer's
       mark-queue assertion stops the run at 21.3 us.
   * - ``overflow_pool.sv:92``, the clear of pool region 10 taken in every
       cycle except its free
     - The region never holds the target's words, so the merger finds no
       pool part. Slice 10 arrives with 66 of its 69 hits.

The sign-off run of the mutation check catches all four in ``+test=pool``.
With these phases the top's own bench caught 25 of 30 and 16 of 20 control
mutants. Three of the five that it missed are answered in the next section.

Close marks in the bench's own runs
-----------------------------------

Each partition's sort writer queues every close mark in a FIFO of
``MARK_DEPTH`` (16) entries, and the marks take the entries in close order
from the core reset. When a partition holds an odd number of spill hits of a
slice, the last one waits as a half word and leaves with the slice's close
mark, in one entry of the spill queue. Three mutants of the top's draw in
partition 0 change how its marks are queued. They are seen only on a slice
whose last spill hit rides on its mark, or whose hits are still staged when
the other FIFOs have passed the mark. The extra case ``stage_marks`` caught
two of them, and no run caught the third. The case ``close_race`` therefore
ends with two rounds like those of ``stage_marks``, ahead of its final drain
and with W at 8 and the thresholds off:

* Partition 0 fills its region of the target slice at the full link rate and
  spills past it. Link 3 alone sends the last 5 hits in the first round and
  the last hit in the second. The spill count is odd in both rounds. The
  close marks wait in the sort writer's queue behind the backlog, so the
  target's mark is still queued when the next slice's mark is pushed. A copy
  of the RTL that reports the queue's fill at every push showed at most
  three marks in the queue in these rounds, and six over the whole case as
  before. A copy that reports the staging FIFOs showed at most 7 of a FIFO's
  8 entries in use after a push, as in ``stage_marks``.
* The target of the first round is the slice whose mark takes entry 14 of the
  queue, and the target of the second round takes entry 1. The model counts
  the closes since the core reset to find them (slices 62 and 33 in this
  case).
* Each target must arrive with every hit offered (129 and 141), and the
  bench checks its balance and the total of the run.

Each mutant was applied by hand to a copy of the RTL, in partition 0 only,
and ``close_race`` was run in Verilator on that copy and on the RTL. The case
passes on the RTL with its assertions on, and so does every other case of
the bench and of the extra bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failure
   * - ``stage_fifo.sv:60``, bit 1 of the mark count of entry 7 of FIFO 3
       inverted
     - FIFO 3 reports two marks too many whenever entry 7 is popped, so the
       sort writer counts it as passed ahead of its hits. In the second round
       the close mark of slice 33 completes before FIFO 3 has written its
       last hit, and the slice arrives with 140 of its 141 hits. The first
       round passes on this mutant.
   * - ``register_fifo.sv:30``, entry 14 of the mark queue written by every
       push
     - The mark of slice 62 waits in entry 14 when the mark of slice 63 is
       pushed, and takes its slice number and region. The last spill hit of
       slice 62 is then not joined to the mark and is never sent. The slice
       arrives with 128 of its 129 hits, and the run is one hit short (1510
       of 1511).
   * - ``clock_gate.sv:10``, the test enable of the clock gate of entry 1 of
       the mark queue held at 1
     - The entry is loaded in every core cycle, and from the cycle after its
       push it holds the next close, so the mark of slice 33 leaves as a mark
       of slice 34. Its last spill hit is lost as above. Slice 33 arrives with
       140 of its 141 hits, and the run is one hit short.

The sign-off tool names the net of ``clock_gate.sv:10`` after the gate of
entry 0 of FIFO 0, which shares the scan enable, but the pin that it holds
at 1 is ``SCE`` of ``u_partition_0.u_sort_writer.u_marks.g_entry[1].u_gate``.
With the scan enable low the gate is then always open. No staging FIFO is
involved.

The sign-off run of the mutation check catches all three in
``+test=close_race``.

Sign-off run R39
----------------

R39 is a run of the mutation check from a clean checkout, with six jobs, on
the default draw. Its figures are given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Own bench
     - With the extra benches
     - Required
   * - Partition
     - All modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 26
   * - Partition
     - Control
     - 18 of 20 (90%)
     - 20 of 20 (100%)
     - 14
   * - Top
     - All modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 26
   * - Top
     - Control
     - 15 of 20 (75%)
     - 17 of 20 (85%)
     - 14

The survivors of the partition are ``region_counters.sv:24`` and
``throttle_mask.sv:109``. Those of the top's draw over all modules are
``slice_reader.sv:211``, ``slice_merger.sv:428``, ``reset_sync.sv:20`` and
``occupancy_predictor.sv:95``, and those of its control draw are
``sort_writer.sv:209``, ``config_decoder.sv:110`` and
``slice_control.sv:197``. The case ``pool_claim`` below catches
``slice_merger.sv:428``. The next section judges the survivors that no port
test can see, and the case ``late_carry`` in the last section catches
``slice_reader.sv:211``.

Pool region claims under a held uplink
--------------------------------------

``slice_merger.sv:428`` holds bit 7 of ``claim_open`` at 1, so pool region 7
is open to a word of any slice whenever it is free. Only ``pool_reuse``
sends a word to a free pool region while an older close of that region
waits to be built, and only for regions 6 and 11. Under a plain hold the
backlog condition throttles every partition long before the merger lags
sixteen closes.

The case ``pool_claim`` holds ``uplink_ready`` at 0 with W at 8 and the
thresholds off, and lowers W to 0 and raises it to 8 again twice. Each time,
nine slices close at one boundary, eight of them burst closes, and the burst
credit keeps them out of the backlog. Slice 23, the last close of the second
burst, is the 19th close of the hold and takes pool region 7. It has no hit,
so the region stays free, and the merger cannot have built it, because while
the uplink is held it builds at most 16 slices ahead. A third burst at the
first crossing of slice 39 leaves that slice open for 36 link edges with no
close, and partition 0 sends it 72 hits, four per link edge. The backlog
stays under ``BACKLOG_LIMIT``, so every hit passes the mask. All four spill
words of slice 39 find region 7 claimed by slice 23 and are refused. Slice 39
must arrive with its 64 bank hits, and the refused 8 hits are counted as
dropped in another slice.

The mutant's sign-off binary (``+signoff_mutant=8``) fails the case::

   ERROR slice_exact at 5592000 ps (link edge 223): slice 39 header 9c900000 (hits 72 throttled 0 dropped 0), model 9c800000 (hits 64 throttled 0 dropped 0)

The same binary without a mutant passes it, and so does the bench of
``scripts/bench_cases.sh`` with the RTL's assertions on, with the other 29
cases. The case runs in the top's second extra bench. A rerun of the top's
coverage and mutation checks with it, on the draw of R39, caught the mutant
in ``+test=pool_claim``:

.. list-table::
   :header-rows: 1

   * - Top
     - R39
     - With ``pool_claim``
   * - All modules, with the extra benches
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - Control, with the extra benches
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Lines, all runs
     - 99.4%
     - 99.4%
   * - Branches, all runs
     - 97.5%
     - 97.5%

The design's own bench still catches 26 of 30 and 15 of 20, and reaches
99.0% of lines and 96.2% of branches. The partition's benches are unchanged.

Mutants that no port test can judge
-----------------------------------

``reset_sync.sv:20`` in ``u_partition_0.u_reset_link`` inverts the reset
input on the test-mode bypass only. With ``test_mode`` high every flip-flop is
clocked by ``clk_scan`` and the port behaviour is not specified. The
testbench holds ``test_mode`` at 0, as functional operation requires.

``occupancy_predictor.sv:95`` removes the reset of ``over_always``. That
register is loaded from the configured threshold in every cycle, reset or
not. It can differ from the reset value only in the first cycle of a core
reset. In that cycle every register that reads it is held in reset, and
``open_regions`` stays 0 until the new run starts.

``config_decoder.sv:110`` lets the data word of a W packet be written in the
one core cycle in which ``link_reset_active`` rises. That word is sampled at
the second link edge after ``rst_link_n`` falls. *Dandelion-TOA interface*,
section Resets, leaves the words at the first two edges free to be accepted
or ignored, so both outcomes conform. A test that judged this word would
test a choice that the specification leaves open.

``throttle_mask.sv:109`` holds bit 0 of ``passed_before`` at 0. Hits pass
the mask once per link period, in a fixed core phase, and the mutant lowers
``fill_recent`` by one in the third core cycle after a single hit passes.
The predictor can then release one core cycle earlier, when the fill is one
or two below ``RELEASE``. From the next core cycle on, the fills and the
throttle state are the same in both, because ``fill_recent`` is then 0 in
both. The mask that acts on a hit is decided from the cycle in which earlier
hits passed, six cycles before, so no hit sees the early release. The
``throttle_mask`` port samples one core phase per link edge, and that phase
is not the one that the mutant changes. This was simulated with threshold
60 and ``RELEASE`` 61, where single hits at fills of 59 and 60 throttle the
partition for one link edge each. The port showed the same value at every
link edge on the RTL and on a copy with the mutant, as it did in
``+test=throttle``.

``region_counters.sv:24`` counts the stage drops of link 1 against region 0.
A stage drop needs a full staging FIFO, and no case reaches one. Only hits
of a full region queue up, because the sort writer takes one spill hit per
core cycle. A region needs 16 link edges at the full rate to fill, and with
W at its largest value of 8 it stays open for 20 more. With all four links
spilling for those 20 edges, one hit per link edge is left over, spread over
the four FIFOs by the round robin. A copy of the RTL that reports every
stage drop and every FIFO holding four or more hits showed no drop in any of
the fifteen cases, nor in mixes of spilling and banked links over the whole
window. The fullest FIFO held 7 of its 8 entries (``close_race``,
``stage_marks``). This bound rests on that argument and on simulation, not on
a proof, and its margin is one entry.

``sort_writer.sv:209`` in ``u_partition_1`` refuses the pair of a spilling
head and a banked head whose slot counts have the same parity. The banked
hit is then written one cycle later, to the same slot, and the round-robin
order of later picks changes. Only a staging FIFO overflow could turn that
into a lost hit, and none was reached, as given for ``region_counters.sv:24``.
Mixes of one to three spilling links and the rest banked, over the whole
window at W = 8 in partition 1, gave no dropped hit on the RTL or on the
mutant. The pairing of spill hits into pool words and the order of hits
within a slice are free, so a test cannot judge the changed order.

``slice_control.sv:197`` resets every entry of ``drain_first`` to 1. An entry
of the drain queue is read only while ``drain_count`` counts it, and it
enters the count only in the cycle in which a counter reset writes it.
Entry 0 takes entry 1 when its drain ends, which matters only when two
drains are queued, and then the second counter reset has written entry 1. So
no reset value is ever read, and the mutant is the same as the RTL in every
cycle after a core reset. A copy of the RTL that keeps a written flag beside
each entry and reports every read of entry 0 ran every case. It showed 84
reads, in ``counter_reset``, ``free_pairs``, ``reset_load`` and
``run_alias``, all of a written entry. The sign-off binary with the mutant
passes those four cases and ``core_release`` and ``core_reset``.

Saturated dropped count
-----------------------

``slice_reader.sv:211`` in ``u_partition_0`` changes the value 255 of the
saturated dropped count to 247. A partition's answer saturates only when the
late count attached to a close and the spill-full drops of that slice add up
to 256 or more. A partition receives at most 4 x 36 = 144 hits between two
closes, and its late counter stops at 255, so the slice needs a late count
that has carried on past a full late-count store (*Dandelion-TOA
interface*, section Where requests meet) and at least one spill-full drop in
the same partition. Its header must then carry a dropped count of 255
(*Dandelion-TOA specification*, section Slice header). The bench takes a
count of 255 as a lower bound of the hits counted, and no case reached such
a slice.

The case ``late_carry`` holds ``uplink_ready`` at 0 with W at 8 and the
thresholds off, and lowers W to 0 and raises it to 8 again five times, as
``pool_claim`` does. The burst credit keeps the backlog at or under
``BACKLOG_LIMIT``, so no hit is throttled.

.. list-table::
   :header-rows: 1

   * - Closes of the hold
     - Partition 0
     - Its late-count store
   * - 1 to 19, a close and two bursts
     - no hit
     - empty
   * - 20 to 27, slices 24 to 31
     - four late hits at every link edge, 124 for close 20 and 16 for each
       later one
     - one entry per close. The merger can have requested only the first
       19 closes, so the store is full after close 27.
   * - 28 to 54, three bursts
     - four late hits at every link edge outside a burst crossing, 272 in all
     - full, so the count carries on and its counter stops at 255
   * - 55, slice 59
     - 128 hits of slice 59, which the last burst leaves open for 36 link
       edges with no close
     - the uplink opens as W returns to 8, the eight stored slices are
       answered, and the close of slice 59 takes the 255

While partition 0 sends slice 59, partitions 1 to 3 fill and spill slice 60,
so the arbiter takes about one word in four from partition 0 and its spill
FIFO drops 11 hits of slice 59. Partition 0 therefore answers a sum of 266,
which it must give as 255. The other partitions own no region of slice 59
and have no late count, its pool part of 53 hits stays below a full pool
region, and no spill word is refused, so the mutant's 247 reaches the header
unchanged. The model marks a slice whose late count it is sure of at 255 or
more, and the bench fails such a slice on any other dropped count
(``slice_saturation``). Slice 59 must also hold between 64 and 128 hits.

The mutant was applied by hand to a copy of the RTL outside the repository,
and the case was run in Verilator on that copy and on the RTL. It passes on
the RTL with the RTL's assertions on (slice 59 with 117 hits and 255
dropped), and so does every other case. On the mutant every other case
passes, and ``late_carry`` fails::

   ERROR slice_saturation at 8242000 ps (link edge 329): slice 59 dropped 247, the model counts 272 late hits
   ERROR conservation at 10080000 ps (link edge 402): offered 1068 (+0 optional), sent 437 + throttled 0 + dropped 595 = 1032, 0 saturated counts

A copy of the RTL that reports the slice reader's answers and late pushes,
the arbiter's grants and the merger's builds showed the eight stored counts
answered from 6.255 to 6.313 us and partition 0's answer of slice 59 at
7.230 us with 11 spill-full drops and a late count of 255. The case has two
margins that a change of the merger's timing can use up. The last stored
slice is answered 0.69 us before slice 59 closes (7.005 us), and the merger
builds the last waiting slice
133 ns (16 core cycles) before the first spill word of slices 59 and 60 is
granted. A word refused after that build adds its hits to the dropped count
of slice 59, and eight of them would hide the mutant.

The case runs in the second extra bench of both levels. The sign-off
mutation check was not run again with it, so the figures of R39 and of the
rerun with ``pool_claim`` above stand.

Survivors of a release run
--------------------------

A run with ``--release`` judges the mutation check by the design's own bench
of twelve runs alone and leaves the extra benches out, so its survivors
include mutants that a directed case catches. At ``057ed85`` the release run
and a run of the mutation check alone (``--only mutants``) drew the same 50
mutants of the partition:

.. list-table::
   :header-rows: 1

   * - Partition
     - ``--release``, own bench
     - ``--only mutants``, with the extra benches
     - Required
   * - All modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 26
   * - Control
     - 18 of 20 (90%)
     - 20 of 20 (100%)
     - 14

``region_counters.sv:24`` and ``throttle_mask.sv:109`` survive both runs and
are judged in the section Mutants that no port test can judge. The other four
survivors of the release run are caught in the extra benches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Failure
   * - ``occupancy_report.sv:17``, ``fill_spill[1]`` stuck at 1
     - ``slot_pairs``
     - As in the table of killed mutants. ``throttle_mask`` reads all ones
       from link edge 12, where the model has 0.
   * - ``sort_writer.sv:194``, bit 6 of link 3's slot count inverted in
       ``head_last``, which is then never true for link 3
     - ``slot_pairs``
     - As in the table of killed mutants. With the RTL's assertions on, the
       sort writer's assertion stops the run in ``u_partition_3`` at
       4.163 us. Without them, hits are sent twice from link edge 233.
   * - ``sort_writer.sv:92``, reset of the mark count of FIFO 2 lost
     - ``mark_reset``
     - As in the table of killed mutants.
   * - ``hit_decoder.sv:166``, the match of region 14 on the second free
       port inverted
     - ``free_pairs``
     - Region 14 is not freed by its own free and is freed by the free of
       any other region on that port, as described below.

The slice reader's second free port frees a region that a slice owns with 0
hits, which happens when every hit of that slice in the partition was
throttled. On the mutant, region 14 stays closed after such a free until the
port frees another region. In the first two stretches of ``free_pairs``
another such free follows before region 14 takes a slice again, so the
mutant passes them. In the last stretch each region is taken again
16 slices after its free, with no such free between. The two hits of slice 22
then find region 14 closed and are counted as late, so slice 22 arrives empty
and slice 18, the next close, carries them as dropped::

   ERROR slice_exact at 39878000 ps (link edge 1594): slice 18 header 48020004 (hits 1 throttled 0 dropped 2), model 48020000 (hits 1 throttled 0 dropped 0)
   ERROR slice_exact at 40278000 ps (link edge 1610): slice 22 header 58000000 (hits 0 throttled 0 dropped 0), model 58040000 (hits 2 throttled 0 dropped 0)

The mutants of ``occupancy_report.sv:17``, ``sort_writer.sv:194`` and
``hit_decoder.sv:166`` were applied by hand to a copy of the RTL outside the
repository, and the bench was built as ``make bench-cases`` builds it. Each
mutant fails the case named and passes the other 30 cases. The sign-off
run's own binaries (``+signoff_mutant=11``, ``19`` and ``104``) fail the same
cases with the same first errors, and the same binary with no mutant passes
them. No new case was needed for these mutants. A release run still lists
them as survivors, and its figures above meet the bars.
