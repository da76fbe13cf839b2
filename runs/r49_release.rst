==========================================================
R49: release run of the top's ECO with the pool banks' aim
==========================================================

R49 is ``make signoff`` at 9963249 in a clean worktree of the repository,
started at 02:13. Its ``build/`` held R48's build: every partition stage
(as R46 made them) and every top stage up to the detailed route were up to
date at 9963249, since only ``flow/toa_top/eco_clock.tcl`` changed, and the
top's stage ``route-top`` (its ECO rounds and final stage) ran again, then
its GDS and views, the record step, both levels' sign-off and the own
checks.

The change
----------

R48's flat timing found the pool banks' clock 0.800 ns (``u_pool_even``)
and 0.799 ns (``u_pool_odd``) before the block's mean ``clk_core``
arrival, against 0.8 to 1.0 ns, while the top's clock report found them
0.864 and 0.863 ns before the top's own registers. The top's ECO aimed the
bank chain at the top's registers' mean less 0.9 ns; flat timing's mean
also takes in the partitions' registers, which sit earlier (R48: 4.955 to
5.003 ns against the top's 5.085 ns, block mean 5.022 ns).

The ECO now aims the bank chain 0.9 ns before the midpoint of the two
means. It estimates the block's mean from the top's registers, the
partitions' clock pins as the session times them and the routed
partition's own mean insertion delay (its latency report's midway figure
times the derates' late scale), weighted by register counts. Its third
round, which reads the second round's extracted wires and otherwise times
only the port registers, sizes the bank chain's buffers once more toward
the aim: in R48 the second round's session had the banks at 4.198 ns and
the partitions' pins at 2.351 to 2.370 ns, where the final database reads
4.218 and 2.286 to 2.333 ns. A scratch run of R48's third round alone with
the new step (on R48's ``5_3_eco_3_shift.odb`` and its extraction) read
the banks at 4.223 ns against an aim of 4.164 ns, sized two buffers to
reach it, and ended with the same slack as R48's round (setup +0.021,
hold +0.050 ns).

Top
---

The top's ECO, final stage, GDS and views took 4,389 s (step ``flow``),
beside the partition's sign-off. The ECO kept round 3 of three.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ECO round 1, both corners
     - +0.077
     - -0.009
   * - ECO round 2, both corners
     - +0.212
     - -0.002
   * - ECO round 3, input (after its shift-mode pass)
     - +0.027
     - +0.020
   * - ECO round 3, both corners (kept)
     - +0.026
     - +0.049

The bank chain in each round (``timing: eco clock`` lines of the round
logs, late arrival at the slow corner):

.. list-table::
   :header-rows: 1

   * - Round
     - Top registers (ns)
     - Block mean, estimated (ns)
     - Aim (ns)
     - Banks (ns)
   * - 1, whole buffers
     - 5.030
     - 5.027
     - 4.128
     - 3.986, one buffer put in (estimate 4.086)
   * - 2, sizes
     - 5.097
     - 5.076
     - 4.186
     - 4.093 before, 4.186 after (three buffers resized)
   * - 3, sizes on extracted wires
     - 5.084
     - 5.042
     - 4.163
     - 4.186 before, 4.163 after (one buffer resized)

Flat timing then put the block's mean at 5.023 ns and the banks 0.858 and
0.857 ns before it; the top's clock report puts them 0.923 ns before the
top's registers (5.088 ns). The estimate of the block's mean in round 3
stood 0.019 ns above flat timing's: the partition's own report gives its
registers a mean insertion delay that, scaled to the late arrival, is
about 0.03 ns longer than flat timing finds below the partitions' pins.

Round 3's setup figure is the input path from ``uplink_ready`` to the
output register's clock gate (in2reg), as in R48; its shift-mode hold
pass took that path from +0.212 to +0.027 ns before the func pass, which
was not traced further. The sign-off command's setup slack is +0.199 ns on
the same path.

Sign-off and own checks
-----------------------

``signoff run --release``: ``SIGNOFF PASS toa_partition: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`` (the partition's
figures as in R47 and R48) and ``SIGNOFF PASS toa_top: 30 passed; not
applicable: lock, frozen, rebuilt, faults``. The record step ran before
the release step and renewed the top's figures (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R49
     - Release 1.9 (R48)
   * - setup, func, slow (ns)
     - +0.199 (``uplink_ready`` to ``u_uplink_framer.u_output_gate.u_cell/GATE``)
     - +0.193
   * - hold, fast (ns)
     - +0.049 (func and shift)
     - +0.050
   * - DRC, LVS, gate-level simulation
     - 0; 11 of 11; 24 of 24
     - 0; 11 of 11; 24 of 24
   * - static IR drop (VSS, VDD)
     - 1.287%, 1.461%
     - 1.289%, 1.464%
   * - power on the workload (typ)
     - 142.2 mW
     - 142.2 mW
   * - timed endpoints
     - 42,236
     - 42,236
   * - coverage, lines and branches (own bench)
     - 98.5%, 96.3%
     - 98.5%, 96.3%
   * - mutants, all and control (own bench)
     - 86.7% (26 of 30), 75.0% (15 of 20)
     - 86.7%, 75.0%

.. list-table::
   :header-rows: 1

   * - Own check
     - R49
     - Release 1.9 (R48)
   * - partition clock report
     - fails: port tree leaf reach 303.6 um (150); port registers 0.095 ns
     - fails: the same
   * - top clock report
     - passes: leaf reach 140.5 um; skew over both trees 0.385 ns; port registers 0.090 ns; pool banks 0.923 and 0.923 ns early; hold cells 3.66% (2,618)
     - passes: leaf reach 140.5 um; skew 0.388 ns; pool banks 0.864 and 0.863 ns
   * - flat timing
     - passes: pool banks 0.858 and 0.857 ns; partition banks 0.927 to 0.976 ns, copies within 0.048 ns; setup +0.017 ns, hold +0.049 ns (fast, func and shift), skew over both clocks 0.568 ns
     - fails: pool banks 0.800 and 0.799 ns
   * - models against flat timing
     - passes: 2,332 boundary pins, worst 15 ps (``u_partition_1/rst_link_n``, slow setup)
     - passes: worst 15 ps
   * - scan shift, four-state reset, hand-off SDC
     - pass (hand-off SDC worst 0.05 ps at both levels; every bad input failed as it must)
     - pass

``make own-checks`` ran 3,977 s beside the top's sign-off and failed on
the partition's clock report alone (every bad input of the checks failed
as it must). ``make integration-tables`` on R49's build wrote the same
tables as on R48's. ``make signoff`` ended with 6 steps passed and 1 failed
(own-checks, on the partition's clock report). ``signoff run --only lock``
in the working checkout passed at both levels. Not run on R49: the strict
copy of the kit's antenna deck on the top's GDS.

Excerpts of the logs behind these figures are in ``r49_report_excerpts.txt``.
