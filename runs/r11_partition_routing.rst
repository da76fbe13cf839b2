=====================================
R11: partition routing and ECO rounds
=====================================

The partition from its clock-tree database (R09's tree, rebuilt unchanged)
through global route, detailed route and the ECO on extracted wires, commits
855e6ba to the commit that names this run in the run table. Runs at eight
threads in the route stages, six elsewhere.

Global route
------------

- The scan enable drove 4,118 pins unbuffered, because case analysis holds it
  in both modes and no repair sees it. The kit's fanout limit is 8. Its global
  route also held the antenna repair on a single core for over ten minutes
  (a stack sample showed ``RepairAntennas::checkAntennaViolations``). The
  stage now buffers it with the case analysis lifted: 717 buffers, after which
  antenna repair took 11 s.
- Shift-mode hold is repaired before global routing (10 cells, 163 um2): the
  clock-tree stage repairs ``func`` only, and shift read -0.046 ns at fast on
  the hit inputs.
- Global route: 0 overflow. Setup at slow on the global routes -1.695 ns
  before repair and -0.042 ns after it, hold -0.006 ns.

Detailed route
--------------

Tracks on the cells' grid (0.48 um across, 0.42 um up) and layer adjustments
of 0.65, 0.5, 0.15 and 0.0 on Metal2 to Metal5: the first detailed route took
5 minutes with 0 violations. Antenna checks after it found 12 nets, then 1,
then 0, each round a diode and a route of about 2.5 minutes. Fillers are
placed before detailed routing and lifted around each diode round.

Extraction
----------

The first figures of the routed partition (insertion delay 1.31 ns, setup
+0.38 ns) had no wire in them: ``extract_parasitics`` fills the database, and
the timer reads nothing until the SPEF is written and read back. The report
of the annotation showed every net at 0 wire capacitance; a net of 869 um
half-perimeter read 0.32 pF once read back. ``flow/lib/extract.tcl`` now
reads the SPEF back and fails on a loaded driver without parasitics. One net
shared its name with an instance (the tree builder's
``clknet_5_21__leaf_clk_link_far``) and read back as that instance's pins; it
is renamed before extraction.

On extracted wires, before any ECO (slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Setup WNS, both corners
     - -0.767 ns
     - 0
   * - Hold WNS, both corners
     - -0.124 ns
     - 0
   * - Insertion delay clk_core / clk_link
     - 2.956 / 2.793 ns
     - 2.7 +-0.15
   * - Skew, both trees
     - 0.601 ns
     - 0.6
   * - Banks early
     - 0.974 to 0.976 ns
     - 0.8 to 1.0
   * - Port registers from the mean
     - 0.336 ns
     - 0.15
   * - Hold buffers
     - 0.85%
     - 8%

The worst setup path ended in a two-pin net of 0.25 pF driven by an
``a21oi_1`` (slew 3.2 ns): the route round the banks is far longer than the
placement estimate.

ECO rounds
----------

The ECO trims the root chains (buffers out from the pin's end, or in at 0.1 ns
each), repairs slew, setup and hold on the extracted wires, mends the hold
misses that repair leaves with delay cells (the reset synchronizer's first
stage, whose input delay counts from the mean arrival, stayed at -0.114 ns
after ``repair_timing``), and routes again.

- Routing only the touched nets again stopped on wires that the router could
  not read back (DRT-1010), and repair under incremental global routing
  stopped on a net that it could not rebuild (RSZ-0074). Every signal net is
  now routed again from a fresh global route; clock nets keep their wires
  unless the trim or a resized cell touched them.
- ``insert_buffer`` on a net with read-back parasitics stopped the timer, and
  path ends went stale once it ran again: the hold mending lists the endpoint
  pins first and edits the database alone.
- Rounds with all nets routed again moved setup from -0.767 to -0.983 ns and
  then to -0.417 ns (hold +0.020, then -0.068 ns); with clock wires routed
  again too, the register insertion delay moved by up to 0.45 ns between
  rounds. Keeping the clock wires stopped the router (DRT-0206). The flow now
  runs two rounds at most with every signal net routed again; its last run
  stopped on a Tcl error in ``flow/eco.tcl`` (STA-0341, an unbalanced
  bracket), corrected but not rerun.

No final database or GDS exists yet: the committed ECO stage has not run to
its end. The pictures show the detailed-routed partition before the ECO
(``5_route.odb``; cells, Metal5 and TopMetal1) and the top's placement with
the channels blocked.

.. image:: images/toa_partition_route_r11.png
   :width: 300

.. image:: images/toa_top_place_r11.png
   :width: 400
