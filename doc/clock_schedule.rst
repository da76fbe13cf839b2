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

The release run (R30) gives these figures from the clock report of each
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
     - 5.049 (4.850 to 5.366)
     - 5.054; copies 5.038, 5.052, 5.087, 5.051; the top's own registers
       5.049
     - 2.7 and 5.1 +-0.15
   * - ``clk_link`` insertion delay, mean (range)
     - 2.683 (2.606 to 2.943)
     - 5.146 (5.020 to 5.381)
     - 5.085; copies 5.080, 5.045, 5.063, 5.084; the top's own registers
       5.146
     - 2.7 and 5.1 +-0.15
   * - Skew of ``clk_core``
     - 0.531
     - 0.516
     - 0.579 across the block, 0.531 in each copy
     - 0.6 and 0.8
   * - Skew of ``clk_link``
     - 0.337
     - 0.362
     - 0.413 across the block, 0.337 in each copy
     - 0.6 and 0.8
   * - Skew across both trees
     - 0.531
     - 0.532
     - 0.583
     - 0.6 and 0.8
   * - Banks early (``bank_early``)
     - 0.842 to 0.843
     - pool banks 0.860 and 0.841
     - partition banks 0.810 to 0.860, copies within 0.048; pool banks
       0.863 and 0.845
     - 0.8 to 1.0, copies within 0.15
   * - Port registers from the mean, worst
     - 0.094
     - 0.331 (miss)
     -
     - 0.15
   * - Partition clock pins, spread
     -
     - 0.070 (2.371 to 2.441)
     -
     - 0.15
   * - Hold-buffer area
     - 1.66% (481 cells, 7,854.5 um2)
     - 2.01% (1,139 cells, 18,599.4 um2)
     -
     - 8%

Flat timing of R30 gives setup +0.103 ns and hold +0.054 ns at slow and
+0.028 ns at fast in ``func``. In ``shift`` the two trees carry ``clk_scan``,
and flat timing gives setup +10.463 ns and hold +0.054 ns at slow and
+0.023 ns at fast.

Fast corner
-----------

The figures below, named R30, fast session, come from flat timing's session
at the fast corner on R30's exported netlists and parasitics. The
specification sets no insertion delay or skew at fast, so they are given for
information. Across both trees the block's skew is 0.301 ns.

.. list-table::
   :header-rows: 1

   * - Insertion delay from the block's port, mean (range)
     - ``clk_core`` (ns)
     - ``clk_link`` (ns)
   * - block
     - 2.028 (1.908 to 2.194)
     - 2.021 (1.963 to 2.209)
   * - copy 0
     - 1.996 (1.908 to 2.163)
     - 2.027 (1.996 to 2.188)
   * - copy 1
     - 2.003 (1.914 to 2.170)
     - 2.023 (1.993 to 2.184)
   * - copy 2
     - 2.027 (1.938 to 2.194)
     - 2.019 (1.988 to 2.180)
   * - copy 3
     - 2.017 (1.928 to 2.184)
     - 2.028 (1.998 to 2.189)
   * - top's own registers
     - 2.061 (1.980 to 2.172)
     - 2.008 (1.963 to 2.209)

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
while every clock figure here takes the late arrival, 5% later. So the
ECO aims the pins at the block's insertion delay less the partition's
midway latency times 1.05, 2.413 ns (R30). R26 aimed them at 2.541 ns on
the midway figure; the partitions' registers then sat 0.1 ns after the
top's own, and copy 1's banks came 0.790 ns before the block's mean. In
R30 the copies' ``clk_core`` registers sit at 5.038 to 5.087 ns and the
top's at 5.049 ns, and every copy's banks are 0.810 to 0.860 ns early.

The chains are set in the first ECO round by whole buffers (0.1 to 0.4 ns
each) and in the second by sizing, on extracted wires. What sizing leaves
is still an estimate, because resized buffers' nets are routed again: in
R30 the second round read the top's registers at 5.125 ns (``clk_core``)
and 5.097 ns (``clk_link``), and extracted they sit at 5.049 and 5.146 ns.
A third round times the port registers alone, on the extracted wires of
every clock net above them, by delay buffers and by sizing the buffers
above each register. It brings every port register that those can reach
within the plan, but the ``clk_link`` port registers stand 0.1 ns after the
mean of both trees' registers, and ``throttle_mask[66]`` hangs 1.6 mm from
its leaf buffer: the worst is 0.331 ns late (R30).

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

The slow figures come from flat timing of R30, against the block's
``clk_core`` mean of 5.054 ns, and a pin's latency from the block's port is
that mean less its offset. The fast figures come from R30, fast session,
against the block's fast mean of 2.028 ns. The specification states the
offset at the slow corner. At the fast corner every delay is shorter, so the
fast figures are given as measured, and the fast session judges only the
spread over the copies and the upper limit of 1.0 ns. Every pin meets the
slow window, and every figure of the fast session passes.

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
     - 0.859
     - 4.195
     - 0.416
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/A_CLK``
     - 1
     - 0.9
     - 0.845
     - 4.209
     - 0.409
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/A_CLK``
     - 2
     - 0.9
     - 0.810
     - 4.244
     - 0.385
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/A_CLK``
     - 3
     - 0.9
     - 0.845
     - 4.209
     - 0.395
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/B_CLK``
     - 0
     - 0.9
     - 0.859
     - 4.195
     - 0.416
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/B_CLK``
     - 1
     - 0.9
     - 0.845
     - 4.209
     - 0.409
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/B_CLK``
     - 2
     - 0.9
     - 0.810
     - 4.244
     - 0.385
     - yes
     - 0.048 / 0.031
   * - ``u_bank_even/B_CLK``
     - 3
     - 0.9
     - 0.845
     - 4.209
     - 0.395
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/A_CLK``
     - 0
     - 0.9
     - 0.860
     - 4.194
     - 0.417
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/A_CLK``
     - 1
     - 0.9
     - 0.846
     - 4.208
     - 0.410
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/A_CLK``
     - 2
     - 0.9
     - 0.811
     - 4.243
     - 0.386
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/A_CLK``
     - 3
     - 0.9
     - 0.846
     - 4.208
     - 0.396
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/B_CLK``
     - 0
     - 0.9
     - 0.860
     - 4.194
     - 0.417
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/B_CLK``
     - 1
     - 0.9
     - 0.846
     - 4.208
     - 0.410
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/B_CLK``
     - 2
     - 0.9
     - 0.811
     - 4.243
     - 0.386
     - yes
     - 0.048 / 0.031
   * - ``u_bank_odd/B_CLK``
     - 3
     - 0.9
     - 0.846
     - 4.208
     - 0.396
     - yes
     - 0.048 / 0.031
   * - ``u_pool_even/A_CLK``
     - top
     - 0.9
     - 0.863
     - 4.191
     - 0.291
     - yes
     - one instance
   * - ``u_pool_odd/A_CLK``
     - top
     - 0.9
     - 0.845
     - 4.209
     - 0.276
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
     - R30
   * - ``toa_top``, its own cells
     - 1,139
     - 18,599.4
     - 924,952.1
     - 2.01%
     - 8%
     - R30
   * - block, four partitions and the top
     - 3,063
     - 50,017.4
     - 2,812,124.1
     - 1.78%
     - 
     - R30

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
     - R30
   * - ``toa_partition``
     - VSS
     - 0.093% (1.11 mV)
     - 1.5%
     - ``clkbuf_4_15_0_clk_core_main12186_regs`` (436.3, 903.1 um)
     - R30
   * - ``toa_top``
     - VDD
     - 1.350% (16.2 mV)
     - 1.5%
     - ``clock_clk_core_late_523362`` (1,970.9, 1,851.7 um)
     - R30
   * - ``toa_top``
     - VSS
     - 1.163% (14.0 mV)
     - 1.5%
     - ``clkbuf_4_4__f_u_uplink_framer.output_clock`` (2,060.6, 1,856.3 um)
     - R30
   * - block, both levels
     - VDD
     - 1.430%
     - 3%
     - sum of the levels
     - R30
   * - block, both levels
     - VSS
     - 1.256%
     - 3%
     - sum of the levels
     - R30

These figures are estimates. They take the workload's power at the typical
corner (20.99 mW in a partition, R30), and the top reads the partitions as
abstracts carrying their own run's power. Each level is fed at the feed
points named in *Dandelion-TOA specification*, section Power grid: the
top at the chip's ring on the block's east and west edges (52 points a
rail), the partition where the top's TopMetal2 crosses its TopMetal1.
