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
     - ``+test=workload`` (150 slices of 5, 5, 5 and 7 hits among random
       slices, nothing lost)
