======================================================
R07: partition congestion cleared and first clock tree
======================================================

Commit 28035ad, ``make cts-partition`` and ``make clock-report-partition``.

Congestion
==========

R05 left 857 edges of global-route overflow in the partition. Two causes were
found in the congestion map and the nets crossing it:

- 269 nets leave the 70 um bank channel at its west end, against about 230
  horizontal tracks there.
- The scan chains were cut in vertical strips, so chains jumped from the
  south region into the channel straight over a bank, where no vertical layer
  is free.

More global-route iterations made it worse (1,632 at 50 iterations), so the
causes were fixed instead: the bank channel is 130 um, the banks have a 40 um
halo at their west end, and the partition's chains are cut in horizontal
strips, so both ends of a chain lie at the west edge.

.. list-table::
   :header-rows: 1

   * - Placement, slow corner
     - R05
     - R07
   * - Global route overflow
     - 857
     - 0
   * - ``func`` setup WNS / TNS (ns)
     - -0.047 / -0.281
     - -0.070 / -0.085
   * - ``func`` hold WNS (ns)
     - -0.666
     - -0.641
   * - Longest chain
     - 357
     - 357

Along the way, overflow was 262 with a 110 um channel and the 10 um halo, 79
with the scan fix added, and 0 with the 130 um channel.

Clock tree
==========

The register trees are built through the clock gates (cluster size 8, buffer
distance 100 um), then the banks are hung on a root chain of their own and the
chains are grown by measuring the slow-corner latency after each buffer. The
SDC is read again with the tree built, and setup and hold are repaired with
the slow and fast libraries loaded.

::

   clock_report: toa_partition insertion_delay_clk_core   4.023 (3.056..4.948) ns  2.7 +-0.15 mean  FAIL
   clock_report: toa_partition skew_clk_core              1.892 ns  at most 0.6                   FAIL
   clock_report: toa_partition bank_early u_bank_even.u_macro/A_CLK  0.767 ns  early 0.8..1.0    FAIL
   clock_report: toa_partition bank_early u_bank_odd.u_macro/A_CLK   0.964 ns  early 0.8..1.0    PASS
   clock_report: toa_partition port_register_offset (543 regs)       0.659 ns  at most 0.15      FAIL
   clock_report: toa_partition hold_buffer_area (943 cells)           3.25 %   at most 8.0       PASS

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - slow
     - fast
   * - ``func`` setup WNS / TNS (ns)
     - -0.246 / -7.277
     - +0.917 / 0
   * - ``func`` hold WNS (ns)
     - -0.024
     - -0.034
   * - ``shift`` hold WNS (ns)
     - -0.148
     - -0.077

The register tree alone is 3.7 ns deep at slow, above the 2.7 ns target, so
the root chains only add delay. Insertion delay, skew, the even bank's offset
and the port registers' offset miss; they stand in ``signoff/pending``. The
shift mode's hold was not repaired, because the repair loads the ``func``
constraints only.

Routing was attempted on this database and stopped in global route: about 40
nets from the south region to the bank channel run straight over
``u_bank_even`` (overflow 14 at 10 iterations, 1,302 at 30). No routed
database, GDS or router DRC count exists yet.

The placed partition with the wider bank channel and the west halo:

.. image:: images/toa_partition_place_r07.png
   :width: 300
