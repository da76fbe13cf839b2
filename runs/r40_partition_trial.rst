===========================================
R40: the partition's flow on the head's RTL
===========================================

R40 is ``make route-partition`` on the head's RTL and flow (ad1aaea, which
R39's function checks ran), in a working checkout with its own build
folder, beside other runs, followed by ``make clock-report-partition``. It
is a trial before the release run: it shows what the change of the RTL does
to the partition's timing and clock tree. No sign-off ran on it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - synthesis
     -
     -
     - 14,443 cells, 4,079 flops
   * - placement
     - -0.629 (func, slow)
     - -0.640
     - placed utilization 56.43%
   * - clock tree
     - -0.014 (func, slow)
     - +0.038 (fast)
     - hold repair added 451 cells, 1.61% of cell area
   * - global route
     - -0.232 (func, slow, after repair)
     - +0.118
     - shift-mode hold repair 10 cells
   * - ECO round 1
     - +0.093
     - -0.198
     - 19 hold cells
   * - ECO round 2 (kept)
     - +0.057
     - -0.060
     - its shift pass added 219 delay cells; 5 hold cells in func
   * - ECO rounds 3 and 4
     - +0.059, +0.060
     - -0.071, -0.072
     - 1 and 0 hold cells
   * - final database
     - +0.057 (func, slow)
     - -0.065 (func, fast); shift +0.051
     -

The ECO left the hold miss at the scan input of a link register, for
example ``g_link[2].u_link_input.valid_reg/SCD``: hold -0.076 and -0.088 ns
with setup 0.240 and 0.346 ns, below the ECO's setup reserve of 0.35 ns, so
no delay cell was placed. This is the same class of path as release 1.6's
``scan_in[0]`` to ``g_link[0].u_link_input.data[10]_reg/SCD``, whose window
between setup and hold is under 0.1 ns.

Clock report
------------

The report (``make clock-report-partition``) failed 8 figures:
``clk_core`` skew 0.751 ns (0.6), skew over both trees 0.751 ns, the four
bank clock pins 1.028 to 1.029 ns early (0.8 to 1.0), leaf reach 156.1 um
(150) and port tree leaf reach 1,079.5 um (150; release 1.6: 1,131.4 um).
Insertion delay passes (``clk_core`` 2.758 ns, ``clk_link`` 2.738 ns), as do
``clk_link`` skew (0.226 ns) and the port registers (0.096 ns against 0.15).

Hold cells are now counted with the ECO's delay cells: 704 cells, 2.34% of
the standard-cell area (8% allowed), of which 219 are ``eco_hold_*`` cells.
Every cell of the database agreed with the hold lists of the flow's steps.
The bad case ``tests/cases/clock_report_unlisted_hold.tcl`` (one unlisted
``eco_hold_`` cell) stopped the report with status 2, as it must:
``eco_hold_unlisted_0 is named as a hold cell but in no hold list``.

What follows
------------

The ECO's swing between setup and hold and the bank offset above 1.0 ns
come from the clock stage's root chain and its trunk driver, as at release
1.6 (``r37_release.rst``). The release run of the head needs them mended first,
with the scan-input hold window, before ``make signoff`` starts from empty.

The routed partition is ``runs/images/toa_partition_final_r40.png``, and the
flow's and the clock report's lines quoted here are in
``runs/r40_report_excerpts.txt``.
