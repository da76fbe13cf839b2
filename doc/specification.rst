===========================
Dandelion-TOA specification
===========================

Dandelion-TOA is the sorting datapath of a triggerless pixel readout
concentrator. It receives 32-bit hits from sixteen front-end links on the
40 MHz link clock, bins every hit by its crossing timestamp into time slices
of four crossings, and keeps each slice in SRAM until no late hit can still
arrive. It then sends the slices in order on a 64-bit uplink at 120 MHz. When
a slice is predicted to overflow its storage, the block throttles the busiest
column groups of the partition concerned and counts every hit that it drops.
The block is implemented in IHP SG13G2.

The ports, the word formats and the configuration registers are given in
*Dandelion-TOA interface*. This document gives the rules behind them, the
units, the memories, and the floorplan and clocking.

Levels
======

The block has two levels. The partition serves four links and is hardened
once and placed four times. The top holds the logic that the partitions
share, the overflow pool and the four partition instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cell ceiling
     - Memories
   * - Partition
     - ``toa_partition``
     - ``u_partition_0`` to ``u_partition_3``, west to east
     - 15,000
     - 30,000
     - ``u_bank_even``, ``u_bank_odd``
   * - Top
     - ``toa_top``
     - the block
     - 15,000 of its own
     - 30,000
     - ``u_pool_even``, ``u_pool_odd``

The top instantiates the partition with no parameter override, so every size
comes from the package ``toa_pkg``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``STAGE_DEPTH``
     - 8
     - entries of each link's staging FIFO
   * - ``PARTITIONS``
     - 4
     - partitions in the block
   * - ``REGIONS``
     - 16
     - slice regions per partition, and pool regions
   * - ``SPILL_DEPTH``
     - 8
     - words of a partition's spill FIFO
   * - ``SPILL_QUEUE_DEPTH``
     - 4
     - spill credits of a partition after reset
   * - ``SLICE_FIFO_DEPTH``
     - 9
     - read-out credits of a partition after reset, the length of the
       read-out credit loop
   * - ``REQUEST_DEPTH``
     - 4
     - read-out requests outstanding, the register stages between a request
       and its answer
   * - ``MARK_DEPTH``
     - 16
     - close marks a partition's sort writer can hold
   * - ``LATE_DEPTH``
     - 8
     - late counts a partition holds for slices not yet answered

A region holds 64 hits (32 in each bank), a pool region 64 words, and the
latency window is at most 8 slices. A partition has 12 scan chains and the
top 24 of its own.

``STAGE_DEPTH`` moves the partition's size most. It is planned at 16 and
accepted from 8 to 24. After the first synthesis it is set to the value whose
partition cell count is nearest 15,000. The first synthesis gave 15,240
cells at 8, 16,561 at 10, 16,683 at 12, 18,278 at 14 and 18,145 at 16, so it
stands at 8. The cell counts of each level are recorded in the run records.

Data flow
=========

A front-end sends at most one hit per crossing, and a crossing lasts three
core cycles, so a partition receives at most four hits every three core
cycles. In a partition each hit is registered on ``clk_link``, taken into the
core domain, judged against the latency window, passed or dropped by the
throttle mask, and queued in its link's staging FIFO. The sort writer then
writes it into its slice's region of the two banks. A region holds 64 hits.
Hits beyond that are paired into 64-bit spill words, which the top's spill
arbiter writes into the overflow pool.

When a slice closes, the merger requests it from all four partitions at once
and collects their hits and the pool's, and the framer sends it behind a
header on the uplink. Every partition reports its occupancy each core cycle
to the predictor, whose throttle bits reach the partitions' masks six core
cycles after a hit is counted.

Slices, window and regions
==========================

The rules in this section are exact. The reference model and the testbench
rely on them.

Crossings and slices
--------------------

Link edges are numbered n = 0, 1, 2 and so on. A hit is presented during a
link cycle and sampled at a rising ``clk_link`` edge. The crossing counter
gives the 8-bit crossing number C(n) of edge n, and C(n+1) = C(n) + 1
modulo 256 except at a counter reset. The current slice is cur(n) = C(n)[7:2].
A hit with timestamp t belongs to slice s = t[7:2], and slice numbers are
taken modulo 64. A slice boundary is an edge with C(n)[1:0] = 0, or the first
edge of a run.

Open age and window
-------------------

The latency window W is a configuration register from 0 to 8 slices, 4 by
default, and a new value applies from a slice boundary. The open age A(n) is
the number of slices behind cur(n) that are still open.

- At the first edge of a run, A = 0.
- At every other slice boundary, A = min(A + 1, W), with A the value before
  the boundary and W the value that applies from it.
- Between boundaries A holds.

The open slices are open_base(n) = cur(n) - A(n) modulo 64 up to cur(n). A
hit sampled at edge n with slice s is in the window when its age,
(cur(n) - s) modulo 64, is at most A(n). A timestamp ahead of the counter
gives an age of 56 or more and is out of the window.

Because A grows by at most one slice per boundary, raising W never reopens a
slice that has closed. A slice that closed under the old value stays closed,
and its late hits are dropped and counted. Lowering W closes several slices
at the boundary where the new value applies.

Closing
-------

A slice closes at the boundary where it leaves the open set. With A = W this
is the boundary at crossing 4(s + W + 1) modulo 256, the first crossing of
slice s + W + 1. Slices close in order, oldest first, and every slice number of
a run closes exactly once, including slices that received no hit, which are
sent as empty slices.

Core edge 3n is the ``clk_core`` edge at the instant of link edge n, and a
close is issued at the core edge where the partitions take it. Closes are
issued one per core cycle, oldest first, those due at edge n from core edge 3n
on, or after the closes still queued from an earlier edge. The hits sampled at
edge n are judged after the closes issued up to core edge 3n + 2 and before
the later ones. A slice that closes alone, with no earlier close still queued,
is therefore closed before the hits of its boundary edge are judged.

Accepting a hit
---------------

Each region of a partition is free, open, or closed and waiting to be read,
and an open or closed region keeps the epoch of its slice (see Epochs). A hit
in the window is taken when its region is free, which opens the region with
the epoch of the hit's slice, or when its region is open with that epoch. A
hit in the window whose region holds another slice is dropped.

Hits out of the window and hits dropped for their region go to the
partition's late counter. The late counter is added to the dropped count of
the next slice that closes after the hit was judged, and is then cleared. A
late hit judged during a burst of closes counts toward the next close issued
after it.

Regions
-------

The region of slice s is r = (s + region_offset) modulo 16. The region offset
is 0 after a core reset and changes only at a counter reset. The window spans
at most nine slices, so the open slices always map to distinct regions, and
at least seven regions remain for slices that are closed and waiting for
read-out. A region stays busy from its slice's first accepted hit until the
merger has read it, so a closed region is never reopened for another slice
before it has been read.

Runs
----

A counter reset is a run boundary. The command carries a new crossing number
V, and its data word is sampled at edge m. Then C(m+2) = V, and edge m+2 is
the first edge of a new run, with cur = V[7:2] and A = 0. Every slice still
open at edge m+1 closes at edge m+2, oldest first, and the new run's slices
follow. The first slice sent of the new run, slice V[7:2], carries the run
flag in its header.

At the same edge the region offset becomes
(old_cur + old_offset + 1 - V[7:2]) modulo 16, so the new run's first slice
takes the region after that of the old run's last slice. The new run's hits
then find regions that the old run has left or is about to leave, and the
accept rule drops any hit whose region still holds an unread slice of the old
run. Without the offset, a counter reset to V = 0 at slice 4 with W = 8 would
send the new run's slice 0 into region 0 while the old run's slice 0 is
still there.

A core reset also starts a run. The crossing counter is 0 at the first link
edge after the core domain leaves reset, and the first slice sent after a
core reset carries the run flag.

Epochs
------

Closes are issued in one sequence across runs, and consecutive closes take
consecutive regions modulo 16, because a counter reset gives the new run's
first slice the region after the old run's last one. A slice's epoch counts,
modulo 32, how many times that sequence has stepped from region 15 to
region 0. Its epoch and region together, {epoch, region}, are its 9-bit close
sequence number modulo 512, which tells apart any two slices fewer than 512
closes apart. The number of closed slices that may wait to be sent is
limited well below that (*Dandelion-TOA interface*, section Where requests
meet), so every slice that the block holds is told apart from every other.

The first slice after a core reset, at crossing 0 in region 0, has epoch 0.
The current slice's epoch steps by one whenever its region steps from 15 to
0, at a boundary and at a counter reset alike. An open slice s has the epoch
of cur when region(s) is at most region(cur), and one less when region(s) is
above region(cur), since the window spans at most nine slices. A hit in the
window therefore has the epoch of cur, or one less when its region is above
the region of cur. The slices in the window map to distinct regions, so a
region and an epoch name one slice.

Every unit that identifies a slice compares its epoch and region, and none
keeps a slice number for it: the region table's accept rule and close match,
the slice reader's ownership test and its late-count store, the pool region
tags, the pool claims and the spill arbiter's grant stage. The slice number
serves the window test, the header and the filler.

The close mark
==============

A hit judged in the window just before its slice closes can still sit in a
staging FIFO or in the spill path when the close is issued. The close is
therefore carried down the pipeline as a mark.

For each close command the partition pushes a mark for that slice into every
staging FIFO behind the entries already there, and hands the late count
captured at the close to the slice reader. The sort writer passes the slice's
mark to the spill requester once the mark has passed all four FIFOs. The spill
requester sends ``spill_mark`` for the slice after the slice's last spill word.
No count of a slice is reported, and no word of its region or of its pool
region is read, until its marks have arrived. Every hit accepted before the
close is therefore written and counted.

Partition units
===============

The units are listed in data-flow order. Every output port of the partition
is driven by a flip-flop and every input port goes straight to a flip-flop,
a ``reset_sync`` first stage or a clock pin, so every path between the levels
is register to register.

link_input and phase detector
-----------------------------

One ``link_input`` per link registers ``hit_data`` and ``hit_valid`` of its
link at every rising ``clk_link`` edge. These link-domain registers sit at the
south pins. A link-side toggle register flips at every link edge. The
core-domain phase detector samples the toggle and marks the first core cycle
after each link edge, and the hits are taken into the core domain in that
cycle, up to four in one cycle. The link-to-core path is timed as a single
core cycle, since both clocks come from one source with aligned edges. The
core keeps its own modulo-3 phase, which the toggle aligns, so the phase
survives a link reset. The hits of a link whose ``cfg_link_enable`` bit is 0
are discarded as they enter the core domain and are never counted.

hit_decoder
-----------

The decoder judges each hit with the window state of its edge
(``cfg_current_slice``, ``cfg_current_epoch``, ``cfg_open_base``,
``cfg_region_offset``). The top
aligns these ports so that the hits sampled at edge n are judged with edge n's
window. The decoder extracts the column group (bits 31:29) and the slice
(bits 7:2), computes the age and the region, and applies the accept rule to
up to four hits per cycle. Two hits of one new slice in one cycle open its
region once and are both taken.

It holds the region table (state and 5-bit epoch of each of the 16 regions)
and the late counter. A region that a hit opens takes the epoch of the hit's
slice. On ``cfg_close_valid`` it closes the region given by
``cfg_close_region`` if that region is open with ``cfg_close_epoch``, and
pushes the close mark of ``cfg_close_slice``. A late count that is not 0 goes
with the close's epoch and region to the slice reader's late-count store, and
the late counter restarts. The slice reader
frees regions in the table, up to two in one cycle, and the decoder applies
both.

throttle_mask
-------------

The mask registers ``throttle_mask`` at its input, and the registered bits act
on the next hit. A hit of a masked pair (bit 8j+g for local link j and column
group g) is dropped and counted in the throttled counter of its region. Every
hit that passes is counted into its region's fill in the same cycle. That
count is the one the predictor sees, and this cycle is cycle 0 of the
throttle loop. Its registers are the throttle input register, 16 fill counters
and 16 throttled counters of 8 bits, saturating, and the count of hits passed
in the last three core cycles.

stage_fifo
----------

One FIFO per link holds ``STAGE_DEPTH`` entries in flip-flops, each written
through a ``clock_gate``. An entry holds a decoded hit with its region and
the count of close marks pushed just before it. A close mark takes no entry.
It passes when the next hit pushed behind it is popped, or, when no hit
follows, once every entry ahead of it has been popped.
The sort writer keeps the slice and region of each close mark in a queue of
``MARK_DEPTH`` entries. It drains up to two entries per cycle against at most
four hits per three cycles, one when the two heads it picks belong to
different regions whose next slots lie in the same bank, and one spill hit per
cycle. A staging FIFO must never overflow, and an assertion checks it.

The round robin bounds how long a close mark waits. Between two pops of one
FIFO the writer pops each other FIFO at most once, and it pops at least one
entry per cycle while the heads hold hits of regions that are not full (the
spill words' own delay is counted apart, see *Dandelion-TOA interface*,
section Uplink words), so a FIFO that holds entries is popped at least once in
every four cycles. A mark that reaches a FIFO holding hits rides on the next
hit pushed, which stands behind at most ``STAGE_DEPTH`` entries. The mark
reaches the FIFOs two cycles after its close is issued, the next hits are
pushed at most two cycles later, and a FIFO that is full then takes the mark
with a later hit, which still stands behind at most ``STAGE_DEPTH`` of the
entries that were there. The mark has therefore passed every FIFO at most
4 x ``STAGE_DEPTH`` + 5 cycles after it reached them. Bank conflicts can
make this wait longer than the four cycles that two pops per cycle would
take.

sort_writer
-----------

The writer takes up to two entries per cycle from the four staging FIFOs,
round robin, and writes each hit into the next free slot of its region. Slot
i of region r is in bank i mod 2 (``u_bank_even`` holds the even slots) at
address r * 32 + i / 2. Consecutive slots alternate between the banks, so two
hits of one slice are written in one cycle. When two hits would need the same
bank, only one is taken in that cycle. A hit whose region already holds 64
hits goes to the spill requester.

Its registers are the 16 slot counters (0 to 64), the write registers of both
banks, placed in the channel between them, and the mark collector, which
passes a slice's mark on once it has arrived from all four FIFOs.

spill_requester
---------------

The requester pairs spilled hits of one slice into 64-bit words, upper half
first, and queues them with the close marks in a FIFO of ``SPILL_DEPTH``
entries. A word can carry a single hit (``spill_pair`` = 0), whose lower half
the top replaces by a filler. A word carries on ``spill_epoch`` the epoch of
its region, read from the region table as the word leaves the partition. The
region still holds the word's slice then, because a region is freed only
after its slice has been read, and the read waits for the slice's close mark
behind the word. A mark carries any value there. A hit that finds the FIFO full
is dropped and counted in its slice's dropped count.

Words and marks leave on ``spill_*``, one per cycle at most, under credit
flow. The partition holds ``SPILL_QUEUE_DEPTH`` credits after reset, spends
one per word or mark, and regains one in each cycle with ``spill_credit`` =
1. For every closed slice, whether it spilled or not, the requester sends one
``spill_mark`` after the slice's close mark has left the sort writer and every
spill word of the slice has been sent.

The FIFO is not sized for a whole pool read. While the stream takes pool
words that carry two hits, the merger reads the banks every other cycle, so a
spill waits one cycle at most for a read, and the FIFO needs to absorb only
the arbiter's round robin and the throttle loop. The merger reads in
consecutive cycles for up to seven cycles after a slice with a pool part is
built, and for as long as the stream takes two single-hit pool words per
cycle, up to 32 cycles for a region of 64 such words (see slice_merger). A
spill then waits until the reads pause, and the FIFO absorbs that wait only as
far as its depth allows. The predictor throttles the partition when the FIFO
holds more than ``SPILL_LIMIT`` entries, words and close marks together.

slice_reader
------------

The reader queues up to ``REQUEST_DEPTH`` requests of ``slice_req_*``
(epoch and region) and answers them in closing order, one per cycle at most,
with a pipelined lookup. It answers a request once on ``slice_rsp_*`` when
the slice's close mark has passed every staging FIFO, the sort writer and the
spill requester. It counts the marks that have passed and are not yet
answered in 9 bits, so every close that can wait is counted. The answer gives
the hits in the banks (0 to 64), the throttled count, and the dropped count
(the late count attached to this close plus the spill-full drops of the
slice). A region is owned by the slice when it is closed with the slice's
epoch. A region that never opened for that slice, because it is free or holds
another epoch, answers 0 hits.

The late counts wait in a store of ``LATE_DEPTH`` entries, each matched to
its close by epoch and region, until their slice is answered.

The reader keeps a short queue of answered slices and streams their words
back to back. It reads word k of a region from both banks in the same cycle,
slot 2k in the upper half and slot 2k+1 in the lower half, and streams
ceil(hits / 2) words on ``slice_data_*``. The last word of a slice has
``slice_data_last`` = 1, and ``slice_data_pair`` = 0 when it carries one hit.
A slice of 0 hits sends no word. The stream is under credit flow, with
``SLICE_FIFO_DEPTH`` credits after reset and one regained in each cycle with
``slice_credit`` = 1. The read data is captured in registers placed at the
banks' output pins. A region is freed after its last word is read, or at its
answer when the slice owns it with 0 hits, so two regions can be freed in one
cycle.

occupancy_report
----------------

The report registers the partition's occupancy every core cycle, which is
cycle 1 of the throttle loop.

.. list-table::
   :header-rows: 1

   * - Port
     - Content
   * - ``fill_region[8r+7:8r]``
     - hits of region r's open slice that passed the mask, saturating at 255,
       0 for a free region
   * - ``fill_recent``
     - hits that passed the mask in the last three core cycles (0 to 4)
   * - ``fill_spill``
     - spill FIFO entries, words and close marks
   * - ``group_hit[8j+g]``
     - a hit of local link j and column group g was in the window this cycle,
       before the mask

Top units
=========

Every top input port goes to a flip-flop before any logic.

config_decoder
--------------

The decoder registers ``cfg_data`` and ``cfg_valid`` on ``clk_link`` and
decodes the packets in the core domain. It keeps a pending copy of each
register written, applies it at the slice boundary given in *Dandelion-TOA
interface*, section Registers, and passes a counter reset to slice_control.
The forced-mask writes and their load both run one link cycle (three core
cycles) behind the other registers. A ``FORCED_MASK`` data word decoded after
the window step of a boundary therefore goes to the next boundary, as it
would for any other register. Through the predictor's output register and
the partition's mask input register the forced masks then act exactly from
the boundary edge. A packet interrupted by either reset is discarded.

slice_control
-------------

This unit keeps the crossing counter, stepped on the core domain's modulo-3
phase, the current slice and its epoch, the open age, the window in force and
the region offset. It drives ``cfg_current_slice``, ``cfg_current_epoch``,
``cfg_open_base`` and ``cfg_region_offset`` to the partitions, aligned with
their decoders. It queues the closes due at each boundary and issues them one
per core cycle, oldest first, on ``cfg_close_valid``, ``cfg_close_slice``,
``cfg_close_region`` and ``cfg_close_epoch`` to all four partitions and to
the merger. A close that is not the first issued for its link edge is a
burst close (``cfg_close_burst``), which covers the closes of a counter reset
after the first and the extra closes when W is lowered. It also holds the
run flag for the next slice to be sent.

occupancy_predictor
-------------------

Every core cycle, for each partition p and each region r of an open slice of
p (a free region with fill 0), the predictor computes

   predicted = fill_region(p, r) + 2 * fill_recent(p)

against

   threshold = 64 + POOL_SHARE - HEADROOM

which is 84 with the default registers. The fill is extrapolated over the
throttle loop only, two crossings, because only the hits that pass the mask
within the loop can still reach a region before the mask stops them.
Extrapolating a slice's fill to its close would throttle traffic that fits.
With W = 8 and one partition at four hits per crossing, a slice open for 36
crossings would be predicted at 144 hits against the threshold of 84, while
it receives only 16.

Partition p is throttled while any of those regions has a prediction above
the threshold, while its ``fill_spill`` is above ``SPILL_LIMIT`` (the spill
condition), or while the backlog is above ``BACKLOG_LIMIT`` (the backlog
condition), which throttles all four partitions. Once throttled, p is
released only when the prediction of every region tested is below
``RELEASE`` and the spill and backlog conditions are clear. A region leaves
the test with the decision that acts on the hits of its close's boundary edge.

The backlog is the merger's count of closed slices whose last word it has
not yet passed to the framer, less the burst credit. The
merger's word register and the framer (its output register and a two-entry
skid buffer) hold up to four words between the merger and the port, so with
``uplink_ready`` at 0 the words of up to four slices can leave the backlog.
The burst credit is the part of that count that the block's own bursts of
closes added. It rises by one for each burst close that slice_control
issues (see slice_control) and never exceeds the count: in each core cycle
it is first lowered to the count, where it stands above it, and then raised
by that cycle's burst close. Slices queued ahead of a burst, and the slices
that close behind it while its slices are sent, therefore spend none of it,
and it falls only as the count falls below it, once the uplink has caught up
with the burst. A burst of closes that the block issues itself, at a counter
reset or when W is lowered, is therefore left out of the backlog, and the
backlog condition acts on the normal traffic alone.

While p's spill condition or the backlog condition holds, its throttle bits
are all 32 bits of p, every link and column group. Otherwise, while p is
throttled, its throttle bits are its busiest column groups, the (link, group)
pairs of p whose ``group_hit`` was set in the last twelve core cycles (four
crossings). The forced masks of p's links are or-ed into
the bits sent to p in every case.

The predictor's input registers are cycle 2 of the throttle loop, its
extrapolation register cycle 3, and its decision and ``throttle_*`` output
register cycle 4.

spill_arbiter
-------------

The arbiter takes the four partitions' spill words and marks round robin and
writes one word, two hits, per cycle into the pool. It returns a credit for
every word or mark taken. It keeps the tag (the epoch of the slice that
holds it) and the word count of each pool region, and no slice number. A pool
region is taken by the first word of a slice and holds that slice until the
merger frees it. A word of slice y with epoch e for pool region r is judged as
follows:

- When r holds epoch e, it holds slice y, and the word is written. When r
  already holds 64 words, the word is dropped instead and counted in its
  slice's dropped count, 2 for a pair and 1 for a single hit.
- When r is free and ``claim_open`` is set for r, or ``claim_epoch`` of r
  equals e, the word takes the region for its slice and is written.
- Otherwise the word is refused. It is dropped, and its hits, 2 for a pair
  and 1 for a single hit, are added to the pool's refused-hit count.

A word therefore never waits for a pool region. The one hold is at the
grant stage. While the word in that stage is written to a region or dropped
there, a word of another epoch for the same region at the head of another
queue is held for one cycle and then judged against the region's new tag.

A close mark takes no pool region and is taken in its round-robin turn,
whatever its pool region holds. The pool counts, for each partition, the marks
that the merger has not yet taken. A partition sends its marks in close order,
each after its last spill word of the slice, and the merger takes slices in the
same order, so when all four counts are above zero the pool part of the
merger's next slice s is complete. The merger then takes one mark of each
partition. Since no word waits, a partition's close marks never wait behind
one.

A slice that spilled nothing has no pool part and leaves its pool region
free. A free region goes only to the oldest slice of that region that the
merger has still to build, or to any slice when none is waiting, so a word
never finds its region held by a younger slice. The merger gives the arbiter,
for each pool region, ``claim_open`` when no close of the region is waiting
to be built, and otherwise ``claim_epoch``, the epoch of the oldest such
close. The epoch and the region name that close exactly (see Epochs). A word
of the slice that holds its region does not depend on them. A word of a
slice whose region holds an older slice, or is claimed by one, is refused.
This happens only while the merger lags the closes, as under a long
``uplink_ready`` stall or behind slices that take longer to send than their
slice time.

overflow_pool
-------------

The pool has two single-port 512x64 banks, ``u_pool_even`` and
``u_pool_odd``. Pool region r has 64 words. Word i of region r is in bank
i mod 2 at address r * 32 + i / 2, so a region interleaves its words over both
banks. A pool word holds two hits of one slice, upper half first.

An empty half holds a filler, the 32-bit value whose bits 7:2 are the bitwise
complement of the slice number and whose other bits are 0. A hit of slice s
always has bits 7:2 equal to s, so a filler is never taken for a hit of its
slice. The merger drops fillers.

The merger reads a region in word order, words 2k and 2k + 1 from both banks
at address r * 32 + k in one cycle, or word 2k alone when it is the region's
last. A read has priority over a spill write to the same bank in the same
cycle, and the spill waits in the grant stage for a cycle without a read of
its bank. The pool region is freed after the merger has read it and sent its slice (see
slice_merger).

The pool keeps the mark count of each partition in 9 bits, and tells the
merger for each partition whether the count is at least one and at least
two, so that the merger can build slices in consecutive cycles. It also keeps
the refused-hit count, 8 bits and saturating. The merger adds that count to
the dropped count of the next slice that it builds and clears it with the
build.

slice_merger
------------

The merger numbers the closes and the builds by their 9-bit close sequence
numbers (see Epochs), C for the next close and B for the next slice to
build. It requests slices ahead of its builds, from all four partitions at
once, one request per cycle in close order. A request names the slice by
the epoch and region of its sequence number. Up to ``REQUEST_DEPTH``
requests are outstanding, which covers the four register stages between a
request and its answer. The merger keeps each partition's answers in order
in an answer FIFO of ``REQUEST_DEPTH`` entries, and an answer that finds its
FIFO empty goes straight to the build. It builds a header once the head
answers of all four partitions are in and the pool holds a mark of every
partition, at most one header per cycle. The built headers wait in a queue
of seven (a head register and six entries), and the pool jobs in a queue of
three. Requests therefore run up to ten slices ahead of the stream, which
covers the ten cycles from a request to the slice's first word in the
merger's partition FIFO. The merger drains partitions 0 to 3 and the pool
region in that order into the framer. Each partition streams into a FIFO of
``SLICE_FIFO_DEPTH`` words in the merger, which returns one credit per word
taken. ``SLICE_FIFO_DEPTH`` equals the number of register stages in the
read-out credit loop, from the merger's credit register through the
partition to the merger's FIFO, so a partition streams one word per cycle.

The pool part of slice s is the content of its pool region if that region
holds the epoch of s when the header is built, and empty otherwise.
The merger frees the region after reading it. A slice without a pool part
frees nothing, since its region may already hold a later slice. The header's
dropped count includes the pool's refused-hit count (see overflow_pool). The
merger counts the backlog (see occupancy_predictor) in 8 bits. The
close-to-marker latency given in *Dandelion-TOA interface*, section Uplink
words, is set by the pool's close marks, which are the last part of a slice
to arrive.

Closes take consecutive regions in close order, across a counter reset too,
so region r has a close waiting to be built exactly when
((r - B[3:0]) mod 16) < C - B, with the difference taken in 9 bits. The
oldest such close has sequence number B + ((r - B[3:0]) mod 16), and its bits
8:4 are its epoch. From these the merger gives the arbiter ``claim_open``
and ``claim_epoch`` for each pool region (see spill_arbiter).
``claim_open`` is registered from the next values of C and B, so a claim
registered in a cycle already counts that cycle's close and build.
``claim_epoch`` is decoded from the register of B. A core reset clears
both counters, and a counter reset leaves them, because the old run's closes
still have to be built. At every build, an assertion checks that the slice's
pool region is free or holds the slice.

The merger joins the last item of one source and the first item of the next
source in one output word, and builds the header without an input cycle, so
a slice costs exactly ceil((n + 1) / 2) output cycles for n hits (see
Throughput budget). Because requests, answers and headers run ahead of the
stream, consecutive slices follow without an idle cycle.

A pool word can carry a single hit anywhere in the pool part, where a
partition's spill count for the slice is odd or its next spilled hit belongs
to another slice. A single pool word that is not the pool part's last is
joined with the pool word behind it, so the merger can take two pool words
in one cycle. The pool reader therefore reads both banks at one address,
words 2k and 2k + 1 of the region, whenever the pool buffer has room for
two more words. The buffer holds ``POOL_BUFFER_DEPTH`` = 14 words, which
covers the six cycles from a taken word to the word that replaces it at two
words per cycle. It takes up to two words per cycle and gives the stream its
head and the word behind it.

The reader runs up to 14 words ahead of the stream, so it often reads a whole
pool region before the slice is sent. The region is therefore freed only
once its last word is read and the slice's last word has left the step
logic, so that a region stays held while the uplink lags, as it would if the
stream read it.

uplink_framer
-------------

The framer packs the merger's stream of 32-bit items into 64-bit words, upper
half first. The first item of a slice is its header, so the marker word
carries the header in its upper half and the first hit, or 0 for an empty
slice, in its lower half. The output register drives ``uplink_data``,
``uplink_valid`` and ``uplink_marker``.

The output register's ``clock_gate`` is enabled when ``uplink_ready`` is 1,
when the register holds no word, or while the core domain is in reset. Ready
alone could neither load the first word while the receiver holds ready low
nor clear the register in reset. The enable takes ``uplink_ready`` straight
from the port, which fits in the 2.93 ns that the 5.4 ns input budget leaves.
A registered copy of ``uplink_ready`` stalls the framer's pipeline, and a
two-entry skid buffer holds the words that were already under way.

throttle_output
---------------

It registers the 128 throttle bits on ``clk_link`` for the west port and
holds them at 0 while either domain is in reset.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Cell
     - Use
   * - ``clock_mux``
     - ``sg13g2_mux2_2``
     - one per tree at the top, beside the clock pins, selecting ``clk_scan``
       when ``test_mode`` is 1
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - staging FIFO entries and the uplink output register, test enable
       ``scan_en``
   * - ``reset_sync``
     - two flip-flops
     - one per domain at the top and one per domain in each partition
   * - ``sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - slice banks, port A writes and port B reads
   * - ``sram_1p_512x64``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - pool banks

The SRAM wrappers tie the BIST inputs off, ``A_DLY`` and ``B_DLY`` to 1 and
the bit masks to all ones.

Slice header
============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31:26
     - slice number
     - timestamp bits 7:2 of the slice
   * - 25:17
     - hit count
     - hits in this slice's words, exact (at most 4 x 64 + 128 = 384)
   * - 16:9
     - throttled-hit count
     - hits of the slice dropped by throttle bits or forced masks, all
       partitions, saturating at 255
   * - 8:1
     - dropped-hit count
     - late-counter reports attached to the slice's close, spill-full drops
       and pool-full drops of the slice, all partitions, and the hits of spill
       words refused since the previous build, saturating at 255
   * - 0
     - run flag
     - 1 on the first slice sent of a run

Throttle loop
=============

A hit is counted in the cycle that it passes the mask, the fill is registered
every cycle, and every partition port is registered at both ends. The loop
from a hit's count to the mask acting is therefore six core-clock register
stages for every hit, whatever its crossing phase.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - hit passes ``throttle_mask`` and is counted into its region's fill
   * - 1
     - partition output register in ``occupancy_report`` (``fill_*``,
       ``group_hit``)
   * - 2
     - top input register of the predictor
   * - 3
     - predictor extrapolation
   * - 4
     - throttle decision, top output register (``throttle_*``)
   * - 5
     - partition mask input register
   * - 6
     - mask acts on the next hit

Hits behind the mask are already counted, so only the hits that pass the mask
during the loop can overrun. Two crossings of four hits can do so, and the
threshold keeps ``HEADROOM`` (12 slots, three crossings) below the region
plus its pool share.
RTL assertions check each level's share of the loop. It is one cycle from the
count to the fill port register and two from the top input register to the
top throttle output register, and the mask acts one cycle after the
partition's throttle input register.

Throughput budget
=================

A slice lasts four crossings, twelve core cycles, which is twelve uplink
words. At the required 1.8 hits per core cycle a slice holds 21.6 hits on
average.

A slice of n hits is n + 1 items with its header, so it takes
ceil((n + 1) / 2) words, which is (n + 1) / 2 + 0.25 words on average over
odd and even counts. At 21.6 hits that is 11.55 words per slice, and the
uplink runs at 96% of its capacity. The largest average load that fits is
22.5 hits per slice, 1.875 hits per core cycle. A marker word that carried
the header alone would cost 1 + n / 2 + 0.25 = 12.05 words and overrun the
slice time.

The budget holds only if the merger adds no cycle of its own, between slices
or inside them, pool parts included. Each partition streams whole words of two hits, so a source
with an odd count ends on a half word. A slice with 5, 5, 5 and 7 hits in the
four partitions has 22 hits and a header, 23 items, which fill exactly
twelve words. Read word by word, the partitions give 3 + 3 + 3 + 4 = 13
input cycles against twelve. The merger
therefore joins the last item of one source with the first item of the next
source in one output word, and the header costs no input cycle. For the same
reason the merger requests a slice from all four partitions at once, since a
request round trip of four or five cycles per source would cost 20 cycles per
slice. It also requests and builds slices ahead of the stream, and a
partition streams one word per cycle inside a slice (see slice_merger).

The block is loss-free for hits arriving at random on every link, at most
one per link and crossing, averaging 1.8 hits per core cycle, with
timestamps inside the window. The workload run (``+test=workload``) offers
such traffic for 4,000 crossings with ``uplink_ready`` at 1. Each link
presents a hit at each link edge with probability 0.3375, which gives 1.8
hits per core cycle, in a random column group. Of the timestamps, 70% lie in
the current slice, and 20%, 7% and 3% one, two and three slices back. The
run reports ``offered_hits_per_cycle``, which must be at least 1.8,
``lost_hits``, which must be 0, and ``close_to_marker_cycles``, the longest
latency from a close to its marker word measured after an idle uplink
cycle.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Size (um)
     - Organization
   * - ``u_bank_even``, ``u_bank_odd``, in each partition
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - partition
     - 685.49 x 219.77
     - 16 regions of 32 words, even and odd slots, port A written by the sort
       writer and port B read by the slice reader
   * - ``u_pool_even``, ``u_pool_odd``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - top
     - 784.48 x 191.34
     - 16 pool regions of 32 words in each bank, written by the spill arbiter
       and read by the merger

A region is never written and read in the same cycle. A slice is read only
after its close mark has passed the sort writer, and a region takes no new
slice until the old one has been read. The two-port macro has no conflict
handling, so an assertion checks this rule on every bank, and an assertion
checks that no bank or pool region is written after its count was reported.
In the pool a read has priority over a spill write to the same bank, and the
spill is written one cycle later.

The following figures are taken from the kit's Liberty, at the slow corner
with realistic clock slew and load. The clock-to-output of a read is 6.62 ns
for the two-port macro and 6.48 ns for the single-port macro, 6.95 ns and
6.80 ns with the 5% derate, of the 8.333 ns period. The input hold is
1.03 ns on data and bit mask and 0.85 ns on address, against about 0.4 ns at
the fast corner. The read data is captured by a register placed at the
macro's output pins, and the macro clocks are scheduled early (see Clock
plan).

Resets
======

Each domain has its own active-low reset pin, ``rst_core_n`` and
``rst_link_n``. Each reset is asserted and released synchronously.
``reset_sync`` is two flip-flops without asynchronous clear, and every clear
of a domain comes from its output. Every clear therefore happens at a clock
edge of its own domain, and the bits of one link never clear at different
edges. The top has one ``reset_sync`` per domain, which feeds the top's logic
and the partitions' ``rst_*`` ports, and each partition has its own pair.
Because assertion is synchronous, the clocks must run while a reset is held.
While ``test_mode`` is 1, ``reset_sync`` passes its reset pin straight to its
output, so that shift data in the synchronizer never reaches a reset network.

The top's logic of a domain leaves reset at the second rising edge of its
clock after the pin rises, and the partitions' logic at the fourth. A reset
pin must therefore stay low for at least three cycles of its clock, so that
the partitions' logic is in reset before the top's logic leaves it. After a
shorter pulse the top can take a spill word or close mark from a partition
that is about to reset, and a stray mark leaves that partition's mark count
one ahead for the rest of the run.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - While it is held
     - End and first access
   * - ``rst_core_n``
     - Every core-domain register. Regions are free, FIFOs empty, counters 0,
       the configuration registers at their defaults, the region offset 0 and
       the throttle bits 0. ``uplink_valid`` is 0, even with ``uplink_ready``
       at 0.
     - The link domain runs on. Hits and configuration words are ignored and
       not counted. Every slice not yet sent completely is lost with its
       counts.
     - The domain leaves reset at the fourth rising ``clk_core`` edge after
       the pin rises, and the top holds its crossing counter and its
       configuration decoder until then. The first link edge after that
       core edge is edge 0 of a new run (a link edge at the same instant as
       that core edge does not count), and its hits and configuration word
       are accepted.
   * - ``rst_link_n``
     - The link input registers, the phase toggles, the configuration input
       register and the throttle output register.
     - The core domain sees the link reset through a timed register and
       accepts no hit and no configuration word. The crossing counter runs
       on, so open slices keep closing and are sent. ``throttle_mask`` reads
       0.
     - The configuration words sampled at every link edge after the second
       rising ``clk_link`` edge are accepted, and the hits sampled at every
       link edge after the fourth.

The port-level outcomes of each reset are given in *Dandelion-TOA
interface*, section Resets.

Modes and clocks
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the SDC
     - Source
     - Registers
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - clock pad, three times the bunch clock
     - every register except those on ``clk_link``
   * - ``clk_link``
     - 24.999 ns (40 MHz)
     - ``clk_core`` divided by three outside the block, rising edges aligned
     - link input registers, phase toggle, configuration input register,
       throttle output register
   * - ``clk_scan``
     - 40.0 ns (25 MHz)
     - test pad
     - every flip-flop, in mode ``shift`` only

The link clock is timed with the core clock, with no exception. The periods
are written as 8.333 ns and 24.999 ns, exactly three to one, so that the
timer keeps the edges aligned.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and ``clk_link``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` on both trees, through the ``clock_mux`` at each root

Both pins are set by case analysis in each mode. There is no capture mode.

Scan
====

Every flip-flop is on a scan chain, and a chain holds at most 450 flip-flops,
below the specification's 500. A partition has twelve chains for its 4,052
flip-flops, one of them for the link tree, and the top has 24 of its own for
8,304. Block chain 12p + k is chain k of partition p, and block chains 48 to
71 are the top's. The scan ports are declared in the RTL of both levels with
``scan_out`` tied to 0, and the flow stitches the chains.

Chains are stitched by location, and each chain stays within one clock tree
(core or link) and one offset group, so a shift path never crosses between
the trees or into an offset group. A chain never ends on the first stage of a
synchronizer. The synchronizer flip-flops can sit on chains because
``reset_sync`` passes its reset pin straight through in test mode (see
Resets). Clock gates pass the clock during shift through their test enable.

Floorplan
=========

Partition
---------

The partition is sized from the planned cells. About 3,000 scan flip-flops
at 64 um2 and 12,000 other cells at about 11 um2 give 324,000 um2. The two
banks add 2 x 685.49 x 219.77 = 301,300 um2. At 52% utilization, counting
the macros as the sign-off figure does, the core needs about 1,202,000 um2.

The width is a bank plus a column on the west side for the traffic past it.
A column of 160 um gives 850 um, but global routing then overflowed at the
column (2,457 edges), so the column is 280 um and the partition is 968.64 um
wide. The height follows from the 52% target on the synthesized cells at
``STAGE_DEPTH`` 8, which gives a die of 968.64 x 1,334.34 um and a starting
utilization of 51.97%. This outline was frozen with the RTL, and the flow now
builds the core at this fixed size (965.76 x 1,326.78 um inside a margin of
1.44 um across and 3.78 um up) instead of deriving it again, so that a late
change in cell area cannot move it. The die area of 1,292,495 um2 is a limit
of sign-off.

- The link inputs and the staging FIFOs take the southern part, behind the
  ``hit_`` pins on the south edge.
- The banks are stacked in the northern part, flush with the east edge.
  ``u_bank_even`` is mirrored with its pins up, below ``u_bank_odd`` with its
  pins down. The channel between them holds the write and read capture
  registers of both banks. It is 130 um, because 269 nets leave it at its
  west end, and the banks have a halo of 40 um at their west end.
- The column of 280 um on the west side carries the vertical traffic past
  the banks. The north pins stand over the column and the strip's west end
  (x 0 to 480 um), so their wires rise through the column and not over the
  banks.
- A strip of 90 um along the north edge holds the port registers behind
  the north pins.
- Scan chains are cut in horizontal strips, so no chain link crosses a bank.

Nothing crosses a macro except on Metal5, which runs horizontally, and the
global router keeps the whole of Metal5 there. The partition has 132 pins on
the south edge and 455 on the north edge.

Top
---

The four partitions stand on the south edge with channels of 40 um between
them (39.84 um on the site grid), so the top is 4,037.76 um wide. Its height
adds a strip of two rows (7.6 um), the partitions (1,334.34 um) and a north
region sized for the top's own cells and the pool at 40% utilization, about
560 um, and comes to 1,916.46 um. The outline is 4,037.76 x 1,916.46 um,
2.1:1. It was frozen with the RTL, and the flow builds the core at this
fixed size (4,034.88 x 1,908.9 um), so that a late change in the top's own
cells cannot move the partitions. The die area of 7,738,206 um2 is a limit
of sign-off.

The strip of two rows between the partitions and the core's south edge is
needed because the sign-off rules want a top-level buffer at every block port
that switches. The 528 hit inputs take one row of buffers and one row of hold
delay cells.

The channels and the side strips beside the partitions are placement
blockages from the strip to the partitions' north edge. When the placer could
use them, it put 1,350 of the top's cells there, whose wires climbed the
channels and overflowed global routing at the partitions' corners. The west
and east pins stand beside the north region (y 1,400 to 1,900 um) for the
same reason.

The north region holds the two pool banks against the north edge, on either
side of a central gap of about 120 um for the uplink, clock and reset pins,
with their pins facing south. The logic band below them is wider than the
150 um first planned, because the top's own logic is 26,479 cells against
the 15,000 estimated, and at 55% the band overflowed in global routing. The
predictor and the configuration decoder sit at the band's west end by the
west pins, and the merger and the framer at its centre below the uplink pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid layers
   * - Partition
     - Metal1 to Metal5
     - Metal5 and TopMetal1, with Metal5 straps over the banks joining their
       Metal4 supply pins
   * - Top
     - Metal1 to Metal5
     - Metal5, TopMetal1 and TopMetal2, with TopMetal2 alone over the
       partitions, joining their TopMetal1 straps

The static IR-drop limit of 3% per rail is shared as 1.5% at each level
(18 mV at 1.20 V), because the drops of the two levels add. The block is fed
by the chip's ring at its east and west edges. A partition is fed where the
top's TopMetal2 straps cross its own TopMetal1 straps. The analysis of each
level names those feed points and does not feed every strap along its length.

Clock plan
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Where measured
   * - Insertion delay, partition
     - 2.7 ns from the partition's clock pin
     - slow corner, registers without offset
   * - Insertion delay, block
     - 5.1 ns from the block's clock port
     - slow corner, every register without offset, flat
   * - Skew
     - 0.6 ns in a partition, 0.8 ns across the block
     - registers without offset
   * - Scheduled offset
     - at most 1.0 ns, none on port registers, within 150 ps of the schedule
       in every placement
     - flat, each of the four copies
   * - Hold buffers
     - at most 8% of standard-cell area at each level
     - each level's final netlist

``clk_core`` and ``clk_link`` both meet these targets, because their paths are
timed together. Each partition tree starts at the clock pins on its north
edge, with a delay chain at its root that brings the insertion delay to
2.7 ns. The top tree is an H-tree from the clock pins, which reaches the four
partitions' clock pins at 2.4 ns and the top's own registers at 5.1 ns, so
every copy of the partition sees the same arrival and 2.4 + 2.7 = 5.1 ns.
The delays that separate the levels are not common to a path between a top
register and a partition register, so such a path carries about 0.4 ns of
derate at the slow corner and needs that margin.

The achieved insertion delays, skews, offsets and hold-buffer areas are
recorded in the run records.

Offset schedule
---------------

.. list-table::
   :header-rows: 1

   * - Entry
     - Endpoints
     - Offset at the slow corner
     - Reason
   * - ``bank_early``
     - clock pins of the ten macros (``u_bank_even`` and ``u_bank_odd`` in
       each partition, ``u_pool_even`` and ``u_pool_odd``)
     - 0.8 to 1.0 ns early, taken from the root delay chains
     - input hold of the macros at the slow corner

The macros' input hold at the slow corner (1.03 ns on data and bit mask,
0.85 ns on address) would otherwise take hold buffering on all 584 timed
inputs of the ten macros. The early clock also gives the derated read access
its margin back. The write data, enable and address pins pay the same time
from their setup margin, which is large because their registers sit beside
the macros. The offset must not fall below 0.8 ns at the slow corner, or the
hold fails on every bank input. No port register takes an offset. The
partition's part of the schedule is built into the hardened partition, so
every placement has the same. The whole schedule is measured in flat timing
of all four copies, and every macro must lie within 150 ps of it.
