=======================
Dandelion-TOA interface
=======================

The block takes hits from sixteen front-end links on its south edge and
configuration words from the downlink on its west edge, where it also drives
the throttle masks for the front-end command encoder. It sends the sorted
slices on the uplink at its north edge, beside the clock and reset pins. The
test pins are on the east edge. The rules that decide which hits are taken,
and when slices close, are given in *Dandelion-TOA specification*, section
Slices, window and regions.

Block ports
===========

Budgets count from the mean clock arrival at the registers, and every minimum
delay is 0 ns. Every port has a buffer at the top and a register behind it,
and no port register takes a clock offset.

Hit links
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``hit_data``
     - 512
     - in
     - ``clk_link``
     - input 11 ns
     - hit word of link k in bits 32k+31:32k
   * - ``hit_valid``
     - 16
     - in
     - ``clk_link``
     - input 11 ns
     - bit k is 1 when link k presents a hit in this link cycle

Link k (0 to 15) goes to partition k / 4 as its local link k mod 4. A hit is
sampled at a rising ``clk_link`` edge.

Configuration and throttle masks
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``cfg_data``
     - 16
     - in
     - ``clk_link``
     - input 12 ns
     - downlink word
   * - ``cfg_valid``
     - 1
     - in
     - ``clk_link``
     - input 12 ns
     - ``cfg_data`` holds a word in this link cycle
   * - ``throttle_mask``
     - 128
     - out
     - ``clk_link``
     - output 10 ns
     - bit 8k+g set drops column group g of link k

``throttle_mask`` is registered at every link edge. It carries the
predictor's throttle bits or-ed with the forced masks, and it is 0 while
either domain is in reset. The value registered at link edge L is the mask
that acts on the hits sampled at edge L - 1.

Uplink
------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``uplink_data``
     - 64
     - out
     - ``clk_core``
     - output 5.4 ns
     - uplink word
   * - ``uplink_valid``
     - 1
     - out
     - ``clk_core``
     - output 5.4 ns
     - a word is on ``uplink_data``
   * - ``uplink_marker``
     - 1
     - out
     - ``clk_core``
     - output 5.4 ns
     - the word is the first of a slice
   * - ``uplink_ready``
     - 1
     - in
     - ``clk_core``
     - input 5.4 ns
     - the receiver takes the word at this edge

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - 
     - core clock, 120 MHz
   * - ``clk_link``
     - 1
     - in
     - 
     - 
     - link clock, ``clk_core`` divided by three, rising edges aligned
   * - ``clk_scan``
     - 1
     - in
     - 
     - 
     - scan clock, 25 MHz, used in ``shift`` only
   * - ``rst_core_n``
     - 1
     - in
     - ``clk_core``
     - input 4.0 ns, into ``reset_sync``
     - core domain reset, active low, held low for at least three
       ``clk_core`` cycles
   * - ``rst_link_n``
     - 1
     - in
     - ``clk_link``
     - input 12.0 ns, into ``reset_sync``
     - link domain reset, active low, held low for at least three
       ``clk_link`` cycles

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``test_mode``
     - 1
     - in
     - 
     - static, case analysis
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_en``
     - 1
     - in
     - 
     - static, case analysis
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_in``
     - 72
     - in
     - ``clk_scan``
     - input 16 ns in ``shift``, 2.0 ns on ``clk_core`` in ``func``
     - chain inputs, bit 12p+k for chain k of partition p, bits 48 to 71 for
       the top's chains
   * - ``scan_out``
     - 72
     - out
     - ``clk_scan``
     - output 16 ns in ``shift``, 2.0 ns on ``clk_core`` in ``func``
     - chain outputs, numbered as ``scan_in``

The scan ports carry nothing in ``func``. They are timed there on
``clk_core`` only so that no path through them is left unbounded.

Hit word
========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - column (the column group is bits 31:29, eight groups per front-end)
   * - 23:16
     - row
   * - 15:8
     - charge
   * - 7:0
     - crossing timestamp t, modulo 256 (the slice is t[7:2])

Uplink words
============

A word moves at a rising ``clk_core`` edge where ``uplink_valid`` and
``uplink_ready`` are both 1, and it stays on the port until it is taken.

A slice is a stream of 32-bit items, its header followed by its hits, packed
two per word with the first item in bits 63:32.

.. list-table::
   :header-rows: 1

   * - Word
     - ``uplink_marker``
     - Bits 63:32
     - Bits 31:0
   * - first word of a slice
     - 1
     - header
     - first hit, or 0 for an empty slice
   * - every other word
     - 0
     - next item
     - next item, or 0 when the item count is odd and this is the last word

The header's fields are given in *Dandelion-TOA specification*, section
Slice header. A slice of n hits takes ceil((n + 1) / 2) words. Slices are
sent in closing order, and every slice that closes is sent exactly once,
empty slices included.

A slice's data is available 4 x ``STAGE_DEPTH`` + 24 core cycles after its
close is issued (56 at ``STAGE_DEPTH`` 8, 120 at 24; see *Dandelion-TOA
specification*, section Closing), or four core cycles after the data of the
slice closed before it is available, whichever is later, and two core cycles
later for each spill word that the spill arbiter takes between the close and
the slice's last close mark. With nothing queued, its marker word is on the
port at that edge at the latest. Of the first term, 19 cycles are register
stages and up to 4 x ``STAGE_DEPTH`` + 5 are the close mark's wait in the
staging FIFOs behind queued hits (see *Dandelion-TOA
specification*, section stage_fifo). From that edge on, while
``uplink_ready`` stays 1, the port carries a word in every cycle until the
slice's last word has been taken, empty slices and slices with hits in the
overflow pool included.

Every hit offered on an enabled link while both domains are out of reset is
either sent in exactly one slice, or counted once in a header as throttled or
dropped, subject to saturation at 255 in each count. The one exception is a
core reset, which discards the slices not yet sent, with their counts.

Configuration
=============

Packets
-------

The downlink carries configuration packets among other traffic. A valid word
whose bits 15:8 are ``8'hC5`` starts a packet, and its bits 7:0 give the
register address. The next valid word is the 16-bit data and is always taken
as data, whatever its value. Idle link cycles (``cfg_valid`` = 0) may fall
between the two words. Any other valid word outside a packet is ignored. A
packet that either reset interrupts is discarded. Writes to an unknown
address and to reserved bits are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Meaning
     - Takes effect
   * - 0x01
     - ``WINDOW``
     - 3:0
     - 4
     - latency window W in slices, values above 8 acting as 8
     - first slice boundary at edge m + 2 or later
   * - 0x02
     - ``HEADROOM``
     - 6:0
     - 12
     - slots kept below region plus pool share
     - first slice boundary at edge m + 2 or later
   * - 0x03
     - ``RELEASE``
     - 7:0
     - 64
     - predicted fill below which throttle bits are released
     - first slice boundary at edge m + 2 or later
   * - 0x04
     - ``POOL_SHARE``
     - 7:0
     - 32
     - pool hits counted per partition per slice
     - first slice boundary at edge m + 2 or later
   * - 0x05
     - ``BACKLOG_LIMIT``
     - 3:0
     - 5
     - closed slices whose last word the merger has not yet passed to the
       framer, above which every partition is throttled, not counting the
       slices that a burst of closes issued by the block itself added until
       the uplink has caught up with them (*Dandelion-TOA specification*,
       section occupancy_predictor)
     - first slice boundary at edge m + 2 or later
   * - 0x06
     - ``SPILL_LIMIT``
     - 3:0
     - 6
     - spill FIFO entries, words and close marks, above which that partition
       is throttled
     - first slice boundary at edge m + 2 or later
   * - 0x08
     - ``LINK_ENABLE``
     - 15:0
     - 0xFFFF
     - bit k enables link k
     - first slice boundary at edge m + 2 or later
   * - 0x10 + i, i = 0 to 7
     - ``FORCED_MASK_i``
     - 15:0
     - 0
     - column groups forced off, link 2i in bits 7:0 and link 2i+1 in bits
       15:8
     - first slice boundary at edge m + 2 or later
   * - 0x20
     - ``COUNTER_RESET``
     - 7:0
     - command
     - new crossing number V
     - edge m + 2, starting a new run

The edge m is the link edge at which the packet's data word is sampled. A
new value applies from the boundary edge on. A disabled link's hits are
ignored entirely, not sent and not counted, from the hits sampled at that
boundary edge on. Forced-mask bits act like throttle bits. The hits are
dropped and counted as throttled, and the bits appear on ``throttle_mask``.
A forced mask acts exactly from the boundary edge, both when it is set and
when it is cleared. The hits sampled before that edge are judged with the old
value, and those sampled at it and later with the new one.

``HEADROOM``, ``RELEASE``, ``POOL_SHARE``, ``BACKLOG_LIMIT`` and
``SPILL_LIMIT`` feed the predictor, which decides in every core cycle. Its
decisions that act on the hits of the boundary edge and of the two
link edges after it may use the old or the new value.

Counter reset
-------------

A ``COUNTER_RESET`` packet aligns the block's crossing counter with the
front-ends' timestamps, and it is a run boundary. On the uplink you see every
slice of the old run that was still open, in order, and then the new run's
slices, of which the first, slice V[7:2], carries the run flag. The rules are
given in *Dandelion-TOA specification*, section Runs.

Where requests meet
===================

Each row gives two requests that can meet on one address, register, queue or
port in the same cycle or window, and what the RTL does. The last column names
the bench test (the testbench run with ``+test=NAME``, stimulus in
``tests/cases``) in which the case occurs. Every test runs with the RTL's own
assertions, which stop the run on a broken rule. A row marked "RTL only" is
taken from the RTL and occurs in no test.

Partition banks and regions
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Shown by
   * - Write and read of one bank region in one cycle
     - Never happens. A region is read only after its slice's close mark has
       passed the sort writer, and it takes a new slice only after the old one
       has been read. The two-port macro has no conflict handling, so an
       assertion checks every bank on every cycle.
     - every test (assertion); ``close_race``
   * - Write of one region and read of another in one cycle
     - Both proceed. Port A writes and port B reads.
     - ``workload``
   * - Two hits for the same bank in one cycle
     - The sort writer takes one. The other stays at the head of its staging
       FIFO for the next cycle.
     - ``workload``
   * - A hit and the close of its region at one edge
     - The close is applied first. Any hit that maps to the closing region in
       that cycle is refused, whatever its slice, and counted in the late
       counter.
     - ``late_window`` (late hits on the closing edge), ``close_race``
   * - A hit in the window and its region holding another slice
     - The hit is dropped and counted in the late counter, whether the other
       slice is open or closed. A region takes a new slice only after it has
       been read. The slices in the window always map to distinct regions, so
       two hits of one cycle share a region only when they belong to one
       slice.
     - ``counter_reset``, ``late_window``
   * - Two hits of one new slice in one cycle
     - The region opens once and both hits are taken.
     - ``counter_reset`` (new slice 0 hits at once)
   * - A close for a region that is free or holds another slice (another
       epoch)
     - The region table is unchanged. The close mark still passes, and the
       slice is answered with 0 hits and sent empty.
     - every test (empty slices)
   * - Region freed, and a hit for that region, in one cycle
     - The hit is judged against the region's state before the free, which is
       closed, so it is refused and counted late. From the next cycle the
       region is free and the first hit in the window opens it. The slot,
       throttled and dropped counts of the region clear at the free. Its fill
       cleared earlier, when the close mark passed the mask.
     - RTL only (regions are reused in ``counter_reset`` and ``late_window``,
       never in the cycle of the free)
   * - Two regions freed in one cycle
     - Both are freed. The slice reader frees a region after the last word of
       its slice is read, and at its answer a region that the slice owns with
       0 hits. The two are never the same region (assertion).
     - ``free_pairs``
   * - Region freed and written in one cycle
     - Never happens. A hit of the next slice is accepted only after the free,
       and reaches the sort writer two cycles later.
     - RTL only
   * - A passed hit and a full staging FIFO
     - The hit is dropped and counted in its slice's dropped count.
     - RTL only
   * - A spill hit and a full spill FIFO
     - The hit is dropped and counted in its slice's dropped count.
     - ``close_race`` (spill drops, region 13)
   * - A close mark forwarded and a spill hit, in one cycle of the sort writer
     - The mark goes first. A head that must spill waits one cycle, so the
       spill requester takes one item a cycle.
     - ``close_race``
   * - A close and a full late-count store (``LATE_DEPTH``, 8 slices closed
       and not yet answered)
     - The late count is not attached to this close. It carries on and is
       added to the next close that finds room, so those hits appear in the
       dropped count of a later slice than the one given in *Dandelion-TOA
       specification*, section Accepting a hit. The total is unchanged
       until it passes 255, where the count saturates.
     - ``backlog``, ``late_carry`` (a count of 272 carried past eight
       stored closes)

Overflow pool
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Shown by
   * - Merger read and spill write on one pool bank in one cycle
     - The read goes first. The spill word stays in the arbiter's grant stage,
       no other word is taken and no credit is returned in that cycle, and the
       word is written in the next cycle that does not read its bank.
     - ``pool`` (twice)
   * - Merger reads in consecutive cycles
     - A read takes both banks, or the even bank alone for a region's odd last
       word. The merger reads in consecutive cycles for up to seven cycles
       after a slice with a pool part is built, and while the stream takes two
       single-hit pool words per cycle, so a spill word waits that long.
     - RTL only
   * - Merger read of a pool region and a spill word for the same region
     - Never happens for one slice. The merger reads a region only after the
       marks of all four partitions have arrived, and a partition sends its
       mark after its last word. A word of another slice that finds the
       region held is refused, as given below. An assertion checks that no
       pool region changes after its count was reported.
     - ``backlog``, ``close_race``, ``largest``
   * - Pool region freed, and a spill word for it, in one cycle
     - The arbiter judges the word against the state before the free, in
       which the region holds another slice, so the word is refused. An
       assertion checks that no region is freed and granted together.
     - RTL only
   * - A spill word for a pool region that holds another slice (another
       epoch)
     - The word is refused. It is dropped, and its hits (2 for a pair and 1
       for a single hit) are added to the dropped count of the next slice
       that the merger builds, which need not be the word's own slice. A
       word never waits for a pool region, so the close marks behind it in
       its partition never wait for one either.
     - ``run_alias`` (a region held by the slice of the same number and
       region in the old run), ``group_rounds``
   * - A spill word for a full pool region (64 words)
     - Dropped and counted in its slice's dropped count, 2 for a pair and 1
       for a single hit.
     - ``close_race``, ``pool``
   * - Spill words of several partitions in one cycle
     - The arbiter takes one word per cycle, round robin. The order in which
       they enter a pool region is free.
     - ``pool``, ``largest``
   * - A spill word for a free pool region while the merger still has an
       older slice of that region to build
     - A free pool region goes only to the oldest slice of that region that
       the merger has still to build, told by its epoch, or to any slice
       when none is waiting. A word of a later slice is refused, as for a
       held region. An older slice that spilled nothing leaves the region
       free, because a close mark takes no pool region. It has no pool part,
       its header counts only the hits of the partitions, and sending it
       frees nothing. An assertion checks at every build that the region is
       free or holds the slice being built.
     - ``pool_reuse`` (an older slice without spill words), ``close_race``
   * - A refused spill word and the merger's build of a slice in one cycle
     - The refused hits are added to the dropped count of the slice built
       after that one.
     - RTL only

Configuration and slice control
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Shown by
   * - A register write while hits arrive
     - The value is staged and applies from the boundary given under
       Registers. Hits sampled before that edge are judged with the old value.
       ``WINDOW`` enters the open age at that boundary, ``LINK_ENABLE``
       reaches the partitions aligned with the window ports, and the forced
       masks are written and loaded one link cycle behind the other
       registers, so that they act exactly from the boundary edge. The
       thresholds follow the rule given under Registers.
     - ``config``, ``late_window``, ``forced_edge``
   * - Two writes to one register before its boundary
     - The later value applies. The earlier one never takes effect.
     - RTL only
   * - A packet and either reset
     - The packet is discarded, even when its address word came before the
       reset.
     - RTL only
   * - Closes and hits at one edge
     - Closes are issued one per core cycle, and the hits sampled at an edge
       are judged between two of them, at the point given in *Dandelion-TOA
       specification*, section Closing.
     - ``late_window``
   * - Several slices closing at one boundary
     - When W is lowered or a counter reset arrives, the closes are issued one
       per core cycle, oldest first, and the slices are sent in that order. A
       late hit judged during the burst counts toward the next close issued
       after it. Raising W never reopens a closed slice, because the open
       age grows by one slice per boundary.
     - ``late_window`` (W 8 to 2, a burst of closes), which offers no late
       hit in a burst crossing, and ``window_load`` and ``window_budget`` (W 4
       to 0, 8 to 4 and 8 to 0 at 1.5 and 1.8 hits per core cycle, no hit
       throttled)
   * - A counter reset while slices of the old run are closing
     - The closes of the old run not yet issued, including a burst under way
       and the close due at that boundary, are queued and issued one per core
       cycle, oldest first, before any close of the new run. Each close
       carries the region of its own run, so the partitions close the old
       run's regions while the new run's hits are judged with the new region
       offset. Every slice of the old run is sent before the first slice of
       the new run, which carries the run flag. A region is freed only after
       it has been read. A register write that takes effect at the same edge
       applies to the new run from its first edge.
     - ``counter_reset`` (W 8, counter reset at slice 12), ``reset_load``
       (counter resets under load)
   * - ``COUNTER_RESET`` packets in quick succession
     - The merger keeps the closes of at most four runs that it has not
       finished requesting. A close that starts a fifth run overruns that
       store, and the RTL has no defined outcome (assertion in
       ``slice_merger``). Packets a few link edges apart reach it even while
       the uplink takes every word. You should send a ``COUNTER_RESET`` only
       after every slice of the run before the last one has been sent.
     - RTL only
   * - Throttle bits and forced masks on one column group
     - The hit is dropped when either bit is set, and it is counted once as
       throttled.
     - ``config``, ``throttle``

Credits and queues between the levels
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Shown by
   * - A credit returned in the cycle that a word is sent (``spill_credit``
       or ``slice_credit``)
     - The credit count is unchanged and the word goes out. A returned credit
       passes the partition's input register, so it can be spent from the
       second cycle after it arrives. No port sends without a credit, and
       assertions check the credit range in the partition and the queue room
       at the top.
     - ``pool``, ``close_race`` (spill), ``workload`` (read-out)
   * - A slice request while the partition still streams the previous one
     - Queued. The merger keeps at most ``REQUEST_DEPTH`` (4) requests
       outstanding, and the partition queues as many, so the queue never
       overflows (assertion). The partition answers one request per cycle at
       most and streams the words of consecutive slices back to back.
     - ``workload``, ``readout_stream``, ``readout_queue``
   * - Spill words of one partition while its queue at the top is full
     - Cannot arrive, because the partition holds exactly as many credits as
       the queue has entries. A full queue is popped and pushed in one cycle.
     - ``largest``, ``close_race``

Uplink and link resets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Shown by
   * - ``uplink_ready`` at 0 with a word on the port
     - The word stays on the port until it is taken. The framer's two-entry
       skid buffer takes the words already under way.
     - ``ready_random``, ``backlog``
   * - ``uplink_ready`` held at 0
     - ``uplink_ready`` may stay 0 while fewer than 240 closed slices wait to
       be sent. Slices keep closing, one every twelve core cycles, and the
       predictor throttles every link and column group of every partition
       once the backlog passes ``BACKLOG_LIMIT`` (see Registers). Close marks
       go on into the pool's count of each partition's marks, since a close
       mark takes no pool region and a spill word never waits for one. A spill
       word whose pool region holds another slice, or is claimed by an older
       close, is refused and counted as given under Overflow pool. Every slice
       that waits is told apart from every other by its region and epoch, and
       is sent once the uplink moves again.
     - ``backlog`` (300 cycles), ``pool_overtake`` (about 560 cycles),
       ``mark_order``, ``slice_alias`` (66 slices waiting), ``backlog_drain``
       (1,752 cycles, 145 slices waiting)
   * - Bursts that fill whole slices with the thresholds off (``HEADROOM``
       0, ``POOL_SHARE`` 255, ``BACKLOG_LIMIT`` 15, ``SPILL_LIMIT`` 15)
     - The uplink sends two hits per core cycle, so a full slice of 256 hits
       takes about eleven slice periods to leave. ``BACKLOG_LIMIT`` throttles
       only the hits that follow, so four such slices in a row leave some 40
       slices waiting. Their close marks pass into the pool's mark counts, and
       every slice leaves with the hits and counts that the model gives. In
       every case of the testbench a partition's sort-writer queue held at
       most six marks (``close_race``), and one in ``slot_pairs``, as a copy of
       the RTL that reports the queue's fill showed in simulation.
     - ``slot_pairs``
   * - A link reset during traffic
     - Hits still in the link input registers at the edge where the
       synchronized reset clears them are lost and not counted. Hits already
       in the core domain are sent or counted as usual. A packet under way is
       discarded, ``throttle_mask`` reads 0, and slices keep closing and are
       sent because the crossing counter runs on.
     - ``link_reset``
   * - A core reset with a word waiting and ``uplink_ready`` at 0
     - ``uplink_valid`` falls by the third ``clk_core`` edge, and the word is
       lost with the slice that it belongs to.
     - ``core_reset``

Order of hits within a slice
----------------------------

The order is free. The block sends partition 0's hits first, then those of
partitions 1 to 3 and of the pool, and a receiver must not rely on it.

Resets
======

The reset structure, what each reset clears and when each level leaves reset
are given in *Dandelion-TOA specification*, section Resets. The table gives
what you see at the ports.

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_core_n`` alone
     - ``rst_link_n`` alone
   * - ``hit_data``, ``hit_valid``
     - Ignored and not counted. The hits sampled at the first link edge after
       the fourth rising ``clk_core`` edge after the pin rises (a link edge at
       the same instant as that core edge does not count) are the first
       accepted, at crossing 0 of a new run.
     - Ignored and not counted. The hits sampled at every link edge after the
       fourth are accepted.
   * - ``cfg_data``, ``cfg_valid``
     - Ignored, and a packet under way is discarded. Words sampled at that
       same first link edge and later are accepted, and every register holds
       its default until written.
     - Ignored, and a packet under way is discarded. Words sampled at every
       link edge after the second are accepted.
   * - ``throttle_mask``
     - 0
     - 0
   * - ``uplink_*``
     - ``uplink_valid`` is 0 by the third ``clk_core`` edge after the pin
       falls, even with ``uplink_ready`` at 0, and stays 0 until the first
       word after the reset is loaded. That word loads with ``uplink_ready``
       at 0. The first slice sent carries the run flag.
     - Slices keep closing and are sent, because the crossing counter runs on.

Because assertion is synchronous, the hits sampled at the first four link
edges after ``rst_link_n`` falls, and the configuration words at the first
two, can be accepted or ignored. An accepted hit is sent or counted as usual,
and an ignored one appears nowhere. A core reset cuts the slice being sent,
so the receiver must take the next marker word with the run flag as the start
of a new run.

Partition ports
===============

The partition's core-domain budgets give the share of the period outside the
partition, counted from the mean clock arrival at its registers. The top's
register, its wiring and the derate between the levels must fit in that
share. A core input keeps 2.0 ns inside the partition (input 6.333 ns) and a
core output keeps 2.5 ns (output 5.833 ns). The link-domain inputs allow
12 ns, the block's 11 ns plus about 1 ns for the top's input buffer and hold
delay. In ``shift`` every partition port has 16 ns each way, as at the block.

Every output is driven by a flip-flop, and every input goes straight to a
flip-flop, a ``reset_sync`` first stage or a clock pin. The ``hit_`` ports are
on the south edge and every other port on the north edge.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``, ``clk_link``
     - 1 each
     - in
     - 
     - 
     - the top's muxed clocks
   * - ``rst_core_n``
     - 1
     - in
     - ``clk_core``
     - input 6.333 ns
     - the top's synchronized core reset
   * - ``rst_link_n``
     - 1
     - in
     - ``clk_link``
     - input 12 ns
     - the top's synchronized link reset
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - 
     - static, case analysis
     - as at the block
   * - ``scan_in``
     - 12
     - in
     - ``clk_scan``
     - input 16 ns in ``shift``, 6.333 ns in ``func``
     - chain inputs
   * - ``scan_out``
     - 12
     - out
     - ``clk_scan``
     - output 16 ns in ``shift``, 5.833 ns in ``func``
     - chain outputs

Partition hit links
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``hit_data``
     - 128
     - in
     - ``clk_link``
     - input 12 ns
     - hit word of local link j in bits 32j+31:32j
   * - ``hit_valid``
     - 4
     - in
     - ``clk_link``
     - input 12 ns
     - bit j is 1 when local link j presents a hit

Slice control and configuration
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``cfg_current_slice``
     - 6
     - in
     - ``clk_core``
     - input 6.333 ns
     - cur of the edge whose hits are being judged
   * - ``cfg_current_epoch``
     - 5
     - in
     - ``clk_core``
     - input 6.333 ns
     - epoch of that slice, aligned with ``cfg_current_slice``
   * - ``cfg_open_base``
     - 6
     - in
     - ``clk_core``
     - input 6.333 ns
     - oldest open slice of that edge
   * - ``cfg_region_offset``
     - 4
     - in
     - ``clk_core``
     - input 6.333 ns
     - region offset of that edge
   * - ``cfg_close_valid``
     - 1
     - in
     - ``clk_core``
     - input 6.333 ns
     - a close command in this cycle, one per cycle at most
   * - ``cfg_close_slice``
     - 6
     - in
     - ``clk_core``
     - input 6.333 ns
     - slice that closes
   * - ``cfg_close_region``
     - 4
     - in
     - ``clk_core``
     - input 6.333 ns
     - its region
   * - ``cfg_close_epoch``
     - 5
     - in
     - ``clk_core``
     - input 6.333 ns
     - its epoch
   * - ``cfg_link_enable``
     - 4
     - in
     - ``clk_core``
     - input 6.333 ns
     - bit j enables local link j
   * - ``throttle_mask``
     - 32
     - in
     - ``clk_core``
     - input 6.333 ns
     - bit 8j+g drops column group g of local link j

The top aligns the window ports, ``cfg_current_epoch`` and
``cfg_link_enable`` so that the hits sampled at edge n are judged with edge
n's values, taking the partition's own latency into account. A close command
pushes the slice's close mark into every staging FIFO. The epoch of a slice
is defined in *Dandelion-TOA specification*, section Epochs.
``throttle_mask`` is registered at the input and acts on the next hit.

Occupancy report
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``fill_region``
     - 128
     - out
     - ``clk_core``
     - output 5.833 ns
     - fill of region r in bits 8r+7:8r
   * - ``fill_recent``
     - 3
     - out
     - ``clk_core``
     - output 5.833 ns
     - hits passed in the last three core cycles
   * - ``fill_spill``
     - 4
     - out
     - ``clk_core``
     - output 5.833 ns
     - spill FIFO entries, words and close marks
   * - ``group_hit``
     - 32
     - out
     - ``clk_core``
     - output 5.833 ns
     - bit 8j+g for a hit of local link j, column group g in the window

The contents are defined in *Dandelion-TOA specification*, section
occupancy_report. They are registered every core cycle.

Spill
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``spill_valid``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - a spill word or mark in this cycle
   * - ``spill_mark``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - every spill word of ``spill_slice`` has been sent (no data)
   * - ``spill_pair``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - 0 when the lower half carries no hit
   * - ``spill_data``
     - 64
     - out
     - ``clk_core``
     - output 5.833 ns
     - two hits of one slice, first in bits 63:32
   * - ``spill_slice``
     - 6
     - out
     - ``clk_core``
     - output 5.833 ns
     - slice of the word or mark
   * - ``spill_region``
     - 4
     - out
     - ``clk_core``
     - output 5.833 ns
     - its region
   * - ``spill_epoch``
     - 5
     - out
     - ``clk_core``
     - output 5.833 ns
     - epoch of the word's slice, any value on a mark
   * - ``spill_credit``
     - 1
     - in
     - ``clk_core``
     - input 6.333 ns
     - returns one credit

The partition holds ``SPILL_QUEUE_DEPTH`` (4) credits after reset, spends one
per word or mark and sends nothing without a credit. It sends one mark per
closed slice, after the slice's close mark has left the sort writer. When
``spill_pair`` is 0 the lower half may hold anything, and the top writes a
filler in its place.

Slice read-out
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``slice_req_valid``
     - 1
     - in
     - ``clk_core``
     - input 6.333 ns
     - the merger requests a closed slice
   * - ``slice_req_epoch``
     - 5
     - in
     - ``clk_core``
     - input 6.333 ns
     - its epoch
   * - ``slice_req_region``
     - 4
     - in
     - ``clk_core``
     - input 6.333 ns
     - its region
   * - ``slice_rsp_valid``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - the answer to the oldest open request
   * - ``slice_rsp_hits``
     - 7
     - out
     - ``clk_core``
     - output 5.833 ns
     - hits of the slice in the banks, 0 to 64
   * - ``slice_rsp_throttled``
     - 8
     - out
     - ``clk_core``
     - output 5.833 ns
     - hits of the slice dropped by the mask, saturating
   * - ``slice_rsp_dropped``
     - 8
     - out
     - ``clk_core``
     - output 5.833 ns
     - late count attached to this close plus spill-full drops of the slice,
       saturating
   * - ``slice_data_valid``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - a read-out word in this cycle
   * - ``slice_data_pair``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - 0 on an odd last word, whose lower half carries no hit
   * - ``slice_data_last``
     - 1
     - out
     - ``clk_core``
     - output 5.833 ns
     - last word of the slice
   * - ``slice_data``
     - 64
     - out
     - ``clk_core``
     - output 5.833 ns
     - word k of the region, slot 2k in bits 63:32
   * - ``slice_credit``
     - 1
     - in
     - ``clk_core``
     - input 6.333 ns
     - returns one credit

Requests come in closing order, and the partition queues up to
``REQUEST_DEPTH`` (4) of them. A request names its slice by epoch and region
alone. It answers each request once, after the slice's close mark has
passed every staging FIFO, the sort writer and the spill requester, and
answers one request per cycle at most. It streams ceil(hits / 2) words for
each answer, none for 0 hits, and the words of consecutive slices follow
back to back. It holds ``SLICE_FIFO_DEPTH`` (9) credits
after reset and spends one per word. A region that never opened for the
requested slice, with its epoch, answers 0 hits.
