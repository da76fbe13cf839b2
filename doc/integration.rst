===============================
Dandelion-TOA integration notes
===============================

Dandelion-TOA is placed in the concentrator as one hard block of
4,037.76 x 1,916.46 um, with the four link-group partitions along its south
edge and the overflow pool along its north edge. The block's LEF gives the
final outline and pin positions, and its obstructions cover every layer from
Metal1 to TopMetal2, so no chip wire may cross the block. The ports and their
meaning are listed in *Dandelion-TOA interface*, section Block ports.

Every figure below names the run that produced it. The runs are described in
the run records. Replace a row when a later run changes its figure. The pin,
power and scan tables come from ``make integration-tables``, which measures
them in a build's final databases, checks them against its LEF views and scan
shift log, and writes them to ``build/integration``. The pin, supply and
scan tables below were taken from it on R49. Its whole output on that
build, with the two ends of every scan chain, is *Dandelion-TOA integration
tables, R49*.

Pins
====

Signal pins sit on Metal4 on the north and south edges and on Metal3 on the
west and east edges. Each is 0.3 x 1.0 um (Metal4) or 0.72 x 0.2 um (Metal3).

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Position (um)
     - Run
   * - South
     - hit links (``hit_data``, ``hit_valid``)
     - 528
     - Metal4
     - x 30.57 to 4,005.27, each over the partition pin that it feeds
     - R49
   * - West
     - configuration (``cfg_data``, ``cfg_valid``) and throttle masks
       (``throttle_mask``)
     - 145
     - Metal3
     - y 1,399.71 to 1,899.81
     - R49
   * - North
     - uplink (``uplink_*``), clocks and resets, between the two pool banks
     - 72
     - Metal4
     - x 1,963.53 to 2,073.75
     - R49
   * - East
     - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 146
     - Metal3
     - y 1,400.60 to 1,735.96
     - R49

The hit pins of link k lie over partition k / 4, counted from the west, so
you should route each front-end's link to the quarter of the south edge that
serves it. The clock and reset pins stand in the middle of the north group
(x 2,016.33 to 2,022.87 um), with ``uplink_valid`` and ``uplink_marker`` to
their west and ``uplink_ready`` to their east. These eight pins span
x 2,012.97 to 2,024.31 um, with ``uplink_data[63:32]`` to their west and
``uplink_data[31:0]`` to their east. The west and east pins stand beside the
block's north region, because the channels between the partitions hold no
cells.

The partition's pins are inside the block and matter only to a reviewer of
the hierarchy. Its ``hit_`` pins are on Metal4 along its south edge, and
every other pin is on Metal4 on its north edge between x 2.30 and 479.62 um,
over the column that carries the traffic past the banks. The partition's pin
list is in *Dandelion-TOA integration tables, R49*.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply grid
     - Block supply pins
   * - Partition
     - Metal2 to Metal5 (Metal1 for cell pins and rails)
     - Metal1 rails, TopMetal1 straps, Metal5 straps over the banks
     - TopMetal1
   * - Top
     - Metal2 to Metal5 (Metal1 for cell pins and rails)
     - Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 straps over the
       pool banks, TopMetal2 alone over the partitions
     - TopMetal2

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
In ``func`` the ``clk_scan`` pin is held at 0. In ``shift`` the tester stops
``clk_core`` and ``clk_link`` at 0, and one clock multiplexer at the root of
each tree puts every flip-flop on ``clk_scan``.

Insertion delay and balancing
-----------------------------

Every port budget counts from the mean clock arrival at the block's
registers. Balance your neighbours' registers to that mean, so that a path
across the block's edge sees no skew between the two ends. The plan puts it
at 5.1 ns from the clock port at the slow corner (1.08 V, 125 C), made of
2.4 ns of the top's H-tree to each partition's clock pin and 2.7 ns inside
the partition.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Planned
     - Achieved
     - Source
     - Run
   * - ``clk_core`` mean at the block's registers
     - 5.1 ns
     - 5.023 ns (4.736 to 5.292)
     - flat timing, both levels' extracted parasitics
     - R49
   * - ``clk_link`` mean at the block's registers
     - 5.1 ns
     - 5.125 ns (5.097 to 5.303)
     - flat timing
     - R49
   * - ``clk_core`` at each partition's clock pin
     - 2.4 ns
     - 2.290 to 2.337 ns
     - top clock report
     - R49
   * - ``clk_link`` at each partition's clock pin
     - 2.4 ns
     - 2.384 to 2.413 ns
     - top clock report
     - R49
   * - Port registers from the mean
     - 0 ns (no offset)
     - within 0.090 ns (the ``uplink_data`` registers early)
     - top clock report
     - R49

In R49 the block's registers see ``clk_core`` 0.08 ns before the plan and
``clk_link`` 0.03 ns after it. The partitions' registers sit at 4.955 to
5.003 ns (``clk_core``) and 5.109 to 5.138 ns (``clk_link``), and the top's
own, which hold the port registers of every port but the hit links, at
5.088 ns (``clk_core``) and 5.135 ns (``clk_link``). If you balance to
5.1 ns, the block's outputs leave within 0.09 ns of the top's mean, which
stands 0.01 ns before plan on ``clk_core`` and 0.04 ns after it on
``clk_link``. The latest ``clk_link`` registers stand 0.18 ns after that
clock's mean at the block's registers. At the fast corner (1.32 V, -40 C)
the block's registers see ``clk_core`` at 2.040 ns and ``clk_link`` at
2.119 ns (flat timing, R49, fast session). The clock schedule, with release 1.5's figures behind
this table, is given in *Dandelion-TOA clock schedule*.

Port budgets
============

Each budget is the share of the period outside the block, counted from the
mean clock arrival at the block's registers, and every minimum delay is
0 ns. The block was timed with every input driven by ``sg13g2_buf_4`` and
every output loaded with 20 fF. Drive every input with that cell or a
stronger one, and buffer a larger load on your side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``hit_data``, ``hit_valid``
     - ``func``
     - ``clk_link``
     - 11.0 ns
     - 
   * - ``cfg_data``, ``cfg_valid``
     - ``func``
     - ``clk_link``
     - 12.0 ns
     - 
   * - ``throttle_mask``
     - ``func``
     - ``clk_link``
     - 
     - 10.0 ns
   * - ``uplink_ready``
     - ``func``
     - ``clk_core``
     - 5.4 ns
     - 
   * - ``uplink_data``, ``uplink_valid``, ``uplink_marker``
     - ``func``
     - ``clk_core``
     - 
     - 5.4 ns
   * - ``rst_core_n``
     - ``func``
     - ``clk_core``
     - 4.0 ns
     - 
   * - ``rst_link_n``
     - ``func``
     - ``clk_link``
     - 12.0 ns
     - 
   * - ``scan_in``, ``scan_out`` (no function)
     - ``func``
     - ``clk_core``
     - 2.0 ns
     - 2.0 ns
   * - ``test_mode``, ``scan_en``
     - ``func``
     - 
     - held at 0
     - 
   * - ``clk_scan``
     - ``func``
     - 
     - held at 0
     - 
   * - every input except ``clk_core`` and ``clk_link``
     - ``shift``
     - ``clk_scan``
     - 16.0 ns
     - 
   * - every output
     - ``shift``
     - ``clk_scan``
     - 
     - 16.0 ns
   * - ``test_mode``, ``scan_en``
     - ``shift``
     - 
     - held at 1
     - 
   * - ``clk_core``, ``clk_link``
     - ``shift``
     - 
     - held at 0
     - 

The uplink budgets are 5.4 ns each way because the framer's load register
sits in the pad ring across the die.

Hand-off constraints
--------------------

Time the block with the stand-alone SDC of its level, mode and corner, for
example ``build/views/toa_top/toa_top_func_slow.sdc``. ``make views`` writes
one for each level (``toa_partition``, ``toa_top``), mode (``func``,
``shift``) and corner (``slow``, ``typ``, ``fast``). Each file holds the
clocks, uncertainties, derates, case settings, drivers and loads of the
block's own constraints, and its port delays as plain numbers. It reads in
any SDC timer with the level's netlist, Liberty and SPEF, and needs no other
file.

The budgets above count from the mean clock arrival at the block's
registers. Sign-off timing places that arrival with a reference pin: the
block's constraints name the clock pin of the register nearest the mean at
each corner (``-reference_pin``), on the final layout with extracted
parasitics and the 5% derates. The timer counts such a delay from the
clock's arrival at that pin in the analysis of the path itself, the late
arrival for a ``-max`` delay and the early arrival for a ``-min`` delay, on
inputs and outputs alike. The stand-alone file writes those arrivals into its
numbers:

.. list-table::
   :header-rows: 1

   * - Delay
     - Value in the stand-alone file
   * - Input, ``-max``
     - budget plus the reference register's late arrival
   * - Input, ``-min``
     - budget plus its early arrival
   * - Output, ``-max``
     - budget less its late arrival
   * - Output, ``-min``
     - budget less its early arrival

With propagated clocks and no reference pin, the timer counts these delays
from the ideal clock edge at the block's clock port, which is where the
reference arrivals were measured from, so each port path keeps the launch and
capture times that sign-off timed. The header names the register of each
clock, both arrivals, and the commit and run of the views. The arrivals
differ by corner, so you must use each corner's file with that corner's
Liberty and SPEF.

Checking the hand-off constraints
---------------------------------

``make handoff-sdc`` runs sign-off's slack check on each level
(``signoff run --only slack``) and then times the level's stand-alone files
for ``func`` and ``shift`` at slow and fast in a fresh ``sta`` session. The
session reads the views alone: the netlist, the Liberty of the cells and
banks that sign-off reads, at the top the partition's timing model, the SPEF
and the stand-alone SDC. A warning while reading stops it. A group is the set
of ports of one port delay command of the block's constraints (its ``-max``
and ``-min`` lines in the stand-alone file). The check compares the following
figures, each within 5 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand-off session
     - Sign-off
   * - Output group, setup and hold
     - worst slack over the group's ports
     - worst of its rows for those ports
   * - Input group, setup and hold
     - worst slack over the register endpoints whose worst path starts at
       one of the group's ports
     - the same, from its rows per register endpoint, each with the
       startpoint of that endpoint's worst path
   * - Output port
     - slack at the port
     - its row for the port
   * - Register endpoint whose worst path starts at an input on either side
     - slack at the endpoint
     - its row for the endpoint
   * - Ports with a delay
     - ports and clock of each group
     - ports and clock of each delay that sign-off read

Sign-off reports an input only where its paths are the worst at some
register endpoint. An input group whose paths are the worst at no endpoint
has no sign-off figure, so the check prints it as not compared and counts it.
The endpoints in the table still cover such a group wherever the hand-off
session finds its paths the worst. A missing file, session or row type, a
line that cannot be read, or a group that the stand-alone file lacks fails
the check. ``make test-handoff-sdc`` writes one output delay of the
partition's ``func`` slow file 0.1 ns too large, and the check must fail on
that group.

On R31's build (``make views`` from empty at abfb52a, the views then made
by the writer's steps run by hand), every figure agreed within 0.05 ps. Sign-off named an endpoint for every input
group at both levels, in both modes and at both corners, so no group was
left uncompared.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (``func``, ``shift``)
     - Group figures compared
     - Endpoints compared
     - Worst difference
     - Groups not compared
   * - Partition
     - 3, 2
     - 20
     - 6,761
     - 0.05 ps
     - none
   * - Top
     - 9, 2
     - 44
     - 14,022
     - 0.04 ps
     - none

What the neighbours provide
===========================

- The front-ends present at most one hit per link and crossing, on
  ``clk_link``.
- The downlink carries the configuration packets on ``cfg_data`` among its
  other words, on ``clk_link``. Send a ``COUNTER_RESET`` only after every
  slice of the run before the current one has been sent, as given in
  *Dandelion-TOA interface*, section Where requests meet.
- The front-end command encoder takes ``throttle_mask`` on ``clk_link``.
- The uplink framer takes a word at each ``clk_core`` edge where
  ``uplink_valid`` and ``uplink_ready`` are both 1. It may hold
  ``uplink_ready`` low at any time, including during a reset.
  ``uplink_ready`` may stay 0 while fewer than 240 closed slices wait to be
  sent.

Resets
======

Each reset is asserted and released synchronously through two flip-flops in
its own domain at the top, and again in each partition, so the clocks must
run while the resets are low. The top's logic leaves reset at the second
rising edge of its clock after the pin rises, and the partitions' logic at
the fourth. What each reset alone does at the ports is given in
*Dandelion-TOA interface*, section Resets.

Use this sequence after power-up:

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
interface*, section Configuration. The four-state reset simulation of the
synthesized netlists found every control output known after this sequence
(7 at the partition, 130 at the top, R49).

Power
=====

The block has one supply pair, VDD and VSS, at 1.20 V. Its supply pins are
the top's TopMetal2 straps, which run the full width of the block
(x 1.44 to 4,036.32 um).

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Layer, direction
     - Width, pitch
     - Run
   * - VDD
     - 26, y 7.46 to 1,894.88 um
     - TopMetal2, horizontal
     - 2.2 um, 75.6 um
     - R49
   * - VSS
     - 26, y 3.26 to 1,857.08 um
     - TopMetal2, horizontal
     - 2.2 um, 75.6 um
     - R49

Feed every strap at both ends from the chip's ring at the block's west and
east edges. The lowest pair (y 3.26 and 7.46 um) runs along the strip under
the partitions, off the 75.6 um pitch of the others. The partitions take
their supply from the top's TopMetal2 where it crosses their own TopMetal1
straps (12 VDD and 13 VSS, vertical, 2.2 um wide at 75.6 um), and need no
feed of their own. The pool banks' Metal4 supply pins are joined by Metal5
straps at 15 um pitch. The specification's static IR-drop limit of 3% per
rail is shared as 1.5% in the top and 1.5% in each partition, counted from
those feed points, so the drop in the ring is outside it. R49's figures
are under Estimated figures below; release 1.5's (R30) are in
*Dandelion-TOA clock schedule*, section Static IR drop.

Scan
====

The block has 72 scan chains. Chain 12p + k is chain k of partition p, and
chains 48 to 71 belong to the top's own logic. Each chain stays in one clock
tree, except that a chain of ``clk_link`` flip-flops starts on one
``clk_core`` flip-flop, so that the scan input, which is timed on
``clk_core`` in ``func``, meets a ``clk_core`` register. In ``shift`` both
trees run on ``clk_scan`` through the multiplexers at their roots. Each
chain holds at most 450 flip-flops, below the specification's 500. Chains
are stitched by location after global placement, in horizontal strips in the
partition and from west to east at the top, and no chain ends on the first
stage of a reset synchronizer. The bank and pool macros are on no chain.

To shift:

1. Set ``test_mode`` and ``scan_en`` to 1 and hold ``clk_core`` and
   ``clk_link`` at 0.
2. Hold ``rst_core_n`` and ``rst_link_n`` high. In test mode the reset pins
   go straight to the reset networks.
3. Run ``clk_scan`` at 25 MHz, drive ``scan_in`` on its falling edge and
   sample ``scan_out`` before its rising edge, within the 16 ns budgets.
4. Shift 422 cycles, the longest chain, to load or unload every chain.

The block has no capture mode. The scan shift simulation of the final
netlists passed a pattern through all 72 chains at their stitched lengths
(R49).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flip-flops each
     - Total
     - Run
   * - 12p (each partition's chain 0)
     - ``clk_link`` after one ``clk_core`` flip-flop
     - 136
     - 544
     - R49
   * - 12p + 1
     - ``clk_core``
     - 358
     - 1,432
     - R49
   * - 12p + 2 to 12p + 10
     - ``clk_core``
     - 359
     - 12,924
     - R49
   * - 12p + 11
     - ``clk_core``
     - 354
     - 1,416
     - R49
   * - 48
     - ``clk_core``
     - 421
     - 421
     - R49
   * - 49 to 69
     - ``clk_core``
     - 422
     - 8,862
     - R49
   * - 70
     - ``clk_core``
     - 408
     - 408
     - R49
   * - 71
     - ``clk_link`` after one ``clk_core`` flip-flop
     - 149
     - 149
     - R49

The order within each chain follows placement. The flip-flops at the two
ends of every chain, the first being the one next to ``scan_in``, are listed
in *Dandelion-TOA integration tables, R49*, section Scan of each level.

Estimated figures
=================

The following figures rest on a model and are estimates:

- The top's own timing, clock tree, power and IR drop read the partition's
  abstract and its timing model, not its netlist. The models carry the
  constraints' derates in their input checks, tabled over the input slew,
  and a driven clock pin in their output arcs. On R49 the top timed with the
  models and timed flat agree within 15 ps on all 2,332 boundary pins, in
  setup and hold at both corners, and differ most at
  ``u_partition_1/rst_link_n`` (``make compare-views``). Flat timing
  reads both netlists, with each partition's port nets joined to the top's
  nets at the pins.
- Power (21.47 mW a partition and 142.2 mW the block, R49) is taken at the
  typical corner (1.20 V, 25 C) only, from the workload run without cell
  delays, so glitches are left out.
- Static IR drop (R49: the top 1.461% on VDD and 1.287% on VSS, a partition
  0.136% on VDD and 0.191% on VSS) feeds the top at the ring on its east and
  west edges and the partition where the top's TopMetal2 crosses its
  TopMetal1.
- Flat timing at the fast corner reads the SRAM macros' Liberty at -55 C
  beside the cells' at -40 C, the nearest corner that the kit ships.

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
       corners; the partition's carry the derates in their input checks,
       tabled over the input slew
   * - Netlist
     - final netlists of the top and the partition
   * - SPEF
     - parasitics of each level at the slow corner with maximum RC, the
       fast corner with minimum RC, and the typical corner
   * - SDC
     - stand-alone constraints of each level for the ``func`` and ``shift``
       modes at each corner (section Hand-off constraints)
   * - Clock schedule
     - *Dandelion-TOA clock schedule*: insertion delay and skew of each
       level, the offset schedule (``bank_early``) with the latency achieved
       at every macro in all four partition copies, and the hold-buffer area
       of each level against its 8% of standard-cell area

The Makefile builds every view from a clean checkout. R49 is not signed off.
Each level gave SIGNOFF PASS (``signoff run --release``), but one of the
project's own checks misses one figure: in the partition the clock tree's
leaf nets to the port registers reach 303.6 um against 150 um
(``port_leaf_reach``). The open items are listed in the README and in the
run records.
