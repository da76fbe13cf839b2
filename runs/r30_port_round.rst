=====================================================
R30: port registers timed in a round of their own
=====================================================

R30 is ``make signoff`` in a clean checkout at 3e6ae2e, with ``build/`` a
copy of R26's build. Its changes are all in the top's ECO
(``flow/toa_top/eco_clock.tcl`` and the top's round count in the
Makefile), from the diagnoses of the R26, R27 and R29 records:

- the partition clock pins are aimed at the block's insertion delay less
  the partition's late insertion delay (2.413 ns), as in R27 and R29, so
  that the partitions' registers come to the top's own registers' time in
  flat timing;
- the delay buffers in front of each port register are cut to one per
  0.12 ns of the earliness read before the delay step, as in R29;
- the one-load clock buffers stay in place (R29 took the one in front of
  ``throttle_mask[66]`` out, and its clock pin then had 482 ps of slew);
- a third ECO round leaves the chains, taps and trees as the second round
  left them and times the port registers alone, on the extracted wires of
  every clock net above them. In R29's second round the chain sizing moved
  the ``clk_link`` registers' mean from 5.097 ns in the session to 5.216 ns
  extracted after the port registers had been timed against the first.

Trial before the run
--------------------

The third round was first run by hand on R26's second-round database and
its extraction (``ECO_ROUND=3``), and the top's clock report was run on its
output. Every port register but one came within 0.130 ns of the mean
(``throttle_mask[64]``, ``[65]``, ``[78]`` at +0.130 ns); the round took
the second round's delay buffers out of ``throttle_mask[55]`` (0.238 ns
late, 0.199 ns a buffer), ``[30]``, ``[17]`` and ``[10]``. Hold after the
round was +0.050 ns and setup +0.096 ns, both corners, extracted.

The same trial also put a repeater midway on the 1.6 mm wire between
``throttle_mask[66]``'s leaf buffer (``clkbuf_3_1_0`` of the west
``clk_link`` tap, at x = 375 um) and ``clock_split_45``, its one-load
buffer beside the register (at x = 1,960 um). Extracted, the register
moved from +0.218 to +0.294 ns: 0.637 ns from the leaf buffer's output to
the clock pin against 0.556 ns without the repeater (0.383 ns to the
repeater's output, 0.253 ns through ``clock_split_45``). The repeater is
not in R30.

The cause of that register's lateness is its place in the tree: it hangs
on the west tap's tree, whose leaf buffer stands 1.6 mm away, while three
leaf buffers of the east ``clk_link`` tap stand 357 to 389 um from
``clock_split_45`` with outputs at 5.023 to 5.071 ns (slow, extracted, on
the trial database), against 4.777 ns at the west leaf buffer and 5.061 ns
at ``clock_split_45``'s input. Moving ``clock_split_45``'s input to one of
those nets is the next step for this register; it needs a round after it to
time the register on the new wire.

How R30 ran
-----------

Every stage up to the top's detailed route was up to date by its content
key. The top's three ECO rounds, final stage, GDS and views ran new, and
then the record runs, the ``--release`` runs of both levels and the own
checks, as ``scripts/signoff.sh`` runs them. The top's clock report was
also run by hand on the final database before the own checks reached it,
with the same figures. A first start at d9da66b, which still carried the
repeater, was stopped in its first ECO round once the trial had shown the
repeater's effect.

The first two rounds ran as in R29 (second round:
``clk_core`` registers 5.125 ns and ``clk_link`` 5.097 ns in the session
after sizing, partition pins 2.402 to 2.446 ns, 109 delay buffers in front
of port registers and 15 of them taken out again by the earliness count).
The third round (``build/toa_top/logs/5_3_eco_3.log``, excerpt)::

  timing: 5_3_eco_3 before, both corners: setup WNS 0.103, hold WNS 0.032
  timing: eco clock round 3: chains, taps and trees as routed, port registers alone
  timing: eco clock late port register u_throttle_output.throttle_mask[30]_reg 0.252 ns late: clock_port_delay_5_3_eco_2_4326451 taken out, 0.143 ns
  timing: eco clock late port registers: 76 clock buffers sized up or taken out
  timing: eco clock port registers: 217, mean 5.057 ns, 0 buffers
  timing: 5_3_eco_3 after, both corners: setup WNS 0.103, hold WNS 0.047
  route: keeping build/toa_top/5_3_eco_3.odb (worse slack 0.0466)

On extracted wires the mean of the top's registers was 5.057 ns, where the
second round had timed the port registers against 5.123 ns: the third round
took 63 of the second round's delay buffers out again and sized 13 clock
buffers above late registers.

Results
-------

Partition (``signoff run signoff/toa_partition.toml --release``):
``SIGNOFF PASS toa_partition: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with R25's partition stages and figures.

Top (``signoff run signoff/toa_top.toml --release``): ``SIGNOFF PASS
toa_top: 31 passed; not applicable: frozen, rebuilt, faults``. Setup
+0.103 ns (slow), hold +0.047 ns (fast), IR drop 1.350% (VDD) and 1.163%
(VSS), power 130.22 mW, cell area 937,727 um2, DRC 0, LVS passes, mutants
28 of 30 and 16 of 20, coverage 99.1% and 97.0%.

Own checks (``build/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R30
     - Target
   * - partition banks early (flat), four copies
     - 0.790 to 0.834 ns (miss)
     - 0.810 to 0.860 ns, copies within 0.048 ns
     - 0.8 to 1.0
   * - pool banks early (flat)
     - 0.927 and 0.908 ns
     - 0.863 and 0.845 ns
     - 0.8 to 1.0
   * - partition clock pins (top's report)
     - 2.521 to 2.592 ns
     - 2.371 to 2.441 ns
     - 2.4 ns planned, spread at most 0.15
   * - flat insertion delay, block, ``clk_core`` / ``clk_link``
     - 5.183 / 5.193 ns
     - 5.054 / 5.085 ns
     - 5.1 +-0.15
   * - top's own registers, ``clk_core`` / ``clk_link``
     - 5.119 / 5.184 ns
     - 5.049 / 5.146 ns
     - 5.1 +-0.15
   * - skew across both clocks, block (flat)
     - 0.613 ns
     - 0.583 ns
     - at most 0.8
   * - top port registers from the mean
     - 0.238 ns (miss)
     - 0.331 ns (miss: ``throttle_mask[66]`` +0.331, ``[64]``, ``[65]``,
       ``[78]`` +0.240, the ten worst all ``clk_link`` registers)
     - at most 0.15
   * - flat setup / hold, func, slow; hold, func, fast
     - +0.102 / +0.054; +0.036 ns
     - +0.103 / +0.054; +0.028 ns
     - at least 0
   * - flat hold, shift, slow / fast
     - +0.054 / +0.036 ns
     - +0.054 / +0.023 ns
     - at least 0
   * - hold buffers, top
     - 1.98% (1,122 cells)
     - 2.01% (1,139 cells)
     - at most 8%

Scan shift (12 and 72 chains), the four-state reset (7 and 130 control
outputs known), the partition's clock report and ``make compare-views``
pass; the top's clock report fails on the port registers alone. The
partition's timing models against flat timing (``build/own_checks.log``,
worst differences)::

  compare_views: func slow  setup 2276 pins, worst slack flat 1.771 models 1.771, 0 differ by more than 0.020 ns
  compare_views: func slow  setup   u_partition_2/slice_data[49]                 output flat   5.892 models   5.907 difference +0.015
  compare_views: func slow  hold  2276 pins, worst slack flat 0.348 models 0.344, 0 differ by more than 0.020 ns
  compare_views: func slow  hold    u_partition_2/slice_data[12]                 output flat   0.737 models   0.722 difference -0.015
  compare_views: func fast  setup 2276 pins, worst slack flat 4.204 models 4.208, 0 differ by more than 0.020 ns
  compare_views: func fast  setup   u_partition_2/slice_data[12]                 output flat   7.364 models   7.376 difference +0.012
  compare_views: func fast  hold  2276 pins, worst slack flat 0.072 models 0.071, 0 differ by more than 0.020 ns
  compare_views: func fast  hold    u_partition_2/slice_data[12]                 output flat   0.220 models   0.207 difference -0.013

Diagnosis of the remaining miss
-------------------------------

The third round timed the port registers on extracted wires, and its mean
(5.057 ns) matched the clock report's. It can bring a register in only by
taking out a delay buffer of an earlier round or by sizing the buffers
above it, and it left two groups late:

- ``throttle_mask[66]``, on the west ``clk_link`` tree 1.6 mm from its leaf
  buffer, as in R26 (see the trial above);
- ``clk_link`` port registers of the east tree at +0.2 to +0.24 ns. The
  second round's chain sizing read the ``clk_link`` registers at 5.097 ns
  and ``clk_core``'s at 5.125 ns; extracted they sit at 5.146 and
  5.049 ns. The port registers are judged against the mean of both trees'
  registers (8,124 of them on ``clk_core``), 0.1 ns before the
  ``clk_link`` tree's own mean, and the ``clk_link`` port registers that
  are already late within their tree miss.

Outcome
-------

R30 signs off at both levels, and every own check passes but the top's
port registers, which five attempts have now missed. It is release 1.5.
The figure is worse than R26's (0.331 against 0.238 ns), while R26 missed
the banks of partition copy 1 in flat timing, which R30 meets. A next run
would move ``clock_split_45``'s input to a leaf net of the east ``clk_link``
tree, and size the chains in a round of their own before the port round,
so that the port round sees both trees at their routed means.
