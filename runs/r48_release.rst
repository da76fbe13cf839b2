======================================
R48: release run of the head's change
======================================

R48 is ``make signoff`` at d99fdbd in a clean worktree of the repository,
started at 21:48. Its ``build/`` held R47's build (the partition's stages
as R46 made them, every one up to date at d99fdbd). The top's flow ran from
its synthesis to its views, then both levels' sign-off and the own checks.

The change
----------

The RTL change is the slice merger's handling of single-hit pool words (top
only). A pool word that carried one hit and was not the last of its slice's
pool part, met with no half word left over, was kept as the leftover item
and the merger emitted nothing in that cycle. The merger now joins it with
the pool word behind it, reads words 2k and 2k + 1 from both pool banks at
one address, and holds a pool buffer of 14 words with two writes and two
reads per cycle. A pool region is freed once its last word is read and its
slice has left the merger (one cycle after ``slice_done``), since the
reader now runs up to 14 words ahead of the stream. The cases
``pool_singles`` and ``pool_singles_long`` fail on release 1.8's RTL (28
and 31 idle cycles inside pool parts) and pass on the head's.

The flow change is the top's clock stage: a split buffer on a leaf net that
also clocks registers, far from that net's driver, gets a repeated leg from
the tree net above whose arrival suits it (d6266f5). On R47's placement
this took the top's leaf reach at the clock-tree stage from 473.5 to
139.0 um (scratch run at d6266f5 on R47's stages, skew over both trees
0.373 ns against 0.367). On R48's placement no split buffer needed it
(``clock: 0 split buffers on leaf nets repeated``); the reach was 140.5 um
at the clock-tree stage and after routing.

Partition
---------

Every partition stage was up to date, so the layout is R46's and R47's.
``signoff run --release``: ``SIGNOFF PASS toa_partition: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``, with the same figures
as R47: setup +0.017 ns, hold +0.051 ns (fast), DRC 0, LVS 10 of 10,
gate-level 24 of 24, IR 0.191% and 0.136%, power 21.47 mW, coverage 98.4%
and 95.8%, mutants 86.7% (26 of 30) and 90.0% (18 of 20) by the own bench.

Top
---

The top's synthesis, floorplan and placement took 694 s (step
flow-partition), and its flow from the clock tree to its views 6,595 s
beside the partition's sign-off. Synthesis gave 31,925 cells (R47:
28,942). The ECO kept round 3 of three.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - clock tree, func slow
     - -0.267
     - +0.129
   * - global route, func slow
     - +0.139
     - -0.036
   * - ECO round 1, both corners
     - +0.077
     - -0.009
   * - ECO round 2, both corners
     - +0.207
     - -0.002
   * - ECO round 3, both corners (kept)
     - +0.021
     - +0.050

Round 3's setup figure is the input path from ``uplink_ready`` to the
output register's clock gate (in2reg, 0.021 ns); why it lost 0.19 ns
against round 2 was not traced. The sign-off command's setup slack is
+0.193 ns. The ECO's late-tap step took out, in round
1, four repeaters of the west tap's leg (0.528 ns late) and four chain
buffers at the east tap (0.535 ns), and in round 2 one more of each (0.172
and 0.234 ns).

``signoff run --release`` in ``make signoff`` failed the record check
alone: ``timed_endpoints: 42236, recorded as 40016 (within 800)``, since
the record step ran without the check ``constrained``, which gives that
figure, and the merger's pool buffer added registers. ``signoff run
signoff/toa_top.toml --only constrained --record`` renewed it (42,236), and
``signoff run signoff/toa_top.toml --release`` then gave ``SIGNOFF PASS
toa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``. The
sign-off script's record step now runs ``constrained`` too (1392ea8).

.. list-table::
   :header-rows: 1

   * - Figure
     - R48
     - Release 1.8 (R47)
   * - setup, func, slow (ns)
     - +0.193 (``uplink_ready`` to ``u_uplink_framer.u_output_gate.u_cell/GATE``)
     - +0.262
   * - hold, fast (ns)
     - +0.050 (func and shift)
     - +0.040 (func), +0.035 (shift)
   * - DRC, LVS, gate-level simulation
     - 0; 11 of 11; 24 of 24
     - 0; 11 of 11; 24 of 24
   * - static IR drop (VSS, VDD)
     - 1.289%, 1.464%
     - 1.205%, 1.381%
   * - power on the workload (typ)
     - 142.2 mW
     - 136.3 mW
   * - cells synthesised
     - 31,925
     - 28,942
   * - timed endpoints
     - 42,236
     - 40,016
   * - coverage, lines and branches (own bench)
     - 98.5%, 96.3%
     - 99.0%, 96.4%
   * - mutants, all and control (own bench)
     - 86.7% (26 of 30), 75.0% (15 of 20)
     - 86.7%, 75.0%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R48
     - Release 1.8 (R47)
   * - partition clock report
     - fails: port tree leaf reach 303.6 um (150); port registers 0.095 ns
     - fails: the same
   * - top clock report
     - passes: leaf reach 140.5 um; skew over both trees 0.388 ns; port registers 0.086 ns; pool banks 0.864 and 0.863 ns early; hold cells 3.66%
     - fails: leaf reach 473.5 um; skew over both trees 0.476 ns
   * - flat timing
     - fails: pool banks' ``bank_early`` 0.800 and 0.799 ns (0.8 to 1.0); setup +0.017 ns, hold +0.049 ns (fast), skew over both clocks 0.568 ns
     - passes: pool banks 0.852 and 0.838 ns; skew over both clocks 0.546 ns
   * - models against flat timing
     - passes: 2,332 boundary pins, worst 15 ps (``u_partition_1/rst_link_n``, slow setup)
     - passes: worst 15 ps
   * - scan shift, four-state reset, hand-off SDC
     - pass (hand-off SDC worst 0.05 ps at both levels; every bad input failed as it must)
     - pass

The pool banks' offset in flat timing is new in this layout. The top's
clock stage sets it against the top's own registers (0.864 and 0.863 ns),
while flat timing measures it against the block's mean ``clk_core``
arrival, 5.022 ns (R47: 5.062 ns): the H-tree brings ``clk_core`` to the
partitions' pins at 2.290 to 2.337 ns (R47: 2.352 to 2.398 ns), and the
partitions' registers set most of the mean. The top's tree leaf nets over
150 um that clock no register directly number 30, up to 524.2 um (R47: 35,
up to 473.5 um).


``make own-checks`` ran 4,102 s beside the top's sign-off and failed on
the partition's clock report and flat timing alone (every bad input of the
checks failed as it must); ``make signoff`` ended with 5 steps passed and 2
failed (signoff-top, on its record, and own-checks). Not run on R48: the
strict copy of the kit's antenna deck on the top's GDS.
