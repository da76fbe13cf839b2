=========
Run table
=========

Each deciding run of the flow and of sign-off, newest last. Slack figures are
at the slow corner (1.08 V, 125 C) with 5% derate and 250 ps setup
uncertainty. Up to R10 they are before routing (R01 to R08 before the clock
tree, with ideal clocks and parasitics estimated from placement; hold there
includes the SRAM input hold that the ``bank_early`` offset is meant to
cover). From R11 on they are on extracted routes: "flow" figures come from the
flow's own extraction, "sign-off" figures from ``signoff run``. Up to R13 the
flow read the kit's ``libs.ref`` cell views at nominal capacitance while
sign-off's slow corner takes the capacitance times 1.12; from R14 on the flow
reads sign-off's cell views and corner scales, and its figures are
sign-off's. Overflow
is the global router's total after ten congestion iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - af6c0b0
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r01_first_synthesis.rst``
   * - R02
     - af6c0b0
     - partition
     - global placement
     - -0.606
     - -16.1
     - -0.581
     - 
     - 
     - 
     - ``r02_partition_floorplan.rst``
   * - R03
     - 39181cd
     - top
     - global placement
     - -3.491
     - -1,120
     - -0.413
     - 
     - 
     - 
     - ``r03_top_spill_path.rst``
   * - R04
     - 2c1efd6
     - both
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_scan_chain_length.rst``
   * - R05
     - 28580c7
     - partition
     - global placement
     - -0.047
     - -0.281
     - -0.666
     - 857
     - 
     - 423,243
     - ``r05_trial_placement.rst``
   * - R05
     - 28580c7
     - top
     - global placement
     - +0.013
     - 0
     - -0.634
     - 32
     - 
     - 818,049
     - ``r05_trial_placement.rst``
   * - R06
     - 28580c7
     - both
     - RTL sign-off checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r06_function_checks.rst``
   * - R07
     - 28035ad
     - partition
     - clock tree
     - -0.246
     - -7.277
     - -0.024 (fast -0.034)
     - 0 at placement, 14 after the tree
     - 
     - 474,047
     - ``r07_partition_clock_tree.rst``
   * - R08
     - 28035ad
     - both
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_own_checks.rst``
   * - R09
     - 27854cc
     - partition
     - global route after the clock tree
     - -0.001
     - -0.001
     - +0.037 (fast +0.045)
     - 0
     - 
     - 453,468
     - ``r09_partition_clock_rework.rst``
   * - R10
     - 27854cc
     - top
     - clock tree, on the placed abstract
     - -0.189
     - -0.361
     - +0.049 (fast +0.066)
     - 
     - 
     - 
     - ``r10_top_clock_tree.rst``
   * - R11
     - 855e6ba to 00b7207
     - partition
     - detailed route, extracted; ECO rounds
     - -0.767 before ECO; -0.417 after two rounds
     - 
     - -0.124 before ECO; -0.068 after two rounds
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - ``r11_partition_routing.rst``
   * - R12
     - 49692e5 to b458717
     - partition
     - GDS, routed abstract, whole sign-off
     - -0.086 (flow, extracted); -0.186 (sign-off)
     - -0.113
     - +0.018 fast (flow); shift -0.029
     - 0
     - 0 router violations, 0 antenna nets; sign-off drc below
     - 465,595
     - ``r12_partition_final.rst``
   * - R13
     - 444a875 to 0b1faeb
     - top
     - GDS (no ECO round), routed abstract, whole sign-off, flat timing
     - +0.225 (flow, extracted); flat -0.793
     - 0
     - -0.125 slow, -0.103 fast (sign-off); flat -1.328
     - 0
     - 0 router violations, 0 antenna nets; LVS passes; DRC passes (rebuilt databases); the flat figures are void (R14)
     - 
     - ``r13_top_final.rst``
   * - R14
     - 8261ef9 to e6a3842
     - both
     - rebuilt from synthesis; GDS, routed abstracts, whole sign-off at both levels, flat timing
     - partition -0.310 (flow and sign-off); top +0.212 (flow); flat -0.310
     - partition -13.59
     - partition +0.032; top -0.003 slow, -0.002 fast; flat -0.075
     - 0
     - 0 router violations, 0 antenna nets at both levels; partition DRC and LVS pass; top LVS passes, DRC 172 M1.b at the pool banks, routing check 8 rail shorts; top sign-off FAIL, then OPEN with those rows listed
     - partition 469,040
     - ``r14_correlated_flow.rst``
   * - R15
     - 9a09699 to a63bf3d
     - partition
     - global route: stopped on one congested edge at the banks' channel mouth inside ``repair_design``
     - -2.516 before repair (global route)
     - 
     - 
     - 1 edge
     - 
     - 
     - ``r16_closure_trial.rst``
   * - R16
     - 9a09699 to 58fef3b (partition), to e842384 (top)
     - both
     - GDS at both levels; whole sign-off of the partition
     - partition +0.162 (flow and sign-off); top -0.341 (flow)
     - top -0.682
     - partition +0.032 (sign-off); top +0.085 slow, shift 0.000 fast (flow)
     - 0
     - partition: DRC, LVS, IR pass; sign-off open on 1 capacitance pin, clock slew on 4 pins and coverage
     - partition 461,020
     - ``r16_closure_trial.rst``
   * - R17
     - 2a02dcd (flow), 9fc6205 (sign-off's pending rows); release 1.0
     - both
     - ``make -j2 signoff`` from a clean checkout: GDS, views, whole sign-off at both levels, own checks
     - partition +0.276 (flow), +0.273 (sign-off); top +0.054 (flow and sign-off)
     - 0
     - partition +0.021; top +0.013
     - 0
     - 0 router violations at both levels; partition DRC, LVS, IR pass, sign-off OPEN (coverage, 2 electrical pins); top sign-off FAIL: 29 looped outputs from the ECO (structure, equivalence, gate-level), port skew, LVS ordering fault
     - partition 468,470; top 935,782
     - ``r17_release.rst``
   * - R18
     - ce50deb
     - top
     - R17's routed top, ECO and GDS again with the output-port fix; sign-off in part (no DRC, IR or function checks)
     - +0.062 (flow and sign-off)
     - 0
     - +0.013
     - 0
     - structure, equivalence, RTL, gate-level 24 of 24, routing and LVS pass; clocks fail on the uplink registers' port skew
     - 
     - ``r18_top_eco_fix.rst``
   * - R19
     - 589d521
     - both
     - ``make -j2 views`` from a clean checkout (trial); whole sign-off of the partition
     - partition +0.194 (flow); top not judged
     - 0
     - partition +0.049 (flow)
     - 0
     - partition sign-off: electrical passes, its pending row left over; clock report port registers 0.200 ns (miss)
     - partition 468,661
     - ``r20_release.rst``
   * - R20
     - 845398c (flow), b731744 (``make signoff``); release 1.1
     - both
     - ``make -j2 views`` from a clean checkout, then ``make signoff`` (flow up to date): whole sign-off at both levels, own checks, ``--release`` at both levels
     - partition +0.246; top +0.073 (sign-off); flat +0.073
     - 0
     - partition +0.051; top +0.049; flat +0.006
     - 0
     - 0 router violations; partition SIGNOFF OPEN (coverage); top SIGNOFF OPEN (coverage, and levels from the partition); --release FAIL at both levels (coverage row, levels, record)
     - partition 468,612; top 936,287
     - ``r20_release.rst``
   * - R21
     - 05b44e2 (flow), 94de5ab (``make signoff``)
     - top
     - top from its clock tree on R20's partition, each clock's partition pins to its own tree; whole sign-off and own checks
     - top +0.165 (flow); flat +0.165
     - 0
     - top +0.046 (flow); flat -0.028 (slow), -0.013 (fast)
     - 0
     - 0 router violations; top SIGNOFF OPEN (coverage, levels); flat insertion passes, flat hold and two copies' bank offsets (1.001, 1.025 ns) miss; top port registers 0.153 ns
     - top 938,820
     - ``r21_r23_clock_trim.rst``
   * - R22
     - 88ce10c
     - top
     - top ECO again on R21's route: one time for both clocks' pins, top registers lowered; flat timing and the top's clock report only
     - top +0.163 (flow); flat +0.163
     - 0
     - top +0.042 (flow); flat +0.068 (slow), +0.028 (fast)
     - 0
     - not signed off; flat passes but ``u_pool_odd`` 0.799 ns early; top clock report: port registers 0.325 ns, ``u_pool_odd`` 0.783 ns
     - top 938,923
     - ``r21_r23_clock_trim.rst``
   * - R23
     - 845398c (flow, R20's layout), 2124037 (``make signoff``); release 1.2
     - both
     - ``make signoff`` on a copy of R20's build (every stage up to date): whole sign-off at both levels, own checks with the fast session of flat timing, ``--release`` at both levels
     - partition +0.246; top +0.073 (sign-off); flat +0.073
     - 0
     - partition +0.051; top +0.049; flat +0.006
     - 0
     - 0 router violations; partition SIGNOFF OPEN (coverage); top SIGNOFF OPEN (coverage, levels); --release FAIL at both levels (coverage row, and levels at the top); flat ``clk_link`` insertion in copies 0 and 1 (miss)
     - partition 468,612; top 936,287
     - ``r21_r23_clock_trim.rst``
   * - R24
     - a64e4d6
     - both
     - ``make signoff`` in a clean checkout, restarted once during the top's detailed route; flow to views, partition ``--release``, top every check but DRC and the function checks, top DRC alone, own checks, all by hand after the flow step
     - partition +0.112; top +0.147 (sign-off); flat +0.147
     - 0
     - partition +0.050; top +0.026; flat -0.054 (slow), -0.027 (fast)
     - 0
     - 0 router violations; partition SIGNOFF PASS (``--release``); top: 24 checks pass, goals not judged (no bench in the run), DRC not finished; own checks: flat hold and copies 2 and 3 banks miss, top port registers 0.391 ns
     - partition 469,209; top 939,277
     - ``r24_mark_path.rst``
   * - R25
     - 896a15d (flow, from 846cb90 in the same clean checkout); sign-off steps as in bf79f64
     - both
     - ``make signoff`` to views, restarted at the partition's ECO stage after DPL-0033; record runs and ``--release`` at both levels, own checks beside the top's run, all by hand after the flow step
     - partition +0.104; top +0.091 (sign-off); flat +0.091
     - 0
     - partition +0.019; top +0.045; flat +0.054 (slow), +0.016 (fast); shift +0.054, +0.010
     - 0
     - partition 0, top 0; partition SIGNOFF PASS (``--release``, 29 passed); top SIGNOFF PASS (``--release``, 31 passed); own checks: flat hold, banks and pin spread pass; top's own registers 5.268 and 5.289 ns, block skew 0.874 ns and top port registers 0.535 ns (misses)
     - partition 472,043; top 939,687
     - ``r25_clock_alignment.rst``
   * - R26
     - 3b879ed
     - both
     - ``make signoff`` in a clean checkout, every stage up to the top's detailed route up to date from R25's build; the top's ECO, final stage, views, record and ``--release`` runs at both levels, own checks
     - partition +0.104; top +0.102 (sign-off); flat +0.102
     - 0
     - partition +0.019; top +0.036; flat +0.054 (slow), +0.036 (fast); shift +0.054, +0.036
     - 0
     - partition 0, top 0; partition SIGNOFF PASS (``--release``, 30 passed); top SIGNOFF PASS (``--release``, 31 passed); own checks: top's registers 5.119 and 5.184 ns, block skew 0.613 ns, compare-views pass; top port registers 0.238 ns and copy 1's banks 0.790 ns in flat timing (misses)
     - partition 472,043; top 937,733
     - ``r26_chain_sizing.rst``
   * - R27
     - c9b97f2
     - top
     - ``make signoff`` in a clean checkout from R26's build, stopped after the flow step; the top's clock report and flat timing by hand
     - flat +0.102
     - 0
     - top +0.032 (flow); flat +0.054 (slow), +0.029 (fast); shift +0.054, +0.022
     - 0
     - 0 router violations; flat banks 0.812 to 0.862 ns (pass); top port registers 0.601 ns and block skew 0.861 ns (misses)
     - 
     - ``r27_pin_target.rst``
   * - R28
     - 4d07a70
     - top
     - stopped in the top's first ECO round
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27_pin_target.rst``
   * - R29
     - 45d2401
     - top
     - ``make signoff`` in a clean checkout from R26's build; the top's ECO, final stage, views, record and ``--release`` runs at both levels, own checks
     - top +0.102 (sign-off); flat +0.102
     - 0
     - top +0.032; flat +0.054 (slow), +0.029 (fast); shift +0.054, +0.022
     - 0
     - partition 0, top 0; partition SIGNOFF PASS (30 passed); top SIGNOFF FAIL (clocks: 482 ps clock slew at ``throttle_mask[66]``, typ); own checks: flat banks 0.812 to 0.862 ns and block skew 0.637 ns pass, top port registers 0.254 ns (miss)
     - partition 472,043; top 937,778
     - ``r29_release.rst``
   * - R30
     - 3e6ae2e
     - top
     - ``make signoff`` in a clean checkout from R26's build; the top's three ECO rounds, final stage, views, record and ``--release`` runs at both levels, own checks
     - top +0.103 (sign-off); flat +0.103
     - 0
     - top +0.047 (fast); flat +0.054 (slow), +0.028 (fast); shift +0.054, +0.023
     - 0
     - partition 0, top 0; SIGNOFF PASS at both levels (30 and 31 passed); own checks: flat timing passes whole (banks 0.810 to 0.860 ns), top port registers 0.331 ns (miss)
     - partition 472,043; top 937,727
     - ``r30_port_round.rst``
   * - R31
     - abfb52a
     - both
     - ``make views`` from an empty ``build/`` (R30's flow rebuilt); partition sign-off slack run; clock reports by hand
     - partition +0.218 (sign-off)
     - 0
     - partition -0.041 (fast, func; sign-off)
     - 
     - 
     - 
     - ``r31_port_strips.rst``
   * - R32
     - 6de2f37
     - both
     - trial: partition rounds three and four by hand, then its final stage, views and whole sign-off; top ``make route-top`` from synthesis on that partition, clock report at the clock-tree stage
     - partition +0.106 (sign-off); top +0.029 (clock-tree stage)
     - 0
     - partition +0.013 (sign-off); top +0.053 (clock-tree stage, fast)
     - 
     - 
     - 
     - ``r31_port_strips.rst``
   * - R33
     - eab63b6
     - partition
     - ``make signoff`` from an empty ``build/``: the partition to GDS and its sign-off (record and ``--release``), the top to placement; the top's flow stopped at its clock tree
     - partition +0.255 (sign-off)
     - 0
     - partition -0.062 (fast, func; sign-off)
     - 
     - partition 0
     - partition 470,810
     - ``r33_pool_gap.rst``
   * - R34
     - 5a4f9d2
     - top
     - trial by hand on R32's partition: floorplan to the final stage, clock reports at the clock-tree and final stages
     - top +0.008 (flow, final stage)
     - 0
     - top +0.045 (fast; flow, final stage)
     - 0
     - 
     - 
     - ``r33_pool_gap.rst``
   * - R35
     - 2f11cdc
     - partition
     - trial by hand: R33's routed partition through four ECO rounds and its final stage; sign-off's slack, electrical and clock checks; clock report
     - partition +0.059 (sign-off)
     - 0
     - partition +0.016 (sign-off)
     - 
     - 
     - 
     - ``r33_pool_gap.rst``
   * - R36
     - ab3df0f
     - top
     - trial by hand: the clock-tree stage again on R34's placement, late gates on buffers beside the tap; clock report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r33_pool_gap.rst``
   * - R37
     - 4ab97f0
     - both
     - ``make signoff`` in a clean checkout with ``build/`` empty: flow, views, ``signoff run --release`` (SIGNOFF PASS at both levels), own checks
     - partition +0.106, top +0.245 (sign-off)
     - 0
     - partition +0.013, top +0.039 (sign-off)
     - 0
     - 0
     - partition 472,372; top 970,308
     - ``r37_release.rst``
   * - R38
     - fad6cf3
     - partition
     - trial by hand on R33's placement: clock-tree stage with trunk drivers, a link-clock strip tap and repeated far-sink legs; clock report; then global route, detailed route and four ECO rounds (3 threads)
     - partition -0.004 (flow, round 2, the best round)
     - 
     - partition +0.004 (flow, round 2)
     - 0
     - 
     - 
     - ``r37_release.rst``
   * - R39
     - ad1aaea
     - both
     - function checks of the change of the RTL (bench cases before and after, ``make ci`` in a clean clone): synthesis and placement only
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r39_port_faults.rst``
   * - R40
     - ad1aaea
     - partition
     - trial: ``make route-partition`` and the clock report on the head's RTL
     - partition +0.057 (flow, round 2, kept)
     - 0.000
     - partition -0.065 (func, fast)
     - 0
     - 
     - 
     - ``r40_partition_trial.rst``
   * - R41
     - ad1aaea
     - top
     - trial: ``make route-top`` on R40's partition and the top's clock report
     - top +0.102 (flow, round 3, kept)
     - 0.000
     - top +0.044 (fast)
     - 0
     - 
     - 
     - ``r41_top_trial.rst``
   * - R42
     - a6c292e
     - partition
     - trial: the new clock stage, ``make route-partition`` and the clock report
     - partition +0.001 (flow, round 3, kept)
     - 0.000
     - partition -0.007 (func, fast)
     - 0
     - 
     - 
     - ``r42_partition_clock_trial.rst``
   * - R43
     - ef73a14
     - partition
     - trial: the chain head and late-leaf sizing, ``make route-partition`` and the clock report
     - partition +0.041 (flow, round 2, kept)
     - 0.000
     - partition +0.052 (func, fast)
     - 0
     - 
     - 469,808
     - ``r43_partition_chain_head.rst``
   * - R44
     - 057ed85
     - both
     - release: ``make signoff`` on R43's partition stages; the top's sign-off again at 7a8c6dc
     - partition +0.041, top +0.088, flat +0.041 (sign-off)
     - 0.000
     - partition +0.052, top +0.050, flat +0.010 (fast)
     - 0
     - 0
     - partition 469,808; top 1,065,550
     - ``r44_release.rst``
   * - R45
     - 2fce1c6
     - top
     - trial: the late taps' trim in the top's ECO, ``make route-top`` on R44's stages, clock report and flat timing
     - top +0.090 (flow)
     - 0.000
     - top +0.050 (func, fast)
     - 0
     - 
     - 
     - ``r45_top_late_taps.rst``
   * - R46
     - 400a7a3
     - partition
     - trial: the late port register's move and the output buffers at their pins, ``make route-partition`` on R44's stages, clock report and models against flat timing
     - partition +0.017 (sign-off)
     - 0.000
     - partition +0.051 (func, fast)
     - 0
     - 
     - 469,797
     - ``r46_partition_port_eco.rst``
   * - R47
     - 23842de
     - both
     - release: ``make signoff`` on R46's partition stages
     - partition +0.017, top +0.262, flat +0.017 (sign-off)
     - 0.000
     - partition +0.051, top +0.035, flat +0.025 (fast, shift)
     - 0
     - 0
     - partition 469,797; top 1,060,480
     - ``r47_release.rst``
   * - R48
     - d99fdbd
     - both
     - release: ``make signoff`` on R46's partition stages, the top from its synthesis
     - partition +0.017, top +0.193, flat +0.017 (sign-off)
     - 0.000
     - partition +0.051, top +0.050, flat +0.049 (fast, func)
     - 0
     - 0
     - partition 469,797; top 1,174,110
     - ``r48_release.rst``
   * - R49
     - 9963249
     - both
     - release: ``make signoff`` on R46's partition stages and R48's top stages up to the detailed route; the top's ECO with the pool banks' new aim
     - partition +0.017, top +0.199, flat +0.017 (sign-off)
     - 0.000
     - partition +0.051, top +0.049, flat +0.049 (fast, func)
     - 0
     - 0
     - partition 469,797; top 1,174,010
     - ``r49_release.rst``
