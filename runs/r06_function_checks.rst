===========================================
R06: bench, coverage and mutants on the RTL
===========================================

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at both
levels. The bench is the block's own (twelve runs), and the partition is tested
where it stands in the block.

The first mutation run failed before drawing a mutant::

   ERROR mutants  with no mutant on, run test=workload of toa_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL (1202 errors)
   ERROR throttle_mask at 1325000 ps (link edge 52): throttle_mask 02000004805...,
   expected 00000000000000000000000000000000

Each module was read through Yosys on its own and simulated in place of its
RTL. Only ``overflow_pool`` changed the result, and a side-by-side simulation
of the two readings showed the pool's word and hit counts never advancing in
the Yosys reading. The module wrote ``region_count[7 * grant_region +: 7]``
and a second variable part-select in one ``always_ff``. The registers are now
written per region under decoded enables, and the configuration decoder's
forced-mask staging the same way (commit 39181cd). The baseline then passed.

The draws then caught too few mutants, and each survivor got a test:

.. list-table::
   :header-rows: 1

   * - Commit
     - Top, all (bar 85%)
     - Top, control (bar 70%)
     - Partition, all
     - Partition, control
   * - 39181cd
     - 22 of 30
     - 16 of 20
     - 27 of 30
     - 17 of 20
   * - c3aace1
     - 24 of 30
     - 17 of 20
     - 27 of 30
     - 18 of 20
   * - 2c1efd6
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)

The added cases: an exact throttle onset and release with RELEASE written at
two crossing phases and every group of a partition ageing out of the busy set,
a counter reset whose new region offset has bit 3 set while an old region is
still occupied, pool regions beyond eight words, spill-full drops in one
partition while other regions are freed, and a packet cut by a link reset.

Coverage at commit 2c1efd6: top 99.1% of lines and 96.9% of branches,
partition 98.4% and 95.8%.

Survivors left, each judged not visible at the ports:

- ``reset_sync`` test-mode bypass inverted: shows only with ``test_mode`` at 1,
  where every register runs on ``clk_scan``; the scan shift simulation is the
  test for it, and it is not written yet.
- the predictor's ``over_always`` reset: recomputed every cycle from
  registers reset in the same cycle.
- ``slice_control`` ``drain_first`` reset: written before it is read.
- ``release_first`` stuck at 1: moves the run start by one core cycle when
  ``rst_core_n`` rises at another core phase than the bench drives.
- a staging FIFO's mark bit in entry 7 of link 3: no port-level case found
  yet that backs that FIFO up at a close.
