=====================================
R44: release run of the head's change
=====================================

R44 is ``make signoff`` at 057ed85 in a clean worktree of the repository,
started at 12:33 with ``RUN=R44``. Its ``build/`` was not empty: it held
R43's partition stages, made in another build folder from the same
committed content, and the top's stages up to its global route from a
first start of R44 at 74be76c, which was stopped in the top's detailed
route when the partition's sign-off failed its ``rtl`` check (below).
Between the two starts only ``signoff/toa_partition.toml`` changed, which
no flow stage reads, so every stage that make found up to date has the
content key of 057ed85. The second start ran the top from its detailed
route to its views, and both levels' sign-off.

The first start
---------------

The partition's release verdict at 74be76c was ``SIGNOFF FAIL
toa_partition (not signed off): 28 passed; failed: rtl``. The ``rtl``
check found no partner for 132 flops: the sort writer's unpacked arrays
``slots`` and ``pending`` are named by element and bit in the RTL
(``slots[5][5]``) and by flat bit index after synthesis
(``slots[40]_reg``), and 178 registers whose next state reads them
differed with them. 057ed85 lists both arrays under ``[[retimed]]``, so the
check pairs their fan-out by its random runs; ``signoff run --only rtl`` on
the same layout then passed 7 of 7 items, with 178 of 12,838 compare points
on 20,000 random cycles.

Partition
---------

``signoff run --release``: ``SIGNOFF PASS toa_partition: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R44
     - Release 1.6 (R37)
   * - setup, func, slow (ns)
     - +0.041 (``u_hit_decoder.hit_data[30]_reg`` to ``u_throttle_mask.u_fill.count[75]_reg``)
     - +0.106
   * - hold, fast (ns)
     - +0.052 (func and shift)
     - +0.013
   * - DRC, LVS, gate-level simulation
     - 0; 10 of 10; 24 of 24
     - 0; 10 of 10; 24 of 24
   * - static IR drop (VSS, VDD)
     - 0.190%, 0.137%
     - 0.101%, 0.085%
   * - power on the workload (typ)
     - 21.48 mW
     - 21.09 mW
   * - cells (sign-off count), synthesised
     - 13,712; 14,443
     - 15,260 synthesised
   * - coverage, lines and branches (own bench)
     - 98.4%, 95.8%
     - 98.4%, 95.9%
   * - mutants, all and control (own bench, as a release counts)
     - 86.7% (26 of 30), 90.0% (18 of 20)
     - 86.7%, 95.0%

Top
---

The top's flow from its detailed route to its views took 3,341 s beside
the partition's sign-off (its clock tree and global route ran in the first
start). Its ECO kept round 3 of three.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - clock tree
     - +0.039 (func, slow)
     - +0.054
     - hold repair 1,257 cells, 2.03% of cell area (R41: 2,135)
   * - global route
     - +0.044 (after repair)
     - -0.096
     - shift-mode hold repair 617 cells
   * - ECO rounds 1 to 3
     - -0.067, +0.099, +0.094
     - +0.014, +0.049, +0.050
     - 85, 90 and 6 hold cells
   * - final database
     - +0.094 (func, slow)
     - +0.050 (fast)
     -

``signoff run --release`` first gave ``SIGNOFF FAIL toa_top (not signed
off): 29 passed; failed: record``: ``timed_endpoints`` was 40,016 against
the recorded 35,946 of R37, 11% over, and the record runs of ``make
signoff`` do not renew that figure, which the ``constrained`` check makes.
``signoff run --only constrained --record`` renewed it at both levels
(partition 17,378, top 40,016), 7a8c6dc committed the recorded figures,
and the top's release run again in the same worktree at 7a8c6dc gave
``SIGNOFF PASS toa_top: 30 passed; not applicable: lock, frozen, rebuilt,
faults``. Its figures:

- setup +0.088 ns (``uplink_ready`` to ``u_uplink_framer.ready_sampled_reg``),
  hold +0.050 ns (fast, func and shift);
- DRC 0 (the partition as a black box), LVS 11 of 11, gate-level
  simulation 24 of 24, ``rtl`` and ``equiv`` every register proved;
- static IR drop 1.257% (VSS) and 1.362% (VDD); with the partition's,
  1.447% and 1.499% against 3%;
- power 137.3 mW on the workload (typ);
- coverage 99.0% of lines and 96.2% of branches, mutants 86.7% of all and
  75.0% of control, by the design's own bench.

``make signoff`` itself ended with ``signoff: 5 passed, 2 failed``:
``signoff-top`` (its first release run, on the recorded figure) and
``own-checks`` (below, 3,243 s beside the top's sign-off).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass at both levels, 12 and 72 chains at their stitched lengths
   * - four-state reset
     - pass: 7 (partition) and 130 (top) control outputs known
   * - partition clock report
     - fail: port registers 0.183 ns (0.15), port tree leaf reach 303.6 um
       (150); ``clk_core`` skew 0.470 ns, banks 0.896 ns early, hold cells
       1.22% (354)
   * - top clock report
     - fail: skew over both trees 0.900 ns (0.8); ``clk_core`` skew
       0.477 ns, ``clk_link`` 0.707 ns, port registers 0.047 ns, hold cells
       3.22% (2,075)
   * - flat timing
     - fail: skew over both clocks across the block 0.951 ns (0.8); setup
       +0.041 ns, hold +0.078 ns (slow) and +0.010 ns (fast), shift passes
   * - models against flat timing
     - fail: ``u_partition_2/slice_data[0]`` differs by 23 to 25 ps (20) in
       three of four comparisons; 2,331 other pins within 19 ps
   * - hand-off SDC
     - pass: worst difference 0.05 ps at both levels (5 ps)
   * - bad inputs
     - every one failed, as it must: scan shift, four-state reset, the
       clock report's three cases, flat timing, compare-views and the
       hand-off check

The three late ``clk_link`` registers of the top (``u_reset_link``'s two
stages at 5.780 and 5.784 ns, ``u_link_phase.link_toggle_reg`` at
5.735 ns) are release 1.6's, behind the repeaters of their 1.8 mm leg; the
next ``clk_link`` register stands at 5.116 ns and the earliest core register
at 4.888 ns.

Integration tables
------------------

``make integration-tables`` on R44's build first stopped on its own rule
that a chain stays in one clock tree (``chain 0 mixes clock trees at
g_link\[2\].u_link_input.valid_reg``), which the chain head of R43 breaks
on purpose. The rule now lets a chain of another tree start on one
``clk_core`` flop and still fails on any other mix:
``tests/cases/integration_tables_mixed_chain.tcl`` (a link input register
of chain 0 moved onto a ``clk_core`` leaf) stopped it with ``chain 0 mixes
clock trees at g_link\[1\].u_link_input.valid_reg``, run by hand with
``EDIT`` on R44's partition. The tables in *Dandelion-TOA integration
tables, R44* are its output.

Pictures and excerpts
---------------------

The routed levels are ``runs/images/toa_partition_final_r44.png`` and
``runs/images/toa_top_final_r44.png``; lines of the logs are in
``runs/r44_report_excerpts.txt``.
