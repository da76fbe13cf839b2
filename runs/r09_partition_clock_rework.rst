======================================
R09: partition clock tree, second pass
======================================

The first tree (R07) was 24 to 39 cells deep where about 8 should do. Two
causes were read off the tree:

- ``repair_clock_nets -max_wire_length 100`` and the tree builder's own clock
  net repair put ``sg13g2_buf_1`` and ``buf_2`` cells on every branch over
  100 um, the 700 um trunk from the north pin included, each adding 130 to
  270 ps, and scattered weak cells made most of the skew.
- The builder then added eight ``buf_8`` delay buffers at the register root to
  match the deeper clock-gate branches.

The tree is now built from ``sg13g2_buf_8`` alone, 200 um between buffers,
with no clock-net length repair. The root chain buffers are held in place
after legalization, sinks more than 500 um from their leaf buffer get a
buffer of their own, and the chains are sized on global-route delays (the
trunks from the north pins must go round the banks, which the placement
estimate does not see) and on late arrival. The link tree is balanced to the
core registers' latency.

Global routing on the clock-tree database overflowed at the bank channel's
mouth while 15% of Metal5 was held back, and with more iterations nets jumped
over ``u_bank_even``. Metal5 is the only layer over the banks, so its
adjustment is now 0.0, and both databases route globally with 0 overflow.
Setup read -1.62 ns on global routes because the placement estimate runs wires
straight over the banks; the route stage now repairs design and setup on the
global routes before detailed routing (WNS -0.001 ns, TNS -0.001 ns, hold
+0.037 ns at slow, 0 overflow). Antenna repair took three passes (62, 7, 0
violations) with 13 jumpers and 107 diodes.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - R07
     - R09
   * - Insertion delay, registers, global-route estimate
     - 4.02 ns
     - 2.734 ns (core 2.738, link 2.620)
   * - Insertion delay, ``clock_report`` on placement estimate
     - 4.023 / 3.920 ns
     - 2.282 / 2.496 ns
   * - Skew, ``clock_report`` (core / link / both)
     - 1.892 / 1.806 / 2.310 ns
     - 0.309 / 0.223 / 0.576 ns
   * - ``bank_early``, ``clock_report``
     - 0.767 / 0.964 ns
     - 0.949 / 0.949 ns
   * - ``bank_early``, global-route estimate
     - 
     - 1.095 ns, over the 1.0 ns limit
   * - Port registers from the mean
     - 0.659 ns
     - 0.256 ns
   * - Hold buffers
     - 3.25%
     - 0.83% (230 cells)
   * - ``func`` setup WNS at slow
     - -0.246 ns
     - +0.030 ns
   * - ``func`` hold WNS slow / fast
     - -0.024 / -0.034 ns
     - +0.093 / +0.045 ns
   * - ``shift`` hold WNS fast
     - 
     - -0.046 ns

Report lines of the clock stage (``reports/4_cts_*.rpt``) and of
``make clock-report-partition``::

   mode func corner slow   setup_wns_ns 0.030   hold_wns_ns 0.093
   mode func corner fast   setup_wns_ns 0.988   hold_wns_ns 0.045
   hold_cells 230   hold_area_um2 3755.8   cell_area_um2 453467.5   hold_area_pct 0.83
   clock_report: toa_partition insertion_delay_clk_core  2.282 (2.117..2.426) ns  2.7 +-0.15 mean  FAIL
   clock_report: toa_partition skew_both_trees           0.576 ns  at most 0.6                   PASS
   clock_report: toa_partition bank_early u_bank_even.u_macro/A_CLK  0.949 ns  early 0.8..1.0    PASS
   clock_report: toa_partition port_register_offset (543 regs)       0.256 ns  at most 0.15      FAIL

The floorplan is that of R07, whose record holds its placed picture.

``scripts/clock_report.tcl`` counted the banks' clock pins among the
registers, so their own offset entered the skew; the banks and hardened
blocks are now left out of the register figures and judged on their own.

The three estimates of the tree (placement, global route, and the clock
report's placement estimate) disagree by 0.1 to 0.45 ns, and only extraction
of the routed partition will settle insertion delay, the bank offset and the
port registers. The shift mode's hold is not yet repaired, because the repair
loads the ``func`` constraints only. Detailed routing was still running when
this record was written; no router DRC count, routed database or GDS exists.
