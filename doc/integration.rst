===============================
Dandelion-TOA integration notes
===============================

Dandelion-TOA is placed in the concentrator as one hard block of
4,037.76 x 1,916.46 um, with the four link-group partitions along its south edge
and the overflow pool along its north edge. The block's LEF gives the final
outline and pin positions. The ports and their budgets are listed in
*Dandelion-TOA interface*, section Block ports.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
   * - South
     - hit links (``hit_data``, ``hit_valid``)
     - 528
   * - West
     - configuration (``cfg_data``, ``cfg_valid``) and throttle masks
       (``throttle_mask``)
     - 145
   * - North
     - uplink (``uplink_*``), clocks and resets, in a gap of about 120 um at
       the centre, between the two pool banks
     - 72
   * - East
     - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 146

The hit pins of link k lie over partition k / 4, counted from the west, so
you should route each front-end's link to the quarter of the south edge that
serves it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 120 MHz
     - the clock pad, three times the bunch clock
   * - ``clk_link``
     - 40 MHz
     - ``clk_core`` divided by three outside the block, rising edges aligned
   * - ``clk_scan``
     - 25 MHz
     - the test pad, used in scan shift only

The block times ``clk_core`` and ``clk_link`` together with no exception, so
your constraints must define them from one source with aligned rising edges.
Both trees reach the block's registers 5.1 ns after the clock port at the
slow corner, and you should balance the neighbours' trees to that insertion
delay, because every port budget counts from the mean clock arrival at the
registers.

What the neighbours provide
===========================

Drive every input with ``sg13g2_buf_4``, or a stronger cell. Every output was
timed into 20 fF, so a larger load must be buffered on your side. Your logic
must deliver each input no later than its input budget after the clock edge,
and each output leaves you its output budget before the next capturing edge,
both counted from the mean clock arrival at the block's registers.

- The front-ends present at most one hit per link and crossing, on
  ``clk_link``.
- The downlink carries the configuration packets on ``cfg_data`` among its
  other words, on ``clk_link``.
- The front-end command encoder takes ``throttle_mask`` on ``clk_link``.
- The uplink framer's load register sits in the pad ring across the die. It
  takes a word at each ``clk_core`` edge where ``uplink_valid`` and
  ``uplink_ready`` are both 1. It may hold ``uplink_ready`` low at any time,
  including during a reset.

Reset and configuration after power-up
======================================

Each reset is asserted and released synchronously, so the clocks must run
while the resets are low.

1. Hold ``test_mode`` and ``scan_en`` at 0, and hold ``rst_core_n`` and
   ``rst_link_n`` low.
2. Start ``clk_core`` and ``clk_link``, and keep each reset low for at least
   five rising edges of its own clock, which covers two synchronizer stages
   at each level and one clearing edge.
3. Release ``rst_link_n`` first and ``rst_core_n`` at least four link cycles
   later. When the core domain leaves reset it takes the link phase from the
   link domain, which must therefore be running.
4. The block starts a run at crossing 0 with every register at its default,
   all links enabled and a window of four slices. Once the first slice has
   closed, it sends one slice, empty or not, every twelve core cycles.
5. Write the configuration registers that differ from their defaults. Each
   write takes effect at the first slice boundary two or more link edges
   after its data word.
6. Send ``COUNTER_RESET`` with the crossing number V that the front-ends
   stamp two link edges after its data word. The block sends the slices of
   the first run, and the next slice carries the run flag and starts the
   aligned run.

The registers and the counter reset are described in *Dandelion-TOA
interface*, section Configuration.

Power
=====

The block has one supply pair, VDD and VSS. It is fed by the chip's ring at
its east and west edges, where the top's TopMetal2 straps end. The partitions
take their supply from the top's TopMetal2 straps where these cross the
partitions' TopMetal1 straps, and need no feed of their own. The
specification's static IR-drop limit of 3% per rail is shared as 1.5% in the
top and 1.5% in each partition, counted from those feed points, so the drop
in the ring is outside it. The block's signals use Metal1 to Metal5, and its
grid uses Metal5, TopMetal1 and TopMetal2.

Scan
====

The block has 72 scan chains of at most 450 flip-flops each. Chain 12p + k is
chain k of partition p, and chains 48 to 71 belong to the top's own logic.
For shift, set ``test_mode`` and ``scan_en`` to 1 and run ``clk_scan`` at
25 MHz. Every flip-flop is then on ``clk_scan``. Keep ``rst_core_n`` and ``rst_link_n`` high while you shift,
because in test mode the reset pins go straight to the reset networks. The
block has no capture mode.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block, with the partition's layout placed four times
   * - LEF
     - the block's abstract, and the partition's abstract
   * - Liberty
     - timing models of the block and of the partition at the slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
       corners
   * - Netlist
     - final netlists of the top and the partition
   * - SPEF
     - parasitics of each level at the slow corner with maximum RC, the
       fast corner with minimum RC, and the typical corner
   * - SDC
     - constraints of each level for the ``func`` and ``shift`` modes
   * - Clock schedule
     - the offset schedule (``bank_early``) with the latency achieved at each
       of the ten macros, in all four partition copies, the insertion delay and skew of
       each level, and the hold-buffer area of each level against its 8% of
       standard-cell area

The Makefile builds every view from a clean checkout. The achieved figures
are taken from the run records under ``runs/``, which name the run that
produced each view.
