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

The release run (R20) gives these figures from the clock report of each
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
     - 2.646 (2.407 to 2.910)
     - 5.221 (4.975 to 5.563)
     - 5.201; copies 5.191, 5.224, 5.165, 5.182
     - 2.7 and 5.1 +-0.15
   * - ``clk_link`` insertion delay, mean (range)
     - 2.693 (2.650 to 2.866)
     - 5.212 (4.925 to 5.371)
     - 5.242; copies 5.275 and 5.294 (miss), 5.228, 5.203
     - 2.7 and 5.1 +-0.15
   * - Skew of ``clk_core``
     - 0.503
     - 0.588
     - 0.636 across the block, 0.503 in each copy
     - 0.6 and 0.8
   * - Skew across both trees
     - 0.503
     - 0.638
     - 0.638
     - 0.6 and 0.8
   * - Banks early (``bank_early``)
     - 0.937 at all four pins
     - pool banks 0.916 and 0.912
     - partition banks 0.912 to 0.972, copies within 0.059; pool banks
       0.896 and 0.892
     - 0.8 to 1.0, copies within 0.15
   * - Port registers from the mean, worst
     - 0.116
     - 0.150
     -
     - 0.15
   * - Partition clock pins, spread
     -
     - 0.092 (2.542 to 2.634)
     -
     - 0.15
   * - Hold-buffer area
     - 1.04% (297 cells, 4,850 um2)
     - 2.87% (1,643 cells, 26,830 um2)
     -
     - 8%

Flat timing of R20 gives setup +0.073 ns and hold +0.032 ns at slow and
+0.006 ns at fast in ``func``. In ``shift`` the two trees carry ``clk_scan``,
and flat timing gives setup +11.586 ns and hold +0.037 ns at slow and
+0.007 ns at fast.

Fast corner
-----------

The figures below, named R20, fast session, come from flat timing's session
at the fast corner on R20's exported netlists and parasitics. R23's
``make signoff`` ran the same session on the same layout and printed the same
figures. The specification sets no insertion delay or skew at fast, so they
are given for information. Across both trees the block's skew is 0.400 ns.

.. list-table::
   :header-rows: 1

   * - Insertion delay from the block's port, mean (range)
     - ``clk_core`` (ns)
     - ``clk_link`` (ns)
   * - block
     - 2.059 (1.937 to 2.317)
     - 2.070 (1.916 to 2.210)
   * - copy 0
     - 2.034 (1.945 to 2.155)
     - 2.091 (2.072 to 2.205)
   * - copy 1
     - 2.048 (1.959 to 2.169)
     - 2.096 (2.078 to 2.210)
   * - copy 2
     - 2.026 (1.937 to 2.147)
     - 2.072 (2.053 to 2.186)
   * - copy 3
     - 2.033 (1.944 to 2.153)
     - 2.061 (2.043 to 2.175)
   * - top's own registers
     - 2.105 (2.023 to 2.317)
     - 2.032 (1.916 to 2.137)
   * - skew across the block
     - 0.379
     - 0.294

``clk_link`` in copies 0 and 1
------------------------------

Flat timing puts ``clk_link`` of copies 0 and 1 at 5.275 and 5.294 ns from
the block's port, above the 5.25 ns limit. The top aims both clocks'
partition pins at one time, taken from the mean of the partition's two trees
without the late derate, while flat timing reads late arrival. ``clk_link``'s
tree is 47 ps longer than ``clk_core``'s, so it lands late, and most in the
two copies whose pins the top reaches last (2.615 and 2.634 ns).

Two trials of the top's trim on R20's partition were not released. R21
aimed each clock at its own tree and passed every insertion figure
(``clk_link`` copies 4.999 to 5.055 ns). ``clk_link`` then reached the
partition pins ahead of ``clk_core`` (2.340 to 2.395 ns against 2.399 to
2.486 ns; means 2.365 and 2.444 ns in the top's ECO log, 79 ps apart). The
partition times its paths from ``clk_link`` to ``clk_core`` registers with
both ports at one arrival, and flat hold fell to -0.028 ns at slow and
-0.013 ns at fast. A path report of R21's flat timing at slow gives the worst
path from ``g_link[1].u_link_input.data[31]_reg`` to
``u_hit_decoder.hit_data[63]_reg`` in ``u_partition_1``. R21 also put the banks of
copies 2 and 3 at 1.001 and 1.025 ns early. R22 aimed both pins at one time and
lowered the top's registers (``clk_core`` mean 5.039 ns). It passed flat
timing but for ``u_pool_odd`` at 0.799 ns, and the top's clock report found
its port registers 0.325 ns from the mean. The release keeps R20's trim.
Every figure holds at once only in a window of about 40 to 55 ps for the pins'
time (the ``clk_link`` copies at most 5.25 ns, every bank 0.8 to 1.0 ns early
against the block's mean), and the top's chain buffers come in steps of 0.1
to 0.4 ns. The window is an estimate from a linear model of these figures,
not a figure that the runs print.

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

The slow figures come from flat timing of R20, against the block's
``clk_core`` mean of 5.201 ns, and a pin's latency from the block's port is
that mean less its offset. The fast figures come from R20, fast session,
against the block's fast mean of 2.059 ns. The specification states the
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
     - 0.946
     - 4.255
     - 0.452
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/A_CLK``
     - 1
     - 0.9
     - 0.913
     - 4.288
     - 0.438
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/A_CLK``
     - 2
     - 0.9
     - 0.972
     - 4.229
     - 0.460
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/A_CLK``
     - 3
     - 0.9
     - 0.955
     - 4.246
     - 0.454
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/B_CLK``
     - 0
     - 0.9
     - 0.945
     - 4.256
     - 0.452
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/B_CLK``
     - 1
     - 0.9
     - 0.912
     - 4.289
     - 0.438
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/B_CLK``
     - 2
     - 0.9
     - 0.971
     - 4.230
     - 0.460
     - yes
     - 0.059 / 0.022
   * - ``u_bank_even/B_CLK``
     - 3
     - 0.9
     - 0.955
     - 4.246
     - 0.454
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/A_CLK``
     - 0
     - 0.9
     - 0.946
     - 4.255
     - 0.452
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/A_CLK``
     - 1
     - 0.9
     - 0.913
     - 4.288
     - 0.438
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/A_CLK``
     - 2
     - 0.9
     - 0.972
     - 4.229
     - 0.460
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/A_CLK``
     - 3
     - 0.9
     - 0.955
     - 4.246
     - 0.454
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/B_CLK``
     - 0
     - 0.9
     - 0.946
     - 4.255
     - 0.452
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/B_CLK``
     - 1
     - 0.9
     - 0.912
     - 4.289
     - 0.438
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/B_CLK``
     - 2
     - 0.9
     - 0.972
     - 4.229
     - 0.460
     - yes
     - 0.059 / 0.022
   * - ``u_bank_odd/B_CLK``
     - 3
     - 0.9
     - 0.955
     - 4.246
     - 0.454
     - yes
     - 0.059 / 0.022
   * - ``u_pool_even/A_CLK``
     - top
     - 0.9
     - 0.896
     - 4.305
     - 0.309
     - yes
     - one instance
   * - ``u_pool_odd/A_CLK``
     - top
     - 0.9
     - 0.892
     - 4.309
     - 0.306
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
     - 297
     - 4,849.9
     - 468,215.0
     - 1.04%
     - 8%
     - R20
   * - ``toa_top``, its own cells
     - 1,643
     - 26,829.5
     - 936,286.6
     - 2.87%
     - 8%
     - R20
   * - block, four partitions and the top
     - 2,831
     - 46,229.1
     - 2,809,146.6
     - 1.65%
     - 
     - R20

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
     - 0.084% (1.00 mV)
     - 1.5%
     - ``clkbuf_4_15_0_clk_core_main12186_regs`` (436.3, 900.1 um)
     - R20
   * - ``toa_partition``
     - VSS
     - 0.099% (1.19 mV)
     - 1.5%
     - ``clkbuf_4_15_0_clk_core_main12186_regs`` (436.3, 903.1 um)
     - R20
   * - ``toa_top``
     - VDD
     - 1.32% (15.9 mV)
     - 1.5%
     - 
     - R20
   * - ``toa_top``
     - VSS
     - 1.17% (14.1 mV)
     - 1.5%
     - 
     - R20
   * - block, both levels
     - VDD
     - 1.40%
     - 3%
     - sum of the levels
     - R20
   * - block, both levels
     - VSS
     - 1.27%
     - 3%
     - sum of the levels
     - R20

These figures are estimates. They take the workload's power at the typical
corner (20.9 mW in a partition), and the top reads the partitions as
abstracts carrying their own run's power. Each level is fed at the feed
points named in *Dandelion-TOA specification*, section Power grid: the
top at the chip's ring on the block's east and west edges (52 points a
rail), the partition where the top's TopMetal2 crosses its TopMetal1.
