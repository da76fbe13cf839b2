=========================================================
R33 and R34: the gap between the pool banks, clock leaves
=========================================================

R32's top (``runs/r31_port_strips.rst``) overflowed its global route by
1,683, almost all of it in and around the 120 um gap between the pool
banks. This record finds the cause, gives the fixes and the trials that
judged them at global route, and what R33 (``make signoff`` in a clean
checkout with ``build/`` empty) and R34 (a trial of the top alone) gave.

Cause of R32's overflow
-----------------------

Read from R32's databases (``5_0_shift.odb`` and the first global route's
congestion report, ``5_route_congestion.rpt``):

- 1,802 of the 1,993 overflowing edge counts of the report lay on edges of
  no capacity at all (1,010 vertical, 792 horizontal): over the pool banks,
  which leave Metal2 to Metal4 no room, at x = 1,800 to 2,300 um and
  y = 1,700 to 1,900 um. The router had run wires across the banks because
  the gap between them was full.
- The gap (x = 1,969 to 2,069 um inside the banks' halos, y = 1,711 to
  1,910 um) held 490 logic cells placed there by global placement, 163 tie
  cells, 69 port buffers, 81 clock buffers (roots, shared, late and bank
  chains, 12 gate delay and 17 tap delay buffers) and the 67 fixed uplink
  registers. R31, whose global route was clean, had 300 logic cells,
  144 ties and 56 clock buffers there.
- The gap's only way out for a wire is its south mouth, 100 um wide, so
  every net between a cell in the gap and the logic below the banks crossed
  it. Examples from the report: ``uplink_data[35]``'s port net, from its
  port buffer legalized 140 um below its pin, appears on 46 overflowing
  edges; the reset tie cells of the strip's registers stood at the
  gap's south end, 180 um from their registers; the framer's multiplexers
  that feed the strip stood about 260 um east and 220 um south of their
  registers.

So the strip itself was not the cause; the placer's logic in the gap beside
it was, since the strip drew its fan-in logic and skid registers in.

Fixes
-----

- ``flow/toa_top/floorplan.tcl``: a soft placement blockage over the whole
  gap between the banks' halos. A soft blockage binds global placement
  alone; the port buffers and tie cells that placement adds after it, the
  repairs' buffers and the clock buffers are still legalized into the gap.
- ``flow/grt.sh`` with ``flow/lib/check_overflow.sh``: the global route
  stage now fails when any route from the timing repair on overflowed. The
  old test looked for the incremental route's congestion report file, which
  the incremental routes do not write, so R32's stage had passed it with
  the overflow left (``tests/cases/grt_overflow.log``, an excerpt of R32's
  log, is the bad case; ``make test-check-overflow`` in ``make ci``).
- ``flow/toa_top/setup.tcl``: the top's global route, detailed route and
  ECO stages run on 12 threads (``route_threads``); they run after the
  partition's, with no other flow stage beside them. The partition keeps
  its counts.
- ``scripts/signoff.sh``: the partition's sign-off runs beside the top's
  flow from its clock tree on.

Trials on R32's partition
-------------------------

Each trial ran the top's stages by hand (``flow/toa_top/floorplan.tcl``,
``flow/place.sh``, ``flow/cts.sh``, ``flow/grt.sh``), on R32's partition
views, with the top's synthesis of 6de2f37 (same RTL as the head).

.. list-table::
   :header-rows: 1

   * - Trial (commit of the top's flow)
     - Logic cells in the gap after placement
     - Placement: setup WNS, congestion estimate
     - First global route overflow
     - Last routes (timing repair on)
   * - R32 (6de2f37)
     - 490 (5_0_shift)
     - +0.001 ns, 0
     - 1,683
     - overflowed (passed the old test)
   * - Soft blockage below the strip only (f8f75b4)
     - 57
     - +0.039 ns, 0
     - 11 (Metal2 4, Metal4 7), all at the strip's south side
     - overflowed
   * - Soft blockage over the whole gap (eab63b6)
     - 28 (repair buffers)
     - +0.136 ns, 0
     - 0
     - clean; setup +0.065 ns, hold -0.137 ns before the ECO

In the second trial the placer put the uplink skid registers in the free
rows among the strip's columns, and their wires south through the strip
overflowed. The third's clock report on ``4_cts.odb`` (placement
estimates)::

  clock_report: toa_top insertion_delay_clk_core 5.158 (5.004..5.306) ns 5.1 +-0.15 mean PASS
  clock_report: toa_top skew_clk_core 0.302 ns at most 0.8 PASS
  clock_report: toa_top insertion_delay_clk_link 5.101 (5.069..5.159) ns 5.1 +-0.15 mean PASS
  clock_report: toa_top skew_clk_link 0.090 ns at most 0.8 PASS
  clock_report: toa_top skew_both_trees 0.302 ns at most 0.8 PASS
  clock_report: toa_top bank_early u_pool_even.u_macro/A_CLK 1.312 ns early 0.8..1.0 FAIL
  clock_report: toa_top bank_early u_pool_odd.u_macro/A_CLK 1.313 ns early 0.8..1.0 FAIL
  clock_report: toa_top port_register_offset (212 regs) 0.118 ns at most 0.15 PASS
  clock_report: toa_top leaf_reach (1551 leaf nets) 151.6 um at most 150.0 FAIL
  clock_report: toa_top port_leaf_reach (49 tree leaf nets) 313.2 um at most 150.0 FAIL
  clock_report: toa_top partition_pin_spread 0.029 ns at most 0.15 PASS
  clock_report: toa_top hold_buffer_area (1042 cells) 1.85 % at most 8.0 PASS

The banks are trimmed by the ECO's bank chain, as in R31 and R32. The two
leaf misses:

- ``port_leaf_reach`` 313.2 um: ``u_uplink_framer.ready_sampled_reg``,
  the one register of the north strip on the ungated core clock, hung on a
  leaf of the shared tree whose buffer stood 301 um away, behind a
  far-sink buffer. With the gap kept free of logic, the tree builder had no
  other core-clock register near it. Its arrival was 0.118 ns early.
- ``leaf_reach`` 151.6 um: a leaf of a spill arbiter's gated clock. The
  far-sink split counts cell corners against the 150 um reach, and the
  report the pins.

Fixes, in 5a4f9d2: ``uplink_ready``'s register leaves the north strip and
stays with placement, beside the framer logic that it feeds; the far-sink
split works at a tenth inside the leaf reach (135 um).

R33: ``make signoff`` from empty at eab63b6
-------------------------------------------

``make signoff`` ran in a clean checkout of eab63b6 with ``build/`` empty
(``RUN=R33``), from 12:01. Its first step, the partition to GDS with its
views and the top to placement beside it, passed in 5,154 s. The top's
flow from its clock tree on was then stopped by hand, at the start of its
clock-tree stage, because the top's clock setup had changed since
(5a4f9d2, after the trials above) and its run was taken over by R34; the
partition's sign-off, which runs beside it, went on. So R33 gives the
partition's figures, the step times, and no top figures.

The partition, rebuilt from empty, is not R32's. Its databases equal R32's
up to ``4_cts.odb``; in the shift-mode hold stage (``5_0_shift``), at the
same inputs and thread count, the legalizer's mirroring turned 11,041 cells
where R32's turned 11,040, and every stage after differs. The cause inside
the tool was not found.

Its four ECO rounds did not converge. ``flow/route.sh`` keeps the database
whose worse slack of setup and hold is highest, and kept the first round's
shift-mode pass (``5_3_eco_1_shift.odb``), before any func-mode repair:

.. list-table::
   :header-rows: 1

   * - Database (flow's extracted timing, both corners)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``5_route.odb`` (routed)
     - +0.285
     - -0.064
   * - round 1, shift pass (kept)
     - +0.285
     - -0.064
   * - round 1
     - -0.125
     - +0.017
   * - round 2
     - +0.262
     - -0.193
   * - round 3
     - +0.241
     - -0.113
   * - round 4
     - +0.240
     - -0.112

The hold miss of rounds 2 to 4 is one endpoint, the partition's
``scan_in[0]`` to its first link register
(``g_link[0].u_link_input.data[10]_reg/SCD``), which R31 missed too. The
port input is referred to the core clock and the register is on the link
clock, so both checks carry the 0.35 ns of inter-clock uncertainty; the
ECO's port-register steps move that register's clock, and its window
(setup plus hold slack) stood at 0.33 to 0.35 ns from round 2 on. The
repair's hold pass left it (RSZ-0064), and the hold mending refused a delay
cell each round because the endpoint's setup slack (0.475, 0.486 and
0.446 ns) was below its 0.5 ns setup reserve.

Sign-off of R33's partition (``signoff run --release``, -j 4):
``SIGNOFF FAIL toa_partition: 27 passed; failed: slack, electrical``:

- slack: hold -0.062 ns at the fast corner in func mode, that endpoint;
  setup +0.255 ns;
- electrical: fanout 9 against 8 on
  ``clkbuf_0_g_stage[3].u_stage_fifo.g_entry[4].u_gate.gated_clk/X`` at
  every corner and mode; the first round's func pass splits it, and the
  database kept is from before that pass;
- every other check passed: DRC, LVS 10 of 10, gate-level simulation
  24 of 24, equivalence, IR drop, power (20.906 mW), mutants, coverage,
  goals (offered load 1.8119, 0 hits lost).

The own checks that ran on R33 before it was stopped: scan shift passes
(12 partition and 72 top chains, the top on its placement), four-state
reset passes (7 and 130 outputs). The partition's clock report fails on the
kept database: port registers 0.408 ns from the mean, ``clk_core`` skew
0.605 ns, skew over both trees 0.786 ns, port tree leaf reach 1,133 um;
these are the figures that the func-mode ECO pass sets.

Fixes for the partition's ECO, in 2f11cdc (``flow/eco.tcl``,
``flow/toa_partition/eco_clock.tcl``):

- the hold mending's setup reserve is the delay cell's own slow delay into
  one pin (``sg13g2_dlygate4sd1_1``: 0.25 to 0.29 ns for input transitions
  up to 0.17 ns, from the kit's slow Liberty) with some to spare, 0.35 ns,
  not 0.5 ns;
- the partition splits clock buffers over the fanout limit again after its
  port-register steps, and a buffer split twice in a round takes a second
  twin.

R35: the partition's ECO rounds again, with these fixes
--------------------------------------------------------

``flow/route.sh`` with four rounds ran by hand from R33's routed partition
(``5_route.odb``, the same input), with the ECO of 2f11cdc:

.. list-table::
   :header-rows: 1

   * - Database (flow's extracted timing, both corners)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - round 1
     - -0.125
     - +0.017
   * - round 2 (the mending put two delay cells in front of
       ``g_link[0].u_link_input.data[10]_reg/SCD``)
     - +0.152
     - +0.014
   * - round 3 (kept)
     - +0.021
     - +0.035
   * - round 4
     - +0.017
     - +0.047

The first round's setup miss is the repair's, and the second round takes
it back, as in R33. Sign-off on the kept database (``signoff run --only
slack,electrical,clocks,corners,parasitics,routing``, -j 4): all six
passed, setup +0.059 ns, hold +0.016 ns, no pin over a fanout, slew or
capacitance limit. DRC, LVS and the other checks were not run on R35.

The partition's own clock report on R35 fails three figures::

  clock_report: toa_partition insertion_delay_clk_link 2.723 (2.647..2.828) ns 2.7 +-0.15 mean PASS
  clock_report: toa_partition skew_clk_link 0.181 ns at most 0.6 PASS
  clock_report: toa_partition insertion_delay_clk_core 2.719 (2.465..3.070) ns 2.7 +-0.15 mean PASS
  clock_report: toa_partition skew_clk_core 0.605 ns at most 0.6 FAIL
  clock_report: toa_partition skew_both_trees 0.605 ns at most 0.6 FAIL
  clock_report: toa_partition bank_early u_bank_even.u_macro/A_CLK 0.841 ns early 0.8..1.0 PASS
  clock_report: toa_partition port_register_offset (543 regs) 0.098 ns at most 0.15 PASS
  clock_report: toa_partition leaf_reach (856 leaf nets) 148.5 um at most 150.0 PASS
  clock_report: toa_partition port_leaf_reach (136 tree leaf nets) 1131.4 um at most 150.0 FAIL
  clock_report: toa_partition hold_buffer_area (450 cells) 1.56 % at most 8.0 PASS

- ``clk_core`` skew 0.605 ns against 0.6: 5 ps over.
- Port tree leaf reach 1,131 um: the link input registers of links 0 and
  2 that stand near the partition's south edge (``g_link[0]``'s data
  registers at x = 125 to 251 um, y = 19 to 72 um) hang behind far-sink
  buffers on the link clock's level-four tree nets ``clknet_4_10_0`` and
  ``clknet_4_11_0``, which reach 1,105 and 1,131 um. Their arrivals are
  within 0.035 ns of the mean (R35's routed layout:
  ``runs/images/toa_partition_final_r35.png``); the figure is the wire, which the top's
  clock stage repeats at 135 um (``add_repeaters``) and the partition's
  does not. The partition's tree is R32's up to ``4_cts.odb``.

R32's partition (``build/toa_partition/6_final.odb`` of R32), measured this
session with the same clock report (that of 9cc9e9f, which judges a group
of far sinks by the wire from the tree's leaf buffer to their far-sink
buffer), gives the same 1,131.4 um for ``port_leaf_reach`` and passes every
other figure (``clk_core`` skew 0.482 ns). The record of R32 in
``r31_port_strips.rst`` says that its partition's clock report passes every
figure; that run used the report before 9cc9e9f.

R34: the top of 5a4f9d2, by hand on R32's partition
---------------------------------------------------

The top's stages of 5a4f9d2 (the top's flow of the head, but for the ECO's
hold mending reserve of 2f11cdc, which R34's ECO did not have) ran by hand
from the floorplan, on R32's partition views and the top's synthesis of
6de2f37: floorplan and placement 13:24 to 13:37, clock tree to 13:45,
global route to 13:50, detailed route with antenna rounds to 14:21, three
ECO rounds and the final stage to 16:06, on 12 threads for the
routing stages, beside R35 and R33's partition sign-off for part of the
time.

- Placement: check_floorplan 76 of 76; setup +0.030 ns; the gap holds the
  66 fixed uplink registers, 69 port buffers, 73 tie cells and 25 other
  cells (repair buffers); ``uplink_ready``'s register stands at the gap's
  mouth, beside the framer's other input registers.
- Clock-tree stage (``4_cts.odb``, placement estimates)::

    clock_report: toa_top insertion_delay_clk_core 5.192 (4.991..5.455) ns 5.1 +-0.15 mean PASS
    clock_report: toa_top skew_clk_core 0.464 ns at most 0.8 PASS
    clock_report: toa_top insertion_delay_clk_link 5.085 (5.048..5.126) ns 5.1 +-0.15 mean PASS
    clock_report: toa_top skew_clk_link 0.077 ns at most 0.8 PASS
    clock_report: toa_top skew_both_trees 0.464 ns at most 0.8 PASS
    clock_report: toa_top bank_early u_pool_even.u_macro/A_CLK 1.223 ns early 0.8..1.0 FAIL
    clock_report: toa_top bank_early u_pool_odd.u_macro/A_CLK 1.224 ns early 0.8..1.0 FAIL
    clock_report: toa_top port_register_offset (212 regs) 0.136 ns at most 0.15 PASS
    clock_report: toa_top leaf_reach (1617 leaf nets) 145.6 um at most 150.0 PASS
    clock_report: toa_top port_leaf_reach (49 tree leaf nets) 127.1 um at most 150.0 PASS
    clock_report: toa_top partition_pin_spread 0.033 ns at most 0.15 PASS
    clock_report: toa_top hold_buffer_area (1317 cells) 2.32 % at most 8.0 PASS

  Both of the issue's conditions for routing held (every port register
  within 0.15 ns of the mean, every leaf net within the 150 um reach); the
  banks are for the ECO's bank chain trim. Tree leaf nets of other
  registers over 150 um (not judged): 53, the longest 494 um.
- Global route: 0 overflow at every route; setup +0.074 ns, hold -0.232 ns
  (slow corner, before the ECO).
- Detailed route: 0 violations, 0 antenna violations after two rounds.
- ECO rounds (flow's extracted timing, both corners; round 3 kept):
  round 1 setup +0.020 / hold -0.232 ns, round 2 +0.008 / -0.059 ns,
  round 3 +0.008 / +0.045 ns. Every round left 0 routing violations. Final
  stage: setup +0.008 ns (slow), hold +0.045 ns (fast), func and shift.
- The ECO's port step, counted over every round's func pass (the
  ``timing: eco clock port registers`` lines): 420 delay buffers in, 109
  taken out, 3 clock buffers sized or taken out, all in the third round,
  against R30's 109, 63 and 76 and R31's 81, 13 and 48 (the same count on
  R31's logs). 109 port registers, the west strip's 96 throttle and 13
  configuration registers, stood about 0.26 ns early in the third round.

Clock report on R34's ``6_final.odb`` (extracted)::

  clock_report: toa_top insertion_delay_clk_core 5.489 (4.842..5.788) ns 5.1 +-0.15 mean FAIL
  clock_report: toa_top skew_clk_core 0.946 ns at most 0.8 FAIL
  clock_report: toa_top insertion_delay_clk_link 5.454 (5.430..6.039) ns 5.1 +-0.15 mean FAIL
  clock_report: toa_top skew_clk_link 0.609 ns at most 0.8 PASS
  clock_report: toa_top skew_both_trees 1.196 ns at most 0.8 FAIL
  clock_report: toa_top bank_early u_pool_even.u_macro/A_CLK 1.046 ns early 0.8..1.0 FAIL
  clock_report: toa_top bank_early u_pool_odd.u_macro/A_CLK 1.041 ns early 0.8..1.0 FAIL
  clock_report: toa_top port_register_offset (212 regs) 0.196 ns at most 0.15 FAIL
  clock_report: toa_top leaf_reach (1746 leaf nets) 145.6 um at most 150.0 PASS
  clock_report: toa_top port_leaf_reach (49 tree leaf nets) 127.1 um at most 150.0 PASS
  clock_report: toa_top partition_pin_spread 0.053 ns at most 0.15 PASS
  clock_report: toa_top hold_buffer_area (2595 cells) 4.24 % at most 8.0 PASS

The structure holds after routing: every leaf net within 150 um, every port
register's leaf within 127 um (R31: 1,986 um). The timing of the trees does
not: both clocks' registers end 0.35 to 0.39 ns later than the 5.1 ns
target, the banks 1.04 ns early, skew over both trees 1.196 ns, and the
port registers 0.196 ns from the mean (``uplink_data[10]`` +0.196 ns;
R30: 0.331 ns). At the second round's start the extracted ``clk_core``
registers stood at 5.476 ns (R31: 5.134 ns), which the round's chain sizing
estimated back to 5.123 ns; at the third round's start the port registers'
mean was 5.468 ns again. The cause, read afterwards from the final database's clock paths and the
taps' loads (``uplink_data[10]_reg``'s and ``ready_sampled_reg``'s clock
paths, extracted, slow corner):

- At the clock-tree stage the core clock's register tap
  (``clock_clk_core_register_tap_all``, a ``sg13g2_buf_16`` at x = 1,813,
  y = 1,633 um) drove 23 loads: the tree's root and the delay chains of
  about 20 late clock gates that the clock stage hangs on the tap. The
  stage puts no fanout limit on the tap.
- The ECO splits clock buffers over the kit's fanout limit of 8
  (``eco_split_clock_fanout``, at the end of the top's clock step, after
  the chain sizing), and stands each twin at the centre of the loads that
  it takes. The tap's twins stood at x = 2,315, 2,729 and 706 um, up to
  1.1 mm from the tap, so the register chain's last buffer
  (``clock_clk_core_register_1``, ``sg13g2_buf_8``) drove 0.491 pF with a
  0.386 ns transition, 0.345 ns, and the twins 0.34 pF each, 0.387 and
  0.403 ns. The
  west port tap's tree root was split the same way, twice.
- Round 1 split the tap (the registers 5.19 ns at the clock-tree stage,
  5.476 ns at round 2's start); round 2 sized the chains to an estimate of
  5.123 ns and then split the twin again, after the sizing; round 3's port
  step met the trees late again and put in its 420 delay buffers.

So the miss comes from the clock stage's tap fanout and the ECO's split
placing the twins at their loads, not from the strips. Next: hang the late
gates on the tap through buffers of at most 8 loads beside it, and stand
an ECO twin beside the buffer that it splits, before the chain sizing;
then a trial from the clock-tree stage to the final stage.

Moving the registers changed their paths. Worst slack of each group after
routing (``make port-paths``, extracted, func mode), R31 (R30's flow
rebuilt at abfb52a, registers where the placer put them) against R34:

.. list-table::
   :header-rows: 1

   * - Paths (worst slack, ns)
     - R31 slow, setup / hold
     - R34 slow, setup / hold
     - R31 fast, setup / hold
     - R34 fast, setup / hold
   * - Predictor to throttle registers
     - +1.824 / +0.080
     - +2.352 / +0.426
     - +5.488 / +0.092
     - +5.665 / +0.218
   * - Throttle registers to their pins
     - +10.525 / +0.342
     - +13.635 / +0.667
     - +13.219 / +0.129
     - +14.316 / +0.240
   * - Configuration pins to their registers
     - +10.835 / +0.429
     - +10.389 / +0.980
     - +11.982 / +0.182
     - +11.776 / +0.396
   * - Configuration registers onwards
     - +5.307 / +0.784
     - +4.219 / +0.643
     - +7.074 / +0.161
     - +5.317 / +0.132
   * - Framer to uplink registers
     - +3.432 / +0.470
     - +3.030 / +0.725
     - +6.293 / +0.139
     - +6.194 / +0.238
   * - Uplink registers to their pins
     - +1.424 / +0.431
     - +0.856 / +0.891
     - +2.236 / +0.142
     - +2.016 / +0.333
   * - ``uplink_ready`` onwards
     - +0.489 / +0.727
     - +0.553 / +0.785
     - +1.853 / +0.277
     - +1.824 / +0.271

Every group keeps positive slack at both corners; the uplink registers'
port paths lost 0.57 ns of setup at the slow corner with their clocks
0.39 ns later.

Files: ``runs/r34_port_registers_cts.csv`` and
``runs/r34_port_registers_final.csv`` are the clock report's port register
tables (written by ``scripts/clock_report.tcl`` with ``PORT_TABLE``) at the
clock-tree and final stages; ``runs/images/toa_top_place_r34.png`` and
``runs/images/toa_top_final_r34.png`` are R34's placed and routed layouts
(``flow/lib/layout_image.py``).

What was not run
----------------

No release run of 1.6 finished. R34's top had no GDS, no sign-off command
run and no own checks but its clock report and port paths; R35's partition
had sign-off's slack, electrical, clocks, corners, parasitics and routing
checks and its clock report only. Flat timing, compare-views and the
hand-off SDC check did not run on a layout of this session.

R36: the late gates on buffers beside the tap, clock-tree stage only
--------------------------------------------------------------------

``flow/toa_top/clock.tcl`` now hangs the late clock gates on buffers
beside their clock's register tap, west to east, eight to a buffer
(the tree builder's cluster size, the kit's fanout limit), instead of on
the tap itself. The clock-tree stage ran by hand again on R34's placement
(16:29 to 16:37): 21 late gates on 3 buffers, the core clock's register
tap at 5 loads (R34: 23). Clock report on its ``4_cts.odb`` (placement
estimates)::

  clock_report: toa_top insertion_delay_clk_core 5.177 (4.994..5.361) ns 5.1 +-0.15 mean PASS
  clock_report: toa_top skew_clk_core 0.366 ns at most 0.8 PASS
  clock_report: toa_top insertion_delay_clk_link 5.085 (5.048..5.126) ns 5.1 +-0.15 mean PASS
  clock_report: toa_top skew_clk_link 0.077 ns at most 0.8 PASS
  clock_report: toa_top skew_both_trees 0.366 ns at most 0.8 PASS
  clock_report: toa_top bank_early u_pool_even.u_macro/A_CLK 1.309 ns early 0.8..1.0 FAIL
  clock_report: toa_top bank_early u_pool_odd.u_macro/A_CLK 1.311 ns early 0.8..1.0 FAIL
  clock_report: toa_top port_register_offset (212 regs) 0.122 ns at most 0.15 PASS
  clock_report: toa_top leaf_reach (1617 leaf nets) 145.6 um at most 150.0 PASS
  clock_report: toa_top port_leaf_reach (49 tree leaf nets) 127.1 um at most 150.0 PASS
  clock_report: toa_top partition_pin_spread 0.033 ns at most 0.15 PASS
  clock_report: toa_top hold_buffer_area (1027 cells) 1.82 % at most 8.0 PASS

Clock buffers over 8 loads at this stage: the 16 roots of the merger's
gated clocks that the tree builder drives 16 buffers from (as in R30 and
R31; the ECO splits them). The stages after the clock tree did not run on
R36: whether the trees hold their time after routing and the ECO is for
the next trial. R36's placement is R34's (``runs/images/toa_top_place_r34.png``). The ECO's split still stands a twin at its loads' centre.
