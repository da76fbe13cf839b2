===========================
Dandelion-TOA design review
===========================

The plan was checked against concrete cases before design work began. The
cases covered ordinary operation, limits, errors and mode changes, and the
budgets, among them area and pin counts against the floorplan, timing across
boundaries and corners, the clock and power plans and the design's own
hazards. Each row below is a case that failed, found R1 to R12. The refined
design rules were then checked in the same way, which found S1 to S6. Every
fix is part of *Dandelion-TOA specification* and *Dandelion-TOA interface*.

Runs named ``+test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits of slice s judged on time in the last crossing before s closes
       reached the banks four or more cycles later, and up to 32 cycles later
       behind full staging FIFOs, after the slice's count had been taken. They
       were lost without a count or left the header short, and the writer
       could meet the reader on one word of the two-port macro. A spill word
       of s waiting at the arbiter could be written after the pool region had
       been read.
     - serious
     - A close mark follows the last on-time hit through the mask, every
       staging FIFO and the spill path. No count is reported and no region or
       pool word is read before it arrives.
     - ``+test=close_race``, and the assertions that no bank or pool region is
       written after its count was reported
   * - R2
     - With the fill sampled once per crossing and four hits counted over two
       writer cycles, the mask acted seven or eight cycles after a hit's
       count. Between 10 and 14 hits reached a region after the sample that
       crossed the threshold, against eight slots of headroom.
     - serious
     - Hits are counted at the mask, and the fill is registered and evaluated
       every core cycle, so the loop is six stages for every hit. Each region
       keeps 12 slots of headroom.
     - ``+test=throttle``, and the loop assertion on every throttle event
   * - R3
     - A hit 17 crossings late for slice 9 was added to region 9's lost count
       after slice 9's header had left, so it was never reported or appeared
       in the header of slice 25.
     - serious
     - Late hits go to a counter of the partition, reported in the header of
       the next slice to close.
     - ``+test=late_window``
   * - R4
     - With a 24-crossing window, slice 12 spilled into the pool bank that the
       merger was reading for slice 10. With reads taking priority for 20
       cycles, about 23 hits were lost below the predictor's threshold. One
       spilled hit per cycle was also below a full partition's 4/3 hits per
       cycle.
     - serious
     - Spilled hits are paired into 64-bit words, and a slice's pool region
       interleaves its words over both banks, so a spill waits one cycle at
       most for a read. The arbiter moves one word per cycle, and the
       predictor throttles on the spill FIFO's fill. The spill FIFO holds 8
       words, since it no longer has to cover a pool read.
     - ``+test=pool``
   * - R5
     - With ``uplink_ready`` low for 156 cycles, or a full-rate burst of eight
       slices of 33 words each, slice s + 16 was written into the region that
       still held slice s. A hit 240 crossings late aliased through the 8-bit
       timestamp into an open slice.
     - serious
     - A region is busy from its slice's first hit until the merger has read
       it. A hit is taken only within the window of at most eight slices and
       when its region is free or open for its slice. The predictor also
       throttles on the merger's backlog.
     - ``+test=backlog`` (ready low for 300 cycles, a 16-slice burst and a
       timestamp 240 crossings old)
   * - R6
     - A counter reset from slice 42 to 0 made the merger close slices 40 to
       61 in a row, and slice 48 was read from region 0 while slice 0 was
       being written there.
     - serious
     - The counter reset is a run boundary. Every open slice is closed and
       sent, regions are freed only after their read, and the merger and the
       decoders restart together, with the run flag in the new run's first
       header.
     - ``+test=counter_reset``
   * - R7
     - In ``shift`` the second stage of a reset synchronizer was a chain
       flip-flop. The first 0 shifted into it cleared every reset flip-flop of
       its domain and the chains' contents, while sign-off timing passed.
     - serious
     - With ``test_mode`` at 1, ``reset_sync`` passes the reset pin straight
       to its output, by case analysis in both modes.
     - scan shift simulation through every chain, with zeros loaded into the
       synchronizer stages
   * - R8
     - With ``uplink_ready`` registered, the receiver dropped ready for edge
       10 while the block still acted on the 1 sampled at edge 9 and moved
       its output on. The word behind was never loaded, and a lost marker word
       loses a slice boundary.
     - serious
     - ``uplink_ready`` drives the output register's clock-gate enable
       directly, and a registered copy stalls the pipeline into a two-entry
       skid buffer. The input path fits in the 2.93 ns that the 5.4 ns budget
       leaves.
     - ``+test=ready_random``, and the uplink port budget in sign-off timing
   * - R9
     - The header fields (slice 6 bits, hit count 9 bits, four lost counts of
       5 bits) needed 35 bits, and a separate marker word cost 12.05 words
       per twelve-cycle slice, 1.79 hits per core cycle against the required
       1.8.
     - serious
     - The marker word carries a 32-bit header (slice 6, hit count 9,
       throttled 8, dropped 8, run flag 1) in its upper half and the first
       hit in its lower half, 11.55 words per slice at 1.8 hits per cycle.
     - ``+test=workload`` (at least 1.8 hits per core cycle offered, none
       lost), and ``+test=largest`` for the largest hit count of a slice
   * - R10
     - The early macro clock was justified by a read access of 6.56 ns, the
       table's best case. At realistic slew and load the access is 6.62 ns,
       6.95 ns derated, and the read path closes without an offset. The
       offset is needed for the macros' input hold at the slow corner,
       1.03 ns on data and bit mask and 0.85 ns on address, which a trimmed
       offset would break on every bank input.
     - minor
     - The schedule gives input hold at the slow corner as the reason and
       keeps the offset at 0.8 ns or more at that corner.
     - flat timing at the slow and fast corners in both modes, and the
       offset measurement of each partition copy
   * - R11
     - A strip of four rows (15.1 um) separated the partitions from the
       core's south edge.
     - minor
     - The strip is two rows (7.6 um), which the hit input buffers and their
       hold delay need because sign-off wants a top-level buffer at every
       block port.
     - floorplan check in CI, which holds the partitions' offset from the
       south edge to the strip
   * - R12
     - ``rst_link_n`` alone cleared the link input registers at a time set
       by the pad. About one reset in 125 fell within 0.2 ns of the core edge
       that samples them, and a corrupt hit entered the partition.
     - minor
     - Registers read by the other domain or driving a port clear
       synchronously from the synchronized reset. S3 extends this to every
       clear.
     - ``+test=link_reset``, ``+test=core_reset``, and the four-state reset
       simulation
   * - S1
     - After a counter reset, hits of the new run entered regions that still
       held the old run. With W = 8 and the counter reset to 0 at slice 4,
       the old slice 0 was still in region 0 when hits of the new slice 0
       arrived, and the two mixed.
     - serious
     - The region offset changes at a counter reset, so the new run starts in
       the region after the old run's last slice. A hit is taken into an
       occupied region only when the region is open for its slice, and is
       dropped and counted as late otherwise.
     - ``+test=counter_reset``
   * - S2
     - The uplink output register's clock gate was enabled by
       ``uplink_ready`` alone. The register could not load its first word
       while ready was low, and a core reset with ready low left the old word
       on the port.
     - serious
     - The clock gate is enabled by ``uplink_ready``, by an empty register or
       by the core reset.
     - ``+test=core_reset`` (reset with ready low), ``+test=ready_random``
   * - S3
     - Synchronous clears were driven by a reset asserted asynchronously, so
       the bits of one link could clear at different edges and leave part of
       a hit behind.
     - serious
     - ``reset_sync`` asserts and releases synchronously, with two flip-flops
       and no asynchronous clear, and every clear of a domain comes from it.
       The test-mode bypass stays.
     - ``+test=link_reset``, ``+test=core_reset``, the four-state reset
       simulation, and the clock-domain crossing check of sign-off
   * - S4
     - Raising the latency window put slices that had already closed and been
       sent back into the window, so their late hits reopened them and the
       slices were sent twice.
     - serious
     - The open age grows by one slice per boundary, so a closed slice is
       never reopened. Its late hits are dropped and counted.
     - ``+test=late_window``
   * - S5
     - Extrapolating a slice's fill to its close throttled traffic that fits.
       With W = 8 and one partition at four hits per crossing, the
       prediction was 144 hits against a threshold of 84, for a slice that
       receives 16.
     - serious
     - The fill is extrapolated over the throttle loop only, fill plus twice
       the hits of the last crossing.
     - ``+test=throttle`` (one partition at four hits per crossing with
       W = 8, no throttle bit and nothing lost)
   * - S6
     - The throughput budget left out the half-filled word at the end of each
       partition's stream. With 5, 5, 5 and 7 hits in the four partitions the
       merger needed 13 input cycles for a slice of twelve.
     - serious
     - The merger joins the last item of one source with the first item of
       the next in one output word, and the header costs no input cycle.
     - ``+test=workload`` (1,000 slices of random traffic at 1.8 hits per
       core cycle, nothing lost)

Close marks without pool regions
--------------------------------

The first change made to the architecture after RTL freeze is that a close
mark takes no pool region. The spill arbiter passes a mark in its turn, the
overflow pool counts each partition's marks, and the slice merger builds a
slice once every count is above zero. A slice's pool part is its pool region
only if that region holds the slice when the header is built. The change was
checked by reading, against *Dandelion-TOA specification* and the RTL of the
four top-level units that it touched, in the cases below. The partition's RTL,
the predictor and the interface document were not part of that reading; where
a case rests on them, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The four partitions' marks of one slice reach the arbiter in
       different orders, one partition's mark held behind a spill word while
       the others deliver marks of the next slices. No failure: each
       partition sends one mark per close, in close order, and the merger
       builds once per close in the same order, so the k-th mark of every
       partition pairs with the k-th build. The count compare lags the
       counts by one cycle, and a build always clears the waiting slice
       before the next can settle.
     - none
     - None needed.
     - ``+test=mark_order``
   * - C2
     - A spill word waits while its pool region still holds the slice 16
       before it, which waits for the uplink. The partition's later close
       marks queue behind the word, one for each close, and after 16 to 27
       closes (3 to 4 us with ``uplink_ready`` at 0 and W = 4) they overrun
       the sort writer's ``MARK_DEPTH`` queue.
     - minor
     - A spill word never waits for a pool region. A word whose region holds
       another slice, or is claimed by an older close, is refused, and its
       hits are added to the dropped count of the next slice built
       (*Dandelion-TOA specification*, section spill_arbiter), so the close
       marks behind it go on to the pool.
     - ``+test=group_rounds``, ``+test=run_alias``
   * - C3
     - A younger slice took a free pool region ahead of an older slice's
       spill word that waited behind another word. With W = 8 and
       ``uplink_ready`` at 0 for about 26 slice periods, partition 0's word of
       slice 24 waited for pool region 8, which held slice 40; slice 40 is
       built after slice 24, which waited for partition 0's mark behind that
       word. The uplink stopped for good with no assertion until the backlog
       limit. The change introduced it: before it, the first mark of a slice
       took the region in close order.
     - serious
     - A free pool region goes only to the oldest slice of that region that
       the merger still has to build, or to any slice when none is waiting,
       so a word never finds its region held by a younger slice. The merger
       gives the arbiter, for each pool region, whether a close is waiting
       and the epoch of the oldest one. A word of the slice that holds its
       region is taken as before.
     - ``+test=pool_reuse``, ``+test=pool_overtake``
   * - C11
     - Found while fixing C3. The sort writer holds a close mark back while
       the spill FIFO holds more than ``SPILL_DEPTH`` - 2 words, but passes
       spill hits to the fuller FIFO. A partition whose spill path stays
       blocked from an older slice's close until the slice 16 later spills
       in the same region sends the younger word ahead of the older mark,
       and neither is then taken. This needs a spill path blocked for more
       than seven slice periods, as under a long ``uplink_ready`` stall, and
       it existed before the change for an older slice that had spilled.
     - minor
     - As for C2, a word that cannot take its region is refused and counted
       instead of waiting, so no close mark is held behind it.
     - ``+test=group_rounds``
   * - C4
     - A pool region is freed and reused while the mark counts are not zero,
       or a slice that spilled nothing is built after a younger slice took
       its region. No failure: the last read reaches the SRAM a cycle before
       the new slice's first write, the mark counts belong to partitions and
       not to regions, and a slice without a pool part frees nothing.
     - none
     - None needed.
     - No directed case
   * - C5
     - A core reset of three or more cycles arrives while a mark is counted,
       or between a slice's header and the free of its pool region. No
       failure: the counts, the region state, the arbiter's stage and queues
       and the merger's build and read registers are all cleared, and the
       partitions' outputs are held by their own reset until the top runs.
     - none
     - None needed.
     - No directed case
   * - C6
     - A core reset pulse of one or two cycles. The top's logic leaves reset
       while the partitions' reset is still on its way through their
       synchronizers, so a mark in flight can be taken and leave that
       partition's count one ahead for the rest of the run.
     - minor
     - *Dandelion-TOA specification* sets the shortest ``rst_core_n`` pulse
       at three ``clk_core`` cycles.
     - Not covered by a test; the testbench's resets are longer
   * - C7
     - A counter reset arrives while marks of the old run are counted, or
       while the merger reads a pool part. No failure: the old run's slices
       close in order and keep their pairing with the marks, and the merger
       and pool take no input from the counter reset.
     - none
     - None needed.
     - No directed case
   * - C8
     - Slice numbers repeat every 64 slices, and after some counter resets
       sooner. A slice whose number and region match an older slice that
       still holds its pool region passes the arbiter's tag test, and its
       words join the older slice's pool part. This existed before the
       change and needs a lag of 16 slices or more.
     - minor
     - Every slice carries a 5-bit epoch beside its number and region. The
       region table, the slice reader and its late-count store, the pool
       tags and the pool claims name a slice by its epoch and region alone
       (*Dandelion-TOA specification*, section Epochs). Epoch and region tell
       apart slices fewer than 512 closes apart, well beyond the number of
       closed slices that *Dandelion-TOA interface* lets wait.
     - ``+test=slice_alias``, ``+test=run_alias``
   * - C9
     - Mark counts near 0 and 255, and a mark granted in the cycle in which
       the merger takes one. No failure: a mark and a take in one cycle leave
       the count as it was, a take needs every count above zero, and a count
       never exceeds the merger's backlog, whose assertion fires first.
     - none
     - None needed. The counts check how many marks arrived, not which
       slice each belongs to.
     - The assertions on both ends of each count
   * - C10
     - *Dandelion-TOA specification* said more than the RTL: that a mark is
       taken as soon as it heads its queue, that marks arrive in slice order,
       that a region is taken by a word written or dropped, and that marks
       wait only for the uplink.
     - minor
     - The text now says that a mark is taken in its round-robin turn, in
       close order, that a region is taken by a slice's first word, and what
       a word waits for.
     - Not applicable

Slice epochs, read-out ahead and refused pool words
---------------------------------------------------

The second change to the architecture gives every slice an epoch, lets the
read-out request and build slices ahead of the uplink, refuses a spill word
that cannot take its pool region, throttles a whole partition under its
spill or backlog condition with a credit for the block's own bursts of
closes, and writes and loads the forced masks one link cycle behind the other
registers.
It was checked by reading, against *Dandelion-TOA specification* and
*Dandelion-TOA interface*, before its RTL was complete, in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Forced masks loaded from the staged register three core cycles after
       the window step of boundary edge b. A ``FORCED_MASK`` data word
       sampled at edge b - 1 is due at boundary b + 4 and is decoded at core
       edge 3b, between the window step (3b - 2) and the load (3b + 1). No
       failure: the write to the staged register is delayed by the same three
       core cycles, so the load at 3b + 1 takes the value due at b, and the
       word is loaded at b + 4. The hits of edges b to b + 3 are judged with
       the value due at b.
     - none
     - None needed.
     - ``+test=forced_edge``
   * - E2
     - A burst credit of 4 bits saturates at 15 while one stall can take it
       to 16.
       Defaults with W 8. ``uplink_ready`` is 0 from three slices before
       boundary b on, so three closes wait. W is written 0 for b, which
       closes 9 slices (8 burst closes), and 8 for b + 4, so the open age
       grows back to 8 by b + 32 with no close. A ``COUNTER_RESET`` whose data
       word is sampled at edge b + 33 closes 9 more (8 burst closes). Five
       non-burst slices wait, which is ``BACKLOG_LIMIT``, but the backlog is
       21 and the credit 15, so the backlog condition holds and every hit of
       the new run is throttled while the stall lasts.
     - minor
     - Credit of 8 bits, as wide as the backlog counter, so it does not
       saturate while fewer slices wait than the interface allows.
     - Not covered by a directed case
   * - E3
     - A refused word loses hits with ``uplink_ready`` at 1 when a slice
       takes longer to send than the time until the next slice of its region
       spills. W 8, ``BACKLOG_LIMIT`` 15, other registers at their defaults.
       In slice s, partitions 1 to 3 receive 64 hits each from its first
       crossing and partition 0 receives 76, so 6 words take pool region r.
       Slice s is 135 words long, and its pool part is read last, about 155
       core cycles after its close. Partition 2 sends 66 hits of s + 16 from
       its first crossing, and its spill word reaches the arbiter about 137
       core cycles after the close of s, while region r still holds s. The
       word is refused and its 2 hits are counted as dropped in the next
       slice built. No throttle acts, since the prediction stays at 84 or
       below and the backlog at 12.
     - minor
     - None in the RTL. The refusal is the intended outcome and is counted,
       and it needs a slice far above the average load. *Dandelion-TOA
       specification*, section spill_arbiter, says when a word is refused.
     - ``+test=pool_reuse`` (refused spill words counted as dropped)
   * - E4
     - Epochs at the limit of waiting slices, across counter resets and
       crossing-counter wraps, and with W lowered. No failure: every close
       takes the next region, so the close sequence of slice_control, the
       merger's counters and the open-slice rule of the decoder give one
       epoch to each slice, and the slices that any unit holds are fewer than
       512 closes apart.
     - none
     - None needed.
     - ``+test=slice_alias``, ``+test=run_alias``
   * - E5
     - Two regions freed by the slice reader in one cycle, a build in every
       cycle, and a refusal in the cycle of a build. No failure: a region
       owned with 0 hits and a region whose last word is read are never the
       same region, the pool reports each mark count at one and at two, which
       lets the merger build in consecutive cycles without taking a mark that
       has not arrived as long as it registers those flags once, and hits
       refused in a build cycle go to the following build.
     - none
     - None needed.
     - ``+test=free_pairs`` (two regions freed in one cycle)
