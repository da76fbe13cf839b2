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
   * - flow latency report of a level
     - the flow's own extraction at the end of the level's flow, slow and
       fast corners
     - midway between early and late arrival, as the port budgets take it
   * - flat timing
     - both final netlists with the levels' sign-off parasitics merged,
       slow corner, ``func``
     - late arrival, every clock pin including the macros'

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

``clk_link`` reaches copies 0 and 1 late because the top's ECO trims the
partitions' shared clock chain to the block's insertion delay less the mean
of the partition's two trees, and ``clk_link``'s tree is 47 ps longer than
``clk_core``'s. Flat timing measured the offsets at the slow corner alone;
the fast corner's offsets per copy were not measured. The tables below keep
the R14 figures and the planned values with their reasons.

Achieved in R14
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Figure
     - Corner
     - Achieved (ns)
     - Target (ns)
     - Source
     - Run
   * - ``clk_core``
     - ``toa_partition``
     - insertion delay, mean (range)
     - slow
     - 2.721 (2.522 to 2.963)
     - 2.7
     - clock report
     - R14
   * - ``clk_core``
     - ``toa_partition``
     - skew
     - slow
     - 0.440
     - 0.6
     - clock report
     - R14
   * - ``clk_link``
     - ``toa_partition``
     - insertion delay, mean (range)
     - slow
     - 2.755 (2.721 to 2.906)
     - 2.7
     - clock report
     - R14
   * - ``clk_link``
     - ``toa_partition``
     - skew
     - slow
     - 0.184
     - 0.6
     - clock report
     - R14
   * - both
     - ``toa_partition``
     - skew across both trees
     - slow
     - 0.440
     - 0.6
     - clock report
     - R14
   * - ``clk_core``
     - ``toa_partition``
     - insertion delay, mean (range)
     - fast
     - 1.011 (0.920 to 1.144)
     - 
     - flow latency report
     - R14
   * - ``clk_link``
     - ``toa_partition``
     - insertion delay, mean (range)
     - fast
     - 1.027 (1.015 to 1.092)
     - 
     - flow latency report
     - R14
   * - ``clk_core``
     - ``toa_top``
     - insertion delay of the top's own registers, mean (range)
     - slow
     - 5.379 (5.195 to 5.776), misses
     - 5.1 +-0.15
     - clock report
     - R14
   * - ``clk_core``
     - ``toa_top``
     - skew of the top's own registers
     - slow
     - 0.581
     - 0.8
     - clock report
     - R14
   * - ``clk_link``
     - ``toa_top``
     - insertion delay of the top's own registers, mean (range)
     - slow
     - 5.151 (4.986 to 5.472)
     - 5.1 +-0.15
     - clock report
     - R14
   * - ``clk_link``
     - ``toa_top``
     - skew of the top's own registers
     - slow
     - 0.486
     - 0.8
     - clock report
     - R14
   * - both
     - ``toa_top``
     - skew across both trees, the top's own registers
     - slow
     - 0.790
     - 0.8
     - clock report
     - R14
   * - ``clk_core``
     - ``toa_top``
     - arrival at the partitions' clock pins
     - slow
     - 2.562 to 2.619
     - 2.4
     - clock report
     - R14
   * - ``clk_link``
     - ``toa_top``
     - arrival at the partitions' clock pins
     - slow
     - 2.547 to 2.624
     - 2.4
     - clock report
     - R14
   * - both
     - ``toa_top``
     - spread of the eight partition clock pins
     - slow
     - 0.077
     - 0.15
     - clock report
     - R14
   * - ``clk_core``
     - ``toa_top``
     - insertion delay of the top's own registers, mean
     - fast
     - 2.046
     - 
     - flow latency report
     - R14
   * - ``clk_core``
     - block, flat
     - insertion delay, mean (range)
     - slow
     - 5.300 (4.455 to 5.763), misses
     - 5.1 +-0.15
     - flat timing
     - R14
   * - ``clk_core``
     - block, flat
     - skew, macros' clock pins counted
     - slow
     - 1.307
     - 0.8 without offsets
     - flat timing
     - R14
   * - ``clk_core``
     - block, flat
     - insertion delay in copies 0 to 3, mean
     - slow
     - 5.269, 5.302, 5.245, 5.249
     - 5.1 +-0.15
     - flat timing
     - R14
   * - ``clk_core``
     - block, flat
     - skew in each copy, banks' clock pins counted
     - slow
     - 1.002
     - 0.6 without offsets
     - flat timing
     - R14
   * - ``clk_core``
     - block, flat
     - insertion delay of the top's own registers, mean
     - slow
     - 5.366
     - 5.1 +-0.15
     - flat timing
     - R14
   * - ``clk_link``
     - block, flat
     - insertion delay, mean (range)
     - slow
     - 5.252 (4.972 to 5.476), misses
     - 5.1 +-0.15
     - flat timing
     - R14
   * - ``clk_link``
     - block, flat
     - skew
     - slow
     - 0.503
     - 0.8
     - flat timing
     - R14
   * - ``clk_link``
     - block, flat
     - insertion delay in copies 0 to 3, mean
     - slow
     - 5.312, 5.325, 5.250, 5.248
     - 5.1 +-0.15
     - flat timing
     - R14
   * - ``clk_link``
     - block, flat
     - skew in each copy
     - slow
     - 0.184
     - 0.6
     - flat timing
     - R14
   * - ``clk_core``, ``clk_link``
     - block, flat
     - insertion delay and skew
     - fast
     - not measured in R14
     - 
     - 
     - R14
   * - both
     - block, flat
     - skew among registers without offset
     - slow
     - not measured in R14
     - 0.8
     - 
     - R14
   * - ``clk_scan``
     - both levels
     - insertion delay and skew
     - slow, fast
     - not measured in R14
     - 
     - 
     - R14

The flat skews of ``clk_core`` count the macros' early clock pins among the
registers (the lowest arrivals, 4.455 ns at ``u_pool_even`` and 4.509 to
4.543 ns at the banks), so they exceed the plan by about the offset itself
and do not judge the registers without offset. The top's ``clk_core``
registers arrive 0.28 ns later than planned, and the partitions' clock pins
0.15 to 0.22 ns later. Every copy sees the same tree within 0.077 ns at its
pins, and the copies' means lie within 0.057 ns.

In ``shift`` the trees carry ``clk_scan``. Shift timing in R14 gives setup
+7.101 ns and hold -0.077 ns at slow and -0.028 ns at fast in flat timing,
hold +0.084 ns and +0.025 ns in the partition's flow, and -0.003 ns and
-0.028 ns in the top's flow.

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

The slow figures come from flat timing, against the block's ``clk_core``
mean of 5.300 ns (R14). Flat timing judges the offsets at the slow corner
alone, so no copy's fast figure exists.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Copy
     - Scheduled early (ns)
     - Early, slow (ns)
     - Latency from the block's port, slow (ns)
     - Within 0.8 to 1.0 ns
     - Fast
     - Run
   * - ``u_bank_even/A_CLK``
     - 0
     - 0.9
     - 0.790
     - 4.510
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_even/A_CLK``
     - 1
     - 0.9
     - 0.757
     - 4.543
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_even/A_CLK``
     - 2
     - 0.9
     - 0.814
     - 4.486
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_even/A_CLK``
     - 3
     - 0.9
     - 0.810
     - 4.490
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_even/B_CLK``
     - 0
     - 0.9
     - 0.790
     - 4.510
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_even/B_CLK``
     - 1
     - 0.9
     - 0.757
     - 4.543
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_even/B_CLK``
     - 2
     - 0.9
     - 0.814
     - 4.486
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_even/B_CLK``
     - 3
     - 0.9
     - 0.810
     - 4.490
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_odd/A_CLK``
     - 0
     - 0.9
     - 0.791
     - 4.509
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_odd/A_CLK``
     - 1
     - 0.9
     - 0.757
     - 4.543
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_odd/A_CLK``
     - 2
     - 0.9
     - 0.815
     - 4.485
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_odd/A_CLK``
     - 3
     - 0.9
     - 0.811
     - 4.489
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_odd/B_CLK``
     - 0
     - 0.9
     - 0.791
     - 4.509
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_odd/B_CLK``
     - 1
     - 0.9
     - 0.757
     - 4.543
     - no, below 0.8 ns
     - not measured in R14
     - R14
   * - ``u_bank_odd/B_CLK``
     - 2
     - 0.9
     - 0.814
     - 4.486
     - yes
     - not measured in R14
     - R14
   * - ``u_bank_odd/B_CLK``
     - 3
     - 0.9
     - 0.810
     - 4.490
     - yes
     - not measured in R14
     - R14
   * - ``u_pool_even/A_CLK``
     - top
     - 0.9
     - 0.845
     - 4.455
     - yes
     - not measured in R14
     - R14
   * - ``u_pool_odd/A_CLK``
     - top
     - 0.9
     - 0.828
     - 4.472
     - yes
     - not measured in R14
     - R14

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Achieved (ns)
     - Target (ns)
     - Source
     - Run
   * - spread of each bank clock pin over the four copies
     - slow
     - 0.058
     - 0.15
     - flat timing
     - R14
   * - every partition bank pin, against the partition's own mean
     - slow
     - 0.761
     - 0.8 to 1.0
     - partition clock report
     - R14
   * - every partition bank pin, against the partition's own mean
     - slow
     - 0.723 to 0.724
     - 0.8 to 1.0
     - partition flow latency report
     - R14
   * - every partition bank pin, against the partition's own mean
     - fast
     - 0.317
     - 
     - partition flow latency report
     - R14
   * - ``u_pool_even``, ``u_pool_odd``, against the top's own mean
     - slow
     - 0.907, 0.890
     - 0.8 to 1.0
     - top clock report
     - R14
   * - ``u_pool_even``, ``u_pool_odd``, against the top's own mean
     - fast
     - 0.328, 0.315
     - 
     - top flow latency report
     - R14

Copies 0 and 1 fall below the 0.8 ns floor that the macros' hold needs,
although every copy lies within 150 ps of the scheduled 0.9 ns and within
0.058 ns of the others. Their partition clock pins see the clock 0.02 to
0.06 ns later than copies 2 and 3, and the partition's own offset is 0.761 ns
before any of that.

Port registers
--------------

Port registers take no offset, so the plan holds them within the schedule's
150 ps of their clock's mean.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Registers' mean (ns)
     - Port registers (ns)
     - Source
     - Run
   * - ``toa_partition``
     - slow
     - 2.721
     - up to 0.241 from the mean, 543 registers, misses
     - clock report
     - R14
   * - ``toa_partition``, ``clk_core``
     - slow
     - 2.591
     - 2.459 to 2.821 (mean 2.655), 336 registers
     - flow latency report
     - R14
   * - ``toa_partition``, ``clk_core``
     - fast
     - 1.010
     - 0.956 to 1.144 (mean 1.047), 336 registers
     - flow latency report
     - R14
   * - ``toa_top``
     - slow
     - 5.379
     - up to 0.389 from the mean, 212 registers, misses
     - clock report
     - R14
   * - ``toa_top``, ``clk_core``
     - slow
     - 5.100
     - 5.268 to 5.295 (mean 5.282), 66 registers
     - flow latency report
     - R14
   * - ``toa_top``, ``clk_core``
     - fast
     - 2.046
     - 2.083 to 2.098 (mean 2.091), 66 registers
     - flow latency report
     - R14
   * - block, flat
     - slow, fast
     - 
     - not measured in R14
     - 
     - R14

The two reports count port registers differently: the clock report follows
one timing path from every port, while the flow's report follows the port's
net to the first register. The flow's report of the top's ``clk_link`` port
registers counts the partitions' clock pins from their timing model, so it
is left out.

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
