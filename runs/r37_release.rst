===============================================
R37: release run of 1.6 from an empty build
===============================================

R37 is ``make signoff`` in a clean checkout at 4ab97f0 with ``build/`` an
empty folder, started at 17:30. Its flow is the main line's: the top's port
registers in strips behind their pins, the soft blockage over the gap
between the pool banks, the global route stage's overflow test, the ECO's
hold reserve of 0.35 ns and second clock-fanout split, and the top's late
clock gates on buffers beside their tap (R31 to R36). Other runs shared the
machine during its partition steps (below), so its step times are longer
than a run alone.

Partition
---------

The flow step (``make -j 2 gds-partition abstract-partition-final
place-top``) passed in 7,067 s, beside two trials by hand of about ten
threads. The four ECO rounds, as extracted after each (both corners, func):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS before (ns)
     - Hold WNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS after (ns)
     - ``clk_core`` registers' mean at the round's start (ns)
   * - 1
     - +0.228
     - -0.051
     - -0.038
     - +0.044
     - 2.607 (one chain buffer in)
   * - 2
     - -0.021
     - +0.044
     - +0.218
     - -0.025
     - 2.725
   * - 3
     - +0.218
     - -0.025
     - -0.045
     - +0.024
     - 2.490 (two chain buffers in)
   * - 4
     - -0.045
     - +0.024
     - +0.056
     - +0.029
     - 2.768

``route.sh`` kept round 4. The flow's final stage: setup +0.056 ns (slow,
func), hold +0.029 ns (fast, func); shift +17.410 and +0.053 ns.

The rounds swing as R33's and R35's did, with the same sequence of core
clock means (2.594, 2.758, 2.484, 2.711 ns in R35). Cause, read from the
clock paths of ``u_slice_reader.request_slice[0]_reg`` on the databases of
rounds 1 and 2 with their extractions: the root chain's last buffer,
``clk_core_delay_0`` (``sg13g2_buf_2``), drives the trunk to the core
registers' tap, which the tree builder stands at their centre 900 um away
(476, 620 um), and to the strip and bank branches: 0.323 pF at 1.026 ns of
slew and 0.760 ns of delay. Round 2's bank-offset sizing took the bank root
from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` (its cost counts the banks
alone), the trunk fell to 0.244 pF, and the buffer's delay to 0.588 ns and
the tap's by 0.059 ns: every core register 0.235 ns earlier, with no chain
buffer changed. The next round then put two chain buffers in. Setup and
hold at the block's ports follow the core registers' mean, so each round
undid the last. Round 4 happened to end with both positive.

Sign-off, in the background beside the top's flow, at -j 4: the record run
``SIGNOFF PASS toa_partition: 16 passed`` and the release run ``SIGNOFF PASS
toa_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults``. The lock is not applicable in the clean checkout, which has no
locked limits beside it; ``signoff run --only lock`` at the same commit in
the working checkout passed for both levels (2 of 2 items each).

Figures of the release run (``signoff run --release``):

- setup +0.106 ns (slow, func), hold +0.013 ns (fast, func); shift +17.461
  and +0.053 ns;
- static IR drop 0.101% (1.208 mV); power 21.09 mW;
- DRC 0, LVS 10 of 10, gate-level simulation 24 of 24;
- coverage 98.4% of lines and 95.9% of branches; mutants 86.7% of all,
  95.0% of control;
- 15,260 cells synthesised; cell area 472,372 um2; 24,617 placed cells.

The partition's clock report (``make clock-report-partition`` on R37's
final database, run by hand beside the top's flow, then by the own checks):

- insertion delay ``clk_core`` 2.760 ns, ``clk_link`` 2.731 ns (2.7 +-0.15);
- skew ``clk_core`` 0.482 ns, ``clk_link`` 0.312 ns, both trees 0.483 ns
  (0.6);
- banks 0.898 to 0.899 ns early (0.8 to 1.0);
- port registers within 0.096 ns of the mean (0.15);
- leaf reach 149.6 um (150); hold buffers 1.65% (476 cells);
- port tree leaf reach 1,131.4 um against 150 um: FAIL. The net is
  ``clknet_4_11_0_clk_link``: the link clock's tree stands in the south with
  the link registers, and the builder hung the link reset synchronizer's
  two registers at the north edge on two of its level-four nets through
  far-sink buffers 1,100 um away; the link input registers of links 0 and 2
  hang on the same nets, behind far-sink buffers 214 to 261 um from the
  net's driver.

Top
---

The top's flow ran in the step ``make -j 2 views`` (8,960 s, the partition's
sign-off beside it): clock tree, global route with no overflow from the
timing repair on, detailed route, three ECO rounds with 0 routing
violations each, the final stage, GDS and views. Its placement gives the
same clock-tree figures as R36's (``runs/images/toa_top_place_r34.png``).
Flow slack, extracted, both corners:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placement (slow, func)
     - +0.030
     - 
   * - clock tree (slow, func)
     - +0.054
     - +0.162
   * - global route (slow, func)
     - +0.120
     - -0.137
   * - ECO round 1, after
     - +0.249
     - -0.043
   * - ECO round 2, after
     - +0.245
     - +0.027
   * - ECO round 3 (port registers), after
     - +0.245
     - +0.039
   * - final stage
     - +0.245 (slow)
     - +0.039 (fast)

``route.sh`` kept round 3. Shift mode at the final stage: setup +14.619 ns,
hold +0.039 ns.

The ECO's port step (the third round) did almost nothing: 0 delay buffers
in, 0 taken out and 3 clock buffers sized (R30: 109, 63 and 76; R34: 420,
109 and 3). The port registers' mean at that round was 5.243 ns, and the
chains' trims of rounds 1 and 2 had brought both register trees to the
insertion delay.

Clock report on R37's ``6_final.odb`` (extracted), run by hand once the
top's final stage had ended (the own checks run it again)::

    insertion_delay_clk_core     5.243 (4.957..5.495) ns  5.1 +-0.15  PASS
    skew_clk_core                0.538 ns                 0.8         PASS
    insertion_delay_clk_link     5.206 (5.183..5.793) ns  5.1 +-0.15  PASS
    skew_clk_link                0.611 ns                 0.8         PASS
    skew_both_trees              0.836 ns                 0.8         FAIL
    bank_early u_pool_even       0.958 ns                 0.8..1.0    PASS
    bank_early u_pool_odd        0.961 ns                 0.8..1.0    PASS
    port_register_offset (212)   0.059 ns                 0.15        PASS
    leaf_reach (1617 leaf nets)  145.6 um                 150         PASS
    port_leaf_reach (49 nets)    127.1 um                 150         PASS
    partition_pin_spread         0.104 ns                 0.15        PASS
    hold_buffer_area (1372)      2.34 %                   8           PASS

Every port register stands within 0.059 ns of the mean (the throttle
registers, early), against 0.331 ns in release 1.5 and 0.196 ns in R34:
the port-register figure is met. Skew over both trees misses by 36 ps. The
three latest registers are the link clock's registers outside the port
strip, ``u_reset_link.stage_first_reg``, ``stage_second_reg`` and
``u_link_phase.link_toggle_reg``, at 5.773 to 5.793 ns (the next
``clk_link`` register at 5.210 ns): the clock stage repeats the 1.8 mm wire
from their ``clk_link`` tap, and the repeaters put them 0.58 ns after the
link clock's mean. The earliest register is a core register at 4.957 ns.
Tree leaf nets above the tree builder's far-sink buffers that reach over
150 um, counted and not judged: 52, up to 397 um (R34: 52, 397 um).

Port path groups after routing (``make port-paths``, extracted, func mode),
worst slack in ns, setup / hold, R31 (R30's flow rebuilt at abfb52a,
registers where the placer put them) against R37:

.. list-table::
   :header-rows: 1

   * - Paths
     - R31 slow
     - R37 slow
     - R31 fast
     - R37 fast
   * - Predictor to throttle registers
     - +1.824 / +0.080
     - +2.387 / +0.406
     - +5.488 / +0.092
     - +5.749 / +0.149
   * - Throttle registers to their pins
     - +10.525 / +0.342
     - +13.929 / +0.398
     - +13.219 / +0.129
     - +14.437 / +0.125
   * - Configuration pins to their registers
     - +10.835 / +0.429
     - +10.416 / +1.018
     - +11.982 / +0.182
     - +11.782 / +0.408
   * - Configuration registers onwards
     - +5.307 / +0.784
     - +4.084 / +0.361
     - +7.074 / +0.161
     - +5.192 / +0.086
   * - Framer to uplink registers
     - +3.432 / +0.470
     - +3.046 / +0.881
     - +6.293 / +0.139
     - +6.264 / +0.264
   * - Uplink registers to their pins
     - +1.424 / +0.431
     - +1.827 / +0.329
     - +2.236 / +0.142
     - +2.332 / +0.134
   * - ``uplink_ready`` onwards
     - +0.489 / +0.727
     - +0.667 / +0.643
     - +1.853 / +0.277
     - +1.902 / +0.222

Every group keeps positive slack at both corners. Against R31, the
configuration registers' onward paths lost 1.2 ns of setup at slow and
0.075 ns of hold at fast, and the throttle registers' paths to their pins
gained 3.4 ns at slow.

Sign-off of the top (after the partition's verdict, at -j 8): the record
run (460 s) passed its 11 checks, and the release run gave ``SIGNOFF PASS
toa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``:

- setup +0.245 ns (slow, func), hold +0.039 ns (fast, func);
- static IR drop 1.331% (VDD) and 1.187% (VSS), with the partition's
  0.085% and 0.101%: 1.416% and 1.288% summed; power 132.53 mW;
- DRC 0 (the partition as a black box, passed in its own run), LVS 11 of
  11, gate-level simulation 24 of 24, clock slew at most 51.7 ps;
- coverage 98.8% of lines and 96.9% of branches; mutants 93.3% of all,
  75.0% of control;
- 27,907 cells synthesised (26,288 logic cells), cell area 970,308 um2,
  49,860 placed cells.

Own checks (``make own-checks`` beside the top's sign-off), in its order:

- scan shift: pass at both levels (12 and 72 chains, every bit through);
- four-state reset: pass at both levels (7 and 130 control outputs known);
- the partition's clock report: fail, on the port tree leaf reach alone
  (above);
- the top's clock report: fail, on skew over both trees alone (above);
- flat timing: fail, on skew over both clocks across the block alone,
  0.957 ns against 0.8 (func, slow), from the same three link-clock
  registers at 5.793 ns to a partition register at 4.836 ns. Setup
  +0.224 ns, hold +0.056 ns (slow) and +0.042 ns (fast) in func and in
  shift; insertion delay ``clk_core`` 5.151 ns and ``clk_link`` 5.141 ns
  over the block, every copy 5.080 to 5.113 ns (``clk_core``) and 5.113 to
  5.134 ns (``clk_link``); skew 0.482 ns in each copy, 0.659 ns
  (``clk_core``) and 0.724 ns (``clk_link``) across the block; banks
  0.943 ns early in copy 0, copies within 0.033 ns, pool banks 0.866 and
  0.869 ns; at fast, banks 0.292 to 0.445 ns early;
- compare-views: pass, 0 of 2,276 boundary pins over 20 ps at slow and
  fast, setup and hold; worst difference 12 ps;
- the hand-off SDC check: pass at both levels; the partition's 20 group
  figures and 6,761 endpoints and the top's 44 and 14,454 compared, worst
  difference 0.04 ps against 5 ps;
- the bad inputs of scan shift, four-state reset, the clock report (the bad
  case and the far leaf), flat timing, compare-views and the hand-off check
  each failed, as they must.

``make own-checks`` ended after 3,603 s with ``failed: clock-report-partition
clock-report-top flat-timing``, and ``make signoff`` with ``6 passed, 1
failed`` (the own-checks step).

The top's sign-off steps took 460 s (record) and 1,266 s (release).

Files: ``runs/r37_port_registers_cts.csv`` and
``runs/r37_port_registers_final.csv`` are the top's clock report port
register tables at the clock-tree stage and after routing;
``runs/images/toa_top_final_r37.png`` and
``runs/images/toa_partition_final_r37.png`` are R37's routed layouts.

After R37: the partition's clock stage (R38)
--------------------------------------------

From R37's partition diagnosis above and R35's clock report, a change
kept on the branch ``next-clock`` (fad6cf3), out of the main line and of
release 1.6, makes the partition's clock stage

- drives each clock's trunk from a tap cell beside its pin, in front of
  which the root chain grows, so that no chain buffer drives the trunk;
- gives the link clock a tap of its own for its north strip sinks (the link
  reset synchronizer), delayed to the other link registers' mean, as the
  core clock's strip has had;
- repeats the wire from a tree net's driver to each far-sink buffer over
  135 um away;
- counts each chain buffer at 0.05 ns at least while it grows a chain: the
  first trial measured 0.001 ns for one buffer on its global routes, took
  125 buffers in the next batch and the link registers to 16.5 ns;

and makes the ECO stand each clock-fanout twin beside the buffer that it
splits, and trim the link clock's strip chain as the core clock's.

R38 ran the new clock stage by hand on R33's placement, so that R33's
clock-tree stage compares. Clock report on its ``4_cts.odb``
(placement estimate), against R33's clock-tree stage with the current
report:

- port tree leaf reach 138.2 um (R33: 1,133.3 um), no tree leaf net over
  150 um (R33: 11), leaf reach 139.4 um (149.6 um);
- banks 0.965 ns early (R33: 1.005 ns), port registers 0.318 ns (0.467 ns),
  skew over both trees 0.803 ns (0.961 ns), ``clk_link`` skew 0.612 ns
  (0.460 ns), before the ECO's trims;
- the core registers at 1.720 ns with the trees alone, before any chain
  buffer, against 2.045 ns at R33's and R37's clock stages, where the
  port's net ran to the taps' inputs unbuffered.

R38 then ran on through global route (no overflow from the timing repair
on), detailed route and the four ECO rounds, by hand on 3 threads at low
priority beside R37. The core clock's mean at the rounds' starts was
2.628, 2.517, 2.789 and 2.686 ns (R37: 2.607, 2.725, 2.490 and 2.768 ns):
one move of 0.111 ns came with no chain buffer changed (R37: 0.235 ns), and
the fourth round left every chain as it was. Extracted after each round
(both corners, func):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS after (ns)
     - Hold WNS after (ns)
   * - 1
     - +0.290
     - -0.135
   * - 2
     - -0.004
     - +0.004
   * - 3
     - +0.098
     - -0.035
   * - 4
     - no cell changed
     - 

The round that the flow would keep is round 2, with setup -0.004 ns (its
endpoint was not read): no round of R38 is clean. The hold misses of rounds
1 and 3 are at one endpoint, the scan
input's path to the first link register's scan pin
(``g_link[0].u_link_input.data[10]_reg/SCD``), whose setup and hold slack
leave together under 0.1 ns (round 3: setup +0.098, hold -0.035 ns in the
ECO's estimate; R37's round 4: +0.057 and +0.028 ns; R33 missed its hold by
0.062 ns at sign-off). Hold mending adds no delay cell there, since the
setup reserve of 0.35 ns is not free. The change therefore stays out of the
main line until that path has room; R38's routed partition was not taken to
sign-off.

The flow's final stage on round 2 gave setup -0.004 ns (slow) and hold
+0.004 ns (fast), and the partition's clock report on it (extracted):
port tree leaf reach 138.2 um (R37: 1,131.4 um), leaf reach 139.4 um, no
tree leaf net over 150 um (R37: 11), port registers 0.094 ns, banks 0.905
to 0.906 ns early, insertion delay 2.789 and 2.740 ns, but ``clk_core``
skew 0.669 ns against 0.6 (registers from 2.546 to 3.214 ns; R37: 0.482 ns),
not yet read further.
