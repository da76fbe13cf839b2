=============================
Dandelion-TOA clock schedule
=============================

Each partition builds its own trees for ``clk_core`` and ``clk_link`` from
the clock pins on its north edge, with a delay chain at each root that brings
its registers to 2.7 ns at the slow corner (1.08 V, 125 C). The top drives
both clocks from the block's clock pins through one multiplexer per tree and
an H-tree that reaches the four partitions' clock pins at 2.4 ns and the
top's own registers at 5.1 ns. Every register of the block therefore sees
the clock 5.1 ns after the block's port, whichever copy of the partition it
sits in. In ``shift`` the two multiplexers put ``clk_scan`` on both trees.

The clock pins of the ten SRAM macros are the only scheduled offset. They
are taken early from the root delay chains, which every copy of the
hardened partition carries alike.

The targets below are the specification's clock plan. The locked limits
hold the periods and the uncertainty (250 ps setup, 50 ps hold) of every
clock but no clock-tree figure, so the project's own clock report of each
level and its flat timing judge these figures. Every achieved figure names
its run. Replace a row when a later run changes its figure.

How the figures are taken
=========================

.. list-table::
   :header-rows: 1

   * - Source
     - What it reads
     - Arrival taken
   * - clock report of a level
     - that level's final database, wires extracted again with the kit's
       rules, slow corner, ``func``
     - late arrival, macros and hardened blocks left out of the registers
   * - flat timing
     - both final netlists with the levels' sign-off parasitics merged,
       slow corner, ``func`` and ``shift``
     - late arrival, macros left out of the registers and judged by their
       offset alone
   * - flat timing, fast session
     - the same netlists and parasitics at the fast corner (1.32 V, -40 C)
       alone, ``func``
     - as in flat timing

The fast figures need a session of their own, because with both corners
loaded a pin's arrival reads the slow one.

Every offset is given as how much earlier a macro's clock pin sees the clock
than the mean of the registers of its clock. In flat timing that mean is the
block's, so a partition bank's latency from the block's port is the mean less
its offset.

Insertion delay and skew
========================

Planned
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Insertion delay
     - Skew among registers without offset
     - Measured at
   * - ``clk_core``, ``clk_link``
     - ``toa_partition``
     - 2.7 ns from the partition's clock pin
     - 0.6 ns
     - slow corner
   * - ``clk_core``, ``clk_link``
     - ``toa_top``
     - 5.1 ns from the block's clock port, every register without offset,
       flat
     - 0.8 ns across the block
     - slow corner
   * - ``clk_core``, ``clk_link``
     - ``toa_top``
     - 2.4 ns at each partition's clock pin
     - 
     - slow corner
   * - ``clk_scan``
     - both
     - no target
     - no target
     - 

Achieved in the release run
---------------------------

The release run (R26) gives these figures from the clock report of each
level and from flat timing, on extracted wires at the slow corner. Flat
timing reads both final netlists with each level's sign-off parasitics
joined at the partition pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``toa_partition``
     - ``toa_top``
     - Flat, from the block's port
     - Target
   * - ``clk_core`` insertion delay, mean (range)
     - 2.691 (2.451 to 2.981)
     - 5.119 (4.913 to 5.445)
     - 5.183; copies 5.221, 5.235, 5.192, 5.213; the top's own registers
       5.119
     - 2.7 and 5.1 +-0.15
   * - ``clk_link`` insertion delay, mean (range)
     - 2.683 (2.606 to 2.943)
     - 5.184 (5.108 to 5.388)
     - 5.193; copies 5.215, 5.235, 5.165, 5.166; the top's own registers
       5.184
     - 2.7 and 5.1 +-0.15
   * - Skew of ``clk_core``
     - 0.531
     - 0.532
     - 0.613 across the block, 0.531 in each copy
     - 0.6 and 0.8
   * - Skew of ``clk_link``
     - 0.337
     - 0.280
     - 0.407 across the block, 0.337 in each copy
     - 0.6 and 0.8
   * - Skew across both trees
     - 0.531
     - 0.532
     - 0.613
     - 0.6 and 0.8
   * - Banks early (``bank_early``)
     - 0.842 to 0.843
     - pool banks 0.865 and 0.846
     - partition banks 0.790 to 0.834, copies within 0.043 (miss: copy 1);
       pool banks 0.927 and 0.908
     - 0.8 to 1.0, copies within 0.15
   * - Port registers from the mean, worst
     - 0.094
     - 0.238 (miss)
     -
     - 0.15
   * - Partition clock pins, spread
     -
     - 0.071 (2.521 to 2.592)
     -
     - 0.15
   * - Hold-buffer area
     - 1.66% (481 cells, 7,854.5 um2)
     - 1.98% (1,122 cells, 18,321.8 um2)
     -
     - 8%

Flat timing of R26 gives setup +0.102 ns and hold +0.054 ns at slow and
+0.036 ns at fast in ``func``. In ``shift`` the two trees carry ``clk_scan``,
and flat timing gives setup +10.482 ns and hold +0.054 ns at slow and
+0.036 ns at fast.

Fast corner
-----------

The figures below, named R26, fast session, come from flat timing's session
at the fast corner on R26's exported netlists and parasitics. The
specification sets no insertion delay or skew at fast, so they are given for
information. Across both trees the block's skew is 0.291 ns.

.. list-table::
   :header-rows: 1

   * - Insertion delay from the block's port, mean (range)
     - ``clk_core`` (ns)
     - ``clk_link`` (ns)
   * - block
     - 2.068 (1.971 to 2.234)
     - 2.069 (1.975 to 2.263)
   * - copy 0
     - 2.060 (1.971 to 2.227)
     - 2.091 (2.060 to 2.252)
   * - copy 1
     - 2.067 (1.978 to 2.234)
     - 2.102 (2.071 to 2.263)
   * - copy 2
     - 2.065 (1.976 to 2.231)
     - 2.070 (2.040 to 2.231)
   * - copy 3
     - 2.067 (1.978 to 2.233)
     - 2.073 (2.043 to 2.234)
   * - top's own registers
     - 2.075 (1.991 to 2.189)
     - 2.014 (1.975 to 2.185)

The partitions' two clocks
--------------------------

Each partition times its paths between ``clk_link`` and ``clk_core``
registers with both ports at one arrival, and its link-to-core pairs (each
link's input register to the hit decoder's ``hit_data``) run straight from Q
to D. The top drives the two ports from trees of its own that share no
buffer below the block's clock ports, so flat timing derates each tree
apart over the 2.4 ns to the pins, and adds whatever the top leaves between
the two pins. In R24 the top clocked ``clk_core`` 75 to 91 ps after
``clk_link`` at copies 2 and 3, and with the derate the pins stood 0.334 ns
apart on the worst pair: flat hold missed by 54 ps at slow.

Since R25 the partition holds the paths between its two clocks with 0.35 ns
of uncertainty, 0.3 ns above every other path. The top's ECO sizes the
H-trees' buffers below their centres until the eight partition clock pins
meet: 0.032 ns apart in R25's top clock report, against 0.100 ns in R24.
Flat hold then passes in both modes and at both corners, and the same
alignment brings the banks of every copy within 0.032 ns of each other.

The top's ECO aims the partition pins at the block's insertion delay less
the partition's own. The partition's latency report takes each register's
latency midway between its early and late arrival, as the port budgets do,
while every clock figure here takes the late arrival, 5% later. R26 aimed
the pins at 2.541 ns on the midway figure, so the partitions' registers sit
0.1 ns after the top's own, and copy 1's banks come 0.790 ns before the
block's mean, 0.842 ns before the copy's own registers. R27 and R29 aimed
the pins at the late figure, 2.413 ns, and put the banks of every copy
0.812 to 0.862 ns early; R29 failed the top's sign-off for another reason,
so this release keeps R26's pins. The chains are set in the first ECO round
by whole buffers (0.1 to 0.4 ns each) and in the second by sizing, on
extracted wires. What sizing leaves is still an estimate, because resized
buffers' nets are routed again, and the port registers timed against it
land up to 0.238 ns late (R26).

Offset schedule
===============

.. list-table::
   :header-rows: 1

   * - Entry
     - Endpoints
     - Scheduled early (slow)
     - Allowed
     - Reason
   * - ``bank_early``
     - ``A_CLK`` and ``B_CLK`` of ``u_bank_even`` and ``u_bank_odd`` in each
       partition, taken from the partition's root delay chains
     - 0.9 ns
     - 0.8 to 1.0 ns, within 150 ps alike in every copy
     - The two-port macro's input hold at the slow corner (1.03 ns on data
       and bit mask, 0.85 ns on address) would take hold buffers on every
       bank input. The early clock also gives the derated read access its
       margin back, and the write registers beside the banks pay the same
       time from their setup margin.
   * - ``bank_early``
     - ``A_CLK`` of ``u_pool_even`` and ``u_pool_odd``, taken from the top's
       pool-bank delay chain
     - 0.9 ns
     - 0.8 to 1.0 ns
     - The same hold and access figures of the single-port macro.

No other clock pin is scheduled, and no port register takes an offset.

Achieved in each copy
---------------------

The slow figures come from flat timing of R26, against the block's
``clk_core`` mean of 5.183 ns, and a pin's latency from the block's port is
that mean less its offset. The fast figures come from R26, fast session,
against the block's fast mean of 2.068 ns. The specification states the
offset at the slow corner. At the fast corner every delay is shorter, so the
fast figures are given as measured, and the fast session judges only the
spread over the copies and the upper limit of 1.0 ns. Every pin meets the
slow window but those of copy 1 (0.790 and 0.791 ns), and every figure of
the fast session passes.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Copy
     - Scheduled early (ns)
     - Early, slow (ns)
     - Latency from the block's port, slow (ns)
     - Early, fast (ns)
     - Within 0.8 to 1.0 ns, slow
     - Spread over the copies, slow / fast (ns), limit 0.15
   * - ``u_bank_even/A_CLK``
     - 0
     - 0.9
     - 0.804
     - 4.379
     - 0.392
     - yes
     - 0.043 / 0.007
   * - ``u_bank_even/A_CLK``
     - 1
     - 0.9
     - 0.790
     - 4.393
     - 0.385
     - no
     - 0.043 / 0.007
   * - ``u_bank_even/A_CLK``
     - 2
     - 0.9
     - 0.833
     - 4.350
     - 0.388
     - yes
     - 0.043 / 0.007
   * - ``u_bank_even/A_CLK``
     - 3
     - 0.9
     - 0.812
     - 4.371
     - 0.386
     - yes
     - 0.043 / 0.007
   * - ``u_bank_even/B_CLK``
     - 0
     - 0.9
     - 0.804
     - 4.379
     - 0.392
     - yes
     - 0.043 / 0.007
   * - ``u_bank_even/B_CLK``
     - 1
     - 0.9
     - 0.790
     - 4.393
     - 0.385
     - no
     - 0.043 / 0.007
   * - ``u_bank_even/B_CLK``
     - 2
     - 0.9
     - 0.833
     - 4.350
     - 0.388
     - yes
     - 0.043 / 0.007
   * - ``u_bank_even/B_CLK``
     - 3
     - 0.9
     - 0.812
     - 4.371
     - 0.386
     - yes
     - 0.043 / 0.007
   * - ``u_bank_odd/A_CLK``
     - 0
     - 0.9
     - 0.805
     - 4.378
     - 0.393
     - yes
     - 0.043 / 0.007
   * - ``u_bank_odd/A_CLK``
     - 1
     - 0.9
     - 0.791
     - 4.392
     - 0.386
     - no
     - 0.043 / 0.007
   * - ``u_bank_odd/A_CLK``
     - 2
     - 0.9
     - 0.834
     - 4.349
     - 0.389
     - yes
     - 0.043 / 0.007
   * - ``u_bank_odd/A_CLK``
     - 3
     - 0.9
     - 0.813
     - 4.370
     - 0.387
     - yes
     - 0.043 / 0.007
   * - ``u_bank_odd/B_CLK``
     - 0
     - 0.9
     - 0.805
     - 4.378
     - 0.393
     - yes
     - 0.043 / 0.007
   * - ``u_bank_odd/B_CLK``
     - 1
     - 0.9
     - 0.791
     - 4.392
     - 0.386
     - no
     - 0.043 / 0.007
   * - ``u_bank_odd/B_CLK``
     - 2
     - 0.9
     - 0.834
     - 4.349
     - 0.389
     - yes
     - 0.043 / 0.007
   * - ``u_bank_odd/B_CLK``
     - 3
     - 0.9
     - 0.813
     - 4.370
     - 0.387
     - yes
     - 0.043 / 0.007
   * - ``u_pool_even/A_CLK``
     - top
     - 0.9
     - 0.927
     - 4.256
     - 0.322
     - yes
     - one instance
   * - ``u_pool_odd/A_CLK``
     - top
     - 0.9
     - 0.908
     - 4.275
     - 0.308
     - yes
     - one instance

Port registers
--------------

Port registers take no offset, so the plan holds them within the schedule's
150 ps of their clock's mean. The clock report of each level judges them at
the slow corner (543 registers in the partition, 212 at the top), and the
worst of each level is in the release run's table. Flat timing does not
judge them.

Hold buffers
============

Hold buffers are the cells that hold repair adds, at the clock tree, in the
shift-mode repair and in the ECO rounds. The limit is 8% of the standard-cell
area at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Area (um2)
     - Standard-cell area (um2)
     - Share
     - Limit
     - Run
   * - ``toa_partition``
     - 481
     - 7,854.5
     - 471,793.0
     - 1.66%
     - 8%
     - R26
   * - ``toa_top``, its own cells
     - 1,122
     - 18,321.8
     - 924,957.5
     - 1.98%
     - 8%
     - R26
   * - block, four partitions and the top
     - 3,046
     - 49,739.8
     - 2,812,129.5
     - 1.77%
     - 
     - R26

Static IR drop
==============

The drops of the two levels add, so the specification's 3% per rail is
shared as 1.5% at each level. The partition's drop counts from its TopMetal1
straps, where the top's TopMetal2 feeds them, and the top's from its own
TopMetal2 straps. The sum below adds each level's worst point, although the
two lie in different places, so it bounds the drop at any one cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop
     - Share of the limit
     - Where
     - Run
   * - ``toa_partition``
     - VDD
     - 0.080% (0.97 mV)
     - 1.5%
     - ``clkbuf_6_56__f_clk_core_main12186_regs`` (564.0, 900.1 um)
     - R26
   * - ``toa_partition``
     - VSS
     - 0.093% (1.11 mV)
     - 1.5%
     - ``clkbuf_4_15_0_clk_core_main12186_regs`` (436.3, 903.1 um)
     - R26
   * - ``toa_top``
     - VDD
     - 1.359% (16.3 mV)
     - 1.5%
     - ``clock_clk_core_shared_223355`` (1,986.8, 1,852.5 um)
     - R26
   * - ``toa_top``
     - VSS
     - 1.162% (13.9 mV)
     - 1.5%
     - ``output13983`` (2,066.8, 1,855.6 um)
     - R26
   * - block, both levels
     - VDD
     - 1.439%
     - 3%
     - sum of the levels
     - R26
   * - block, both levels
     - VSS
     - 1.255%
     - 3%
     - sum of the levels
     - R26

These figures are estimates. They take the workload's power at the typical
corner (20.99 mW in a partition, R26), and the top reads the partitions as
abstracts carrying their own run's power. Each level is fed at the feed
points named in *Dandelion-TOA specification*, section Power grid: the
top at the chip's ring on the block's east and west edges (52 points a
rail), the partition where the top's TopMetal2 crosses its TopMetal1.
