==================================================
R21 to R23: the flat clock trim, and release 1.2
==================================================

R20 left one figure of flat timing open: ``clk_link`` registers of partition
copies 0 and 1 at 5.275 and 5.294 ns from the block's port, against
5.1 +-0.15 ns. R21 and R22 each re-ran the top's clock trim on R20's
partition, whose stages were all up to date by content key. Neither was
released. R23 is ``make signoff`` on R20's layout at 2124037, which holds the
new directed case ``mark_reset``, the fast-corner session of flat timing and
the integration tables, with the top's clock steps back at R20's.

R21
---

R21 re-ran the top from its clock tree on R20's partition (every partition
stage up to date by content key) at 05b44e2, and ``make signoff`` at 94de5ab.
The top's clock steps and flat timing read late arrival, while the
partition's latency report gives each tree's mean as the mean of early and
late arrival. R20's top therefore aimed both clocks' partition pins at
5.1 - (2.520 + 2.565) / 2 = 2.557 ns, where late arrival needs
5.1 - 2.669 = 2.431 ns, and ``clk_link``'s longer tree came out last:

::

  flat_timing: func   insertion_delay clk_link u_partition_0   5.275 (5.231..5.448) ns  5.1 +-0.15 mean  FAIL
  flat_timing: func   insertion_delay clk_link u_partition_1   5.294 (5.250..5.467) ns  5.1 +-0.15 mean  FAIL

R21 scaled the report's means by the late derate (1.05) and aimed each
clock's pins at 5.1 ns less its own tree: 2.454 ns for ``clk_core`` and
2.407 ns for ``clk_link``. The ECO reached 2.444 and 2.365 ns. Every
insertion figure then passed (``clk_link`` copies 4.999 to 5.055 ns), and the
top's own sign-off gave setup +0.165 ns and SIGNOFF OPEN on coverage and
levels alone, but flat timing found two new misses:

::

  flat_timing: func   hold_slack slow     -0.028 ns  at least 0        FAIL
  flat_timing: func   hold_slack fast     -0.013 ns  at least 0        FAIL
  flat_timing: func   bank_early u_partition_2/u_bank_even/A_CLK   1.001 ns  early 0.8..1.0  FAIL
  flat_timing: func   bank_early u_partition_3/u_bank_even/A_CLK   1.025 ns  early 0.8..1.0  FAIL

The worst hold path runs from ``g_link[1].u_link_input.data[31]_reg``
(``clk_link``) to ``u_hit_decoder.hit_data[63]_reg`` (``clk_core``) inside
``u_partition_1``. The partition times these paths with both clock ports at
one arrival, and R21 clocked ``clk_link`` 79 ps before ``clk_core``: its own
hold of +0.051 ns less 79 ps is the flat -0.028 ns. The banks carry 0.936 ns
of offset before the partition's own registers, and flat timing judges them
against the block's mean, which the top's 8,156 registers at 5.195 ns held
above the earliest copies' 5.021 and 5.045 ns. The top's clock report also
found the uplink port registers 0.153 ns after the top's mean (limit 0.15).

R22
---

R22 ran the top's ECO again on R21's routed database at 88ce10c. Both
clocks' partition pins now aimed at one time, and the top's registers below
the partitions', so that the banks' own 0.936 ns offset reads about 0.9 ns
against the block's mean:

::

  timing: eco clock partition registers at 5.090 ns, banks 0.936 ns before them, top registers aimed at 5.000 ns (share 0.342)
  timing: eco clock clock_clk_core_register: 8156 pins of clk_core at 5.181 ns against 5.000, chain of 1, change -1, estimate 4.840 ns
  timing: eco clock clock_clk_core_register: 8156 pins of clk_core at 5.039 ns against 5.000, chain of 0, change 0, estimate 5.039 ns

The pins ended at 2.444 ns (``clk_core``) and 2.476 ns (``clk_link``),
since no buffer step fitted the 46 ps to the target. Flat timing (run by
hand on R22, no sign-off run) passed every figure but one: hold +0.068 ns
(slow) and +0.028 ns (fast), shift hold +0.076 and +0.030 ns, every
insertion delay (``clk_link`` copies 5.107 to 5.162 ns) and every partition
bank, with ``u_pool_odd`` at 0.799 ns against the 0.8 ns floor. The top's
clock report failed on two figures:

::

  clock_report: toa_top bank_early u_pool_odd.u_macro/A_CLK        0.783 ns  early 0.8..1.0   FAIL
  clock_report: toa_top port_register_offset (212 regs)            0.325 ns  at most 0.15     FAIL

Taking the one buffer out of the top's register chain moved the mean by
0.142 ns, while the throttle output's port registers, on another branch,
stayed where they were. The ECO's port-register steps judged them against
the mean before the change, so nothing followed.

What limits it
--------------

With the partitions' two trees at 2.646 and 2.693 ns (late), the partitions'
banks 0.936 ns before their registers, the copies' arrivals spread over
about 87 ps and the top's registers at 34% of the block's ``clk_core``
registers, every figure holds at once only in a window of about 40 to 55 ps
for the pins' common time, with the top's registers near 5.2 ns, or in a
wider one with them near 5.0 ns and the port registers moved with them. The
top's chain buffers come in steps of 0.1 to 0.4 ns, and the window is an
estimate from a linear model of these figures. Three attempts (R20, R21,
R22) each left one group of figures outside, and R20's miss, two insertion
means 25 and 44 ps over the limit, is the smallest. The release keeps R20's
trim, and the row stays in ``signoff/pending``. A next attempt would trim
the top's register branches by delay cells of finer steps and run the
port-register steps after the mean has moved.

Layout
------

R21 and R22 changed only the top's clock buffers, so their top layouts look
as R20's; the partition is R20's in all three (``toa_partition_final_r20.png``).
The pictures are made by ``scripts/layout_picture.py`` from each run's final
DEF, fill cells left out.

.. image:: images/toa_top_final_r21.png
   :alt: Routed top level of R21

.. image:: images/toa_top_final_r22.png
   :alt: Routed top level of R22

The release layout, R20's, is ``images/toa_top_final_r20.png`` and
``images/toa_partition_final_r20.png``.

R23 and release 1.2
-------------------

Every flow stage of R23 was up to date (R20's layout), so its sign-off
figures are R20's: setup +0.246 ns (partition) and +0.073 ns (top), hold
+0.051 and +0.049 ns, DRC clean (the top's deck in 3,325 s), IR drop 1.32%
(VDD) and 1.17% (VSS) at the top. The new case ``mark_reset`` takes the
partition's control mutants to 20 of 20. The own checks pass but flat
timing, which keeps R20's one miss, and its fast session passes with the
figures that it gave on R20's export. ``signoff run --release`` ran at both
levels at the same commit:

::

  SIGNOFF OPEN toa_partition (not signed off): 28 passed; open: coverage
  SIGNOFF OPEN toa_top (not signed off): 28 passed; open: coverage, levels
  flat_timing: func   insertion_delay clk_link u_partition_0   5.275 (5.231..5.448) ns  5.1 +-0.15 mean  FAIL
  flat_timing: func   insertion_delay clk_link u_partition_1   5.294 (5.250..5.467) ns  5.1 +-0.15 mean  FAIL
  flat_timing: func/fast bank_early u_bank_even/A_CLK copies    0.022 ns  within 0.15  PASS
  SIGNOFF FAIL toa_partition (not signed off): 29 passed; failed: coverage (--release)
  SIGNOFF FAIL toa_top (not signed off): 29 passed; failed: coverage, levels (--release)

At the release the top's record check passes, since ``runs/signoff.csv``
holds R20's figures, which R23 repeats.
