=====================================
R41: the top's flow on the head's RTL
=====================================

R41 is ``make route-top`` on the head's RTL and flow (ad1aaea), on R40's
partition (its final abstract), in the same working checkout and build
folder, followed by ``make clock-report-top``. Like R40 it is a trial before
the release run, and no sign-off ran on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - synthesis
     -
     -
     - 29,044 cells of the top's own, 9,289 flops
   * - placement
     - +0.171 (func, slow)
     - -0.585
     -
   * - clock tree
     - +0.010 (func, slow)
     - +0.031 (shift, fast)
     - hold repair added 2,135 cells, 3.41% of cell area (R37: 1,372 over the whole flow, 2.34%)
   * - global route
     - +0.102 (func, slow, after repair)
     - -0.108
     - shift-mode hold repair 122 cells
   * - ECO rounds 1 and 2
     - +0.116, +0.117
     - -0.007, -0.013
     - 206 and 223 hold cells, shift and func passes together
   * - ECO round 3 (kept)
     - +0.102
     - +0.044
     - 180 hold cells
   * - final database
     - +0.102 (func, slow)
     - +0.044 (fast); shift +0.044
     -

The top's clock report failed 2 figures: ``clk_core`` skew 1.148 ns and
skew over both trees 1.148 ns (0.8), with the top's own ``clk_core``
registers from 4.694 to 5.842 ns. Insertion delay passes (5.115 ns and
5.127 ns), ``clk_link`` skew is 0.483 ns, the pool banks are 0.876 and
0.893 ns early, the port registers are within 0.083 ns of the mean (0.15),
the partitions' clock pins within 0.080 ns, the leaf reach 143.8 um and the
port tree leaf reach 65.6 um. Hold cells are 4.37% of the standard-cell area
(2,866 cells, 241 of them the ECO's delay cells); release 1.6's report,
which left the delay cells out, gave 2.34%.

What follows: the spread of the top's own ``clk_core`` registers (1.148 ns)
and the doubled hold buffering need their causes found in the clock stage
before the release run; flat timing, the own checks and sign-off did not
run on R41.

The routed top (the partitions as their abstracts) is
``runs/images/toa_top_final_r41.png``, and the flow's and the clock report's
lines quoted here are in ``runs/r41_report_excerpts.txt``.
