======================================
R47: release run of the head's change
======================================

R47 is ``make signoff`` at 23842de in a clean worktree of the repository,
started at 17:32. Its ``build/`` was not empty. It held the partition's
stages as R46 made them from the same committed content (every partition
stage was up to date), the top's synthesis, floorplan and placement from a
run at 38e3c51, whose inputs of those stages have the content of 23842de,
and the top's clock tree from ``make cts-top`` at 23842de just before. The
second start therefore ran the top from its global route to its views,
both levels' sign-off and the own checks.

The change
----------

The RTL change is the occupancy predictor's burst credit (top only). A
lowered W under load throttled hits: the credit fell by one for every sent
slice, so slices in flight before a burst spent it while the burst's own
slices were still being sent, and the closes behind them lifted the backlog
over ``BACKLOG_LIMIT``. The credit is now held down to the merger's count
of unsent slices before each burst close adds to it. The cases
``window_load`` and ``window_budget`` (W lowered from 4 to 0, 8 to 4 and 8
to 0, at 1.5 and 1.8 hits per core cycle, then an 80-edge hold) fail on
release 1.7's RTL (294 and 606 hits throttled) and pass on the head's.

The flow changes are R45's (the top's ECO trims the chain or leg of a late
register tap), R46's (the partition's ECO moves a late port register to a
nearer leaf, and the buffer of an output port net over 150 ohm to its pin)
and one found in R47's first start at 58aff6b: on the new placement the
top's ``clk_link`` tap trees overshot. The first buffer in front of a tap
moved its tree by 0.004 to 0.067 ns, the step measured on it was floored at
0.02 ns, and the next round put 17 to 28 buffers on each early tap, which
took them from 1.7 to 5.8 ns against the latest tap's 3.3 ns. The link
registers ended at 6.652 ns after the register chain, against 5.1. That
start was stopped after its clock-tree stage. 23842de floors the measured
step at the plan's step, and at twice it when measured on one buffer.

.. list-table::
   :header-rows: 1

   * - ``clk_link`` at the top's clock tree
     - 58aff6b
     - 23842de
   * - tap trees, round 1 (ns)
     - 3.332, 1.735, 2.988, 1.747 (70 buffers)
     - 3.332, 1.735, 2.988, 1.747 (22 buffers)
   * - tap trees, last round (ns)
     - 5.922, 5.741, 5.802, 5.803
     - 3.332, 3.337, 3.298, 3.323
   * - registers after the register chain (ns)
     - 6.652
     - 5.095

Partition
---------

``signoff run --release``: ``SIGNOFF PASS toa_partition: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R47
     - Release 1.7 (R44)
   * - setup, func, slow (ns)
     - +0.017 (``u_hit_decoder.hit_data[30]_reg`` to ``u_throttle_mask.u_fill.count[75]_reg``)
     - +0.041
   * - hold, fast (ns)
     - +0.051 (func and shift)
     - +0.052
   * - DRC, LVS, gate-level simulation
     - 0; 10 of 10; 24 of 24
     - 0; 10 of 10; 24 of 24
   * - static IR drop (VSS, VDD)
     - 0.191%, 0.136%
     - 0.190%, 0.137%
   * - power on the workload (typ)
     - 21.47 mW
     - 21.48 mW
   * - coverage, lines and branches (own bench)
     - 98.4%, 95.8%
     - 98.4%, 95.8%
   * - mutants, all and control (own bench, as a release counts)
     - 86.7% (26 of 30), 90.0% (18 of 20)
     - 86.7%, 90.0%

Top
---

The top's flow from its global route to its views took 4,313 s beside the
partition's sign-off. Its ECO kept round 3 of three.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - clock tree, func slow
     - -0.080
     - +0.095
   * - global route, func slow
     - +0.198
     - -0.179
   * - ECO round 1, both corners
     - +0.263
     - -0.020
   * - ECO round 2, both corners
     - +0.262
     - +0.046
   * - ECO round 3, both corners (kept)
     - +0.262
     - +0.051

The ECO's late-tap step took out, in round 1, four repeaters of the west
tap's leg (``link_toggle``, 0.557 ns late), one repeater and four chain
buffers at the east tap (0.703 ns) and four chain buffers at the tap near
the root (0.676 ns), and in round 2 one more repeater of the west leg
(0.296 ns).

``signoff run --release``: ``SIGNOFF PASS toa_top: 30 passed; not
applicable: lock, frozen, rebuilt, faults`` (timed endpoints 40,016, as
recorded by R44).

.. list-table::
   :header-rows: 1

   * - Figure
     - R47
     - Release 1.7 (R44)
   * - setup, func, slow (ns)
     - +0.262
     - +0.088
   * - hold, fast (ns)
     - +0.040 (func), +0.035 (shift)
     - +0.050
   * - DRC, LVS, gate-level simulation
     - 0; 11 of 11; 24 of 24
     - 0; 11 of 11; 24 of 24
   * - static IR drop (VSS, VDD)
     - 1.205%, 1.381%
     - 1.257%, 1.362%
   * - power on the workload (typ)
     - 136.3 mW
     - 137.3 mW
   * - cells synthesised
     - 28,942
     - 29,044
   * - coverage, lines and branches (own bench)
     - 99.0%, 96.4%
     - 99.0%, 96.2%
   * - mutants, all and control (own bench)
     - 86.7% (26 of 30), 75.0% (15 of 20)
     - 86.7%, 75.0%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R47
     - Release 1.7 (R44)
   * - partition clock report
     - fails: port tree leaf reach 303.6 um (150); port registers 0.095 ns
     - fails: port registers 0.183 ns, port tree leaf reach 303.6 um
   * - top clock report
     - fails: leaf reach 473.5 um (150); skew over both trees 0.476 ns
     - fails: skew over both trees 0.900 ns
   * - flat timing
     - passes: skew over both clocks 0.546 ns, hold +0.027 ns (fast)
     - fails: skew over both clocks 0.951 ns
   * - models against flat timing
     - passes: 2,332 boundary pins, worst 15 ps (``u_partition_0/rst_link_n``, slow setup)
     - fails: 25 ps at ``u_partition_2/slice_data[0]``
   * - scan shift, four-state reset, hand-off SDC
     - pass (hand-off SDC worst 0.05 ps at the partition, 0.04 ps at the top; every bad input failed as it must)
     - pass

The top's leaf reach is new in this layout. The leaf net
``clknet_7_94__leaf_clock_clk_core_register_tap_all_out25605_regs``
clocks ``u_slice_merger.data_in[229]_reg`` beside its buffer and also
drives the far-sink buffer ``clock_split_57`` 473.5 um away. It was so at
the clock-tree stage already, where the split of far sinks put the buffer
beside its registers on the same net. The sign-off clock slew check passes
(82.1 ps at typ on that register, limit 150 ps).

``make own-checks`` ran 3,597 s beside the top's sign-off and failed on the
two clock reports alone; ``make signoff`` ended with 6 steps passed and 1
failed (own-checks). Not run on R47: the strict copy of the kit's antenna
deck on the top's GDS.
