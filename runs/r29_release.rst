=========================================================
R29: partition pins on late arrival, top clock slew miss
=========================================================

R29 is ``make signoff`` in a clean checkout at 45d2401, with ``build/`` a
copy of R26's build. It carries the fixes of R26's and R27's records, all in
``flow/toa_top/eco_clock.tcl``: the partition pins aimed at the block's
insertion delay less the partition's late insertion delay (2.413 ns), the
one-load buffer taken out in front of a port register that sizing cannot
bring in, the nets that such a bypass changes left untimed for the rest of
the round, and the delay buffers in front of each port register cut to one
per 0.12 ns of its earliness read before the delay step.

How R29 ran
-----------

Every stage up to the top's detailed route was up to date by its content
key. The top's ECO rounds, final stage, GDS and views ran new, and then the
record runs, the ``--release`` runs of both levels and the own checks, as
``scripts/signoff.sh`` runs them. The top's clock report and flat timing
were also run by hand on the same databases before the own checks reached
them, with the same figures.

Second ECO round (``build/toa_top/logs/5_3_eco_2.log``, excerpt)::

  timing: eco clock chains before sizing: clk_core partition pins 2.294, registers 5.107, banks 4.222, clk_link partition pins 2.345, registers 5.125 ns; targets: partition pins 2.413, registers 5.1, banks 0.9 before them
  timing: eco clock chains after sizing: clk_core partition pins 2.419, registers 5.125, banks 4.225, clk_link partition pins 2.408, registers 5.097 ns
  timing: eco clock late port register u_throttle_output.throttle_mask[66]_reg 0.211 ns late: clock_split_45, its only load, taken out, 0.287 ns
  timing: eco clock port registers below a changed clock net, left for the next round: 16 (u_throttle_output.throttle_mask[93]_reg, ...)
  timing: eco clock port register u_throttle_output.throttle_mask[55]_reg 0.172 ns early before the delay step: 2 delay buffers, 1 kept
  timing: eco clock port registers: 15 delay buffers over one per 0.12 ns taken out

Results
-------

Partition (``signoff run signoff/toa_partition.toml --release``):
``SIGNOFF PASS toa_partition: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with R25's partition stages and figures.

Top (``signoff run signoff/toa_top.toml --release``): ``SIGNOFF FAIL
toa_top (not signed off): 30 passed; failed: clocks; not applicable:
frozen, rebuilt, faults``. The clocks check failed on one pin::

  fail slew/func/typ_1p20V_25C: 482.06 ps (at most 150), u_throttle_output.throttle_mask[66]_reg/CLK; 1 of 8272 pins over
  fail slew/shift/typ_1p20V_25C: 482.06 ps (at most 150), u_throttle_output.throttle_mask[66]_reg/CLK; 1 of 8272 pins over

Taking out ``clock_split_45`` put the register's clock pin at the far end
of its leaf buffer's 507 fF net, whose slew that buffer had been there to
restore. Every other check passed: setup +0.102 ns, hold +0.032 ns, IR drop
1.350% (VDD) and 1.162% (VSS), DRC 0, LVS, mutants 28 of 30 and 16 of 20,
coverage 99.1% and 97.0%.

Own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R29
     - Target
   * - partition banks early (flat), four copies
     - 0.790 to 0.834 ns (miss)
     - 0.812 to 0.862 ns, copies within 0.048 ns
     - 0.8 to 1.0
   * - pool banks early (flat)
     - 0.927 and 0.908 ns
     - 0.866 and 0.848 ns
     - 0.8 to 1.0
   * - partition clock pins (top's report)
     - 2.521 to 2.592 ns
     - 2.371 to 2.450 ns
     - 2.4 ns planned, spread at most 0.15
   * - flat insertion delay, block, ``clk_core`` / ``clk_link``
     - 5.183 / 5.193 ns
     - 5.056 / 5.107 ns
     - 5.1 +-0.15
   * - top's own registers, ``clk_core`` / ``clk_link``
     - 5.119 / 5.184 ns
     - 5.055 / 5.216 ns
     - 5.1 +-0.15
   * - skew across both clocks, block (flat)
     - 0.613 ns
     - 0.637 ns
     - at most 0.8
   * - top port registers from the mean
     - 0.238 ns (miss)
     - 0.254 ns (miss: ``throttle_mask[30]`` +0.254, nine more from
       +0.232 to +0.237)
     - at most 0.15
   * - flat setup / hold, func, slow; hold, func, fast
     - +0.102 / +0.054; +0.036 ns
     - +0.102 / +0.054; +0.029 ns
     - at least 0
   * - flat hold, shift, slow / fast
     - +0.054 / +0.036 ns
     - +0.054 / +0.022 ns
     - at least 0

Scan shift, the four-state reset, the partition's clock report and
``make compare-views`` (0 of 2,276 pins over 20 ps) pass; the top's clock
report fails on the port registers alone.

Diagnosis of the remaining miss
-------------------------------

The port registers are timed against the mean of the top's registers as
the round's chain sizing leaves it in the session: 5.125 ns for
``clk_core`` and 5.097 ns for ``clk_link``. Extracted, the two trees sit at
5.055 and 5.216 ns. A resized buffer's nets are routed again after
legalization, and the ``clk_link`` late chain's last buffer drives 529 fF
at a 1.68 ns slew, so the delay behind it moves with the new route. The
path report of ``throttle_mask[30]`` (slow, extracted) shows the effect::

  1.980 ^ clock_clk_link_register_1223397/X (sg13g2_buf_16)
  3.160 ^ clock_clk_link_late_023353/X (sg13g2_buf_2)     529 fF, slew 1.677
  3.833 ^ clock_clk_link_tap_delay23347/X (sg13g2_buf_2)
  5.020 ^ clock_split_51/X (sg13g2_buf_8)
  5.164 ^ clock_port_delay_5_3_eco_2_4226450/X (sg13g2_buf_2)
  5.311 ^ clock_port_delay_5_3_eco_2_4326451/X (sg13g2_buf_2)
  5.312 ^ u_throttle_output.throttle_mask[30]_reg/CLK

In the session the register read 0.186 ns early and took two buffers.
Extracted it was 0.04 ns early before them, and each buffer took 0.145 ns.
Outcome
-------

R29 fixed the banks and not the port registers, and it broke the top's
sign-off on the clock slew of the bypassed register, so the release stays
at R26 and the top's ECO script at the head of the repository is R26's
again (3b879ed). A next run would keep the partition pin target and the
earliness-based delay count, leave the one-load buffers in place, size the
``clk_link`` late chain's last buffer so that its slew no longer dominates
the tree's delay, and time the port registers in a round of their own after
the chains.
