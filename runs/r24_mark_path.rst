=====================================
R24: close marks without pool regions
=====================================

R23 left both levels OPEN on coverage: the directed case ``slot_pairs``
stopped on the sort writer's mark-queue assertion. R24 changes the top's RTL
at that cause, adds tests for the new logic, and rebuilds both levels by
``make signoff`` from a clean checkout at a64e4d6.

Diagnosis
---------

The coverage run, which keeps the RTL's assertions, stopped at 10.6 us:

::

  OPEN  coverage     1 of 2 items passed, 54 s
          error run: run test=slot_pairs of toa_tb does not pass: %Error: sort_writer.sv:310:
          Assertion failed in toa_tb.dut.u_partition_0.u_sort_writer: 'assert' failed.

(``signoff run signoff/toa_top.toml --only coverage`` at e2459e5, the RTL
before the change, repeated for this record; the line is wrapped.)

With the thresholds off (``HEADROOM`` 0, ``POOL_SHARE`` 255,
``BACKLOG_LIMIT`` 15, ``SPILL_LIMIT`` 15), ``slot_pairs`` fills four slices
to 64 slots in every partition, and about 40 slices wait for the uplink.
Every close mark took its slice's pool region in the spill arbiter, as the
record of the four partitions' marks for that slice. A mark for slice s
therefore waited until the merger had sent slice s - 16 and freed the
region, and the marks of the newer slices queued behind it in the spill
path and in the sort writer, whose queue holds 16. The seventeenth close
mark met the full queue. The pool regions, not the marks' own buffering,
tied the partition's mark path to the uplink's backlog.

Fix
---

Commit fda80d9 (``rtl/overflow_pool.sv``, ``rtl/spill_arbiter.sv``,
``rtl/slice_merger.sv``, ``rtl/toa_top.sv``; the partition's RTL is
unchanged):

* A close mark takes no pool region. The arbiter takes it as soon as it heads
  its partition's queue, and the pool counts each partition's marks that the
  merger has not yet taken (8 bits each, with assertions on both ends).
* A partition sends its marks in slice order, each after its last spill word
  of the slice, and the merger takes slices in that order, so the pool part
  of the merger's next slice is complete when all four counts are above 0.
  The merger then takes one mark of each partition.
* A pool region is taken only by a slice's first spill word, written or
  dropped. The merger takes a slice's pool part only if its region holds that
  slice when the header is built, and frees a region only if it read words
  from it, since a later slice of the same region may already hold it.

The specification's sections spill_arbiter and slice_merger, and the
interface's uplink and overflow-pool tables, state the new outcomes. The top
synthesizes to 26,300 cells (8,272 flip-flops) against R23's 26,479 (8,304):
the 64 mark bits of the pool regions give way to four 8-bit counts.

Tests
-----

The change moved the top's mutant draw and took the pool logic out of most
slices' path, so the bench's own runs caught less:

.. list-table::
   :header-rows: 1

   * - Top, mutants caught
     - Own bench alone (binds at a release)
     - With the extra cases
   * - fda80d9 (RTL change, tests as R23)
     - 24 of 30, control 13 of 20
     - 26 of 30, control 15 of 20
   * - c181568 (tests below)
     - 28 of 30, control 16 of 20
     - 28 of 30, control 18 of 20

The bars are 26 of 30 and 14 of 20. Three additions answer the survivors
(*Dandelion-TOA verification notes*, the sections on each case):

* ``pool_reuse`` (extra case): a slice without spill words and slice s + 16
  of the same pool region, which spills while s waits to be sent. It fails on
  a free without the word check and on a build that ignores the region's
  owner.
* ``pool`` (own run) gains a phase that spills into each of the 16 pool
  regions, checked exactly, and a slice whose pool region fills and drops 17
  hits. It catches ``overflow_pool.sv`` lines 87, 92 and 112/113.
* ``close_race`` (own run) gains two rounds like ``stage_marks``, for the
  marks in entries 14 and 1 of partition 0's mark queue. It catches
  ``stage_fifo.sv:60``, ``register_fifo.sv:30`` and ``clock_gate.sv:10``.

A copy of the RTL that reports the sort writer's queue fill gave at most six
marks over every case at fda80d9 (``close_race``), and one in ``slot_pairs``.

The run
-------

R24 is ``make signoff`` in a clean checkout at a64e4d6, the RTL change with
the tests of R23. It was stopped once, 40 minutes into the top's detailed
route, while a second clean run at c181568 (with the tests above) was tried
beside it; that run was stopped in turn, since the two would not both end
in the session, and R24 was started again with the same command. Every
stage that had finished was kept by its content key. A placement of the
partition run again from the same inputs gave a byte-identical database.

The flow step passed in 6,625 s after the restart. The script's partition
and top steps did not fit the session, so the sign-off command ran by hand
in the same checkout:

* partition: ``signoff run signoff/toa_partition.toml --release -j 4``,
  beside the top's flow;
* top: every check but DRC and the function checks
  (``--only lock,design,size,structure,placement,equiv,antenna,crossings,grid,parasitics,electrical,corners,slack,routing,power,macros,exceptions,clocks,constrained,sdc,rtl,gatesim,ir,lvs,goals,levels,frozen,rebuilt,faults``),
  and DRC in a run of its own beside it;
* ``make own-checks`` beside both.

Flow (the flow's own extraction):

::

  partition  timing: 6_final func slow setup WNS 0.073 TNS 0.000, hold WNS 0.102
  partition  timing: 6_final func fast setup WNS 1.065 TNS 0.000, hold WNS 0.050
  top        timing: 6_final func slow setup WNS 0.147 TNS 0.000, hold WNS 0.143
  top        timing: 6_final func fast setup WNS 1.840 TNS 0.000, hold WNS 0.026

Sign-off
--------

::

  SIGNOFF PASS toa_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF FAIL toa_top (not signed off): 24 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults; not run: bench, coverage, mutants, drc, record

The partition's release run gives setup +0.112 ns, hold +0.050 ns (fast,
shift), IR drop 0.089% (VDD) and 0.103% (VSS), DRC 0 and LVS clean,
24 of 24 gate-level runs, cell area 469,209 um2. R20 gave setup +0.246 ns at
the same flow inputs on another machine; the cause of the difference was
not found.

The top's run without DRC passes every check that it ran but goals, which
needs the bench's figures and had no bench in that run (the bench at
a64e4d6's RTL passes 17 of 17 with 1.8119 hits per cycle offered and 0
lost): setup +0.147 ns, hold +0.026 ns, LVS 11 of 11 (1,171 s), IR drop
1.447% (VDD) and 1.193% (VSS), electrical 0 pins over, levels passes on the
partition's release run, cell area 939,277 um2. Summed with the partition's,
the drop is 1.536% (VDD) and 1.296% (VSS) against 3%.

The top's DRC run, alone with ``--only drc``, had not finished when the session's time ran out (the deck started at 01:25 and its run at 01:16); no DRC figure of the R24 top is recorded.

Own checks
----------

::

  scan_shift: toa_partition PASS, 12 chains
  scan_shift: toa_top PASS, 72 chains
  reset_x: toa_partition PASS, 7 control outputs known after reset
  reset_x: toa_top PASS, 130 control outputs known after reset
  clock_report: toa_partition PASS
  clock_report: toa_top port_register_offset (212 regs)                                 0.391 ns  at most 0.15           FAIL
  clock_report: toa_top port register u_uplink_framer.uplink_data[15]_reg                   +0.391 ns
  flat_timing: func   hold_slack slow                                                -0.054 ns  at least 0             FAIL
  flat_timing: func   hold_slack fast                                                -0.027 ns  at least 0             FAIL
  flat_timing: func   bank_early u_partition_3/u_bank_even/A_CLK                      0.767 ns  early 0.8..1.0         FAIL
  flat_timing: func   insertion_delay clk_link u_partition_1           5.167 (5.124..5.376) ns  5.1 +-0.15 mean        PASS
  flat_timing: shift  hold_slack slow                                                -0.061 ns  at least 0             FAIL
  compare_views: func slow  hold  2276 pins, worst slack flat 0.253 models 0.250, 0 differ by more than 0.020 ns
  compare_views: func fast  hold  2276 pins, worst slack flat 0.069 models 0.069, 0 differ by more than 0.020 ns
  compare_views: func PASS, every boundary pin's slack within 0.020 ns of flat timing

Each own check's bad input failed as it must (scan shift, four-state
reset, clock report, and the three of flat timing); and so did the bad input of compare-views. ``make own-checks`` ended with
status 2 (make's failure), failing on clock-report-top and flat-timing.

The partition's clock report passes every figure: ``clk_core`` 2.678 ns,
``clk_link`` 2.701 ns, skew 0.485 ns, banks 0.831 to 0.832 ns early, port
registers 0.105 ns, hold buffers 1.06%. The top's passes all but the
port-register rule: ``clk_core`` 5.071 ns, ``clk_link`` 5.088 ns, skew
0.576 ns, pool banks 0.918 and 0.902 ns early, partition pins within
0.100 ns, hold buffers 1.99%; the ten latest port registers are all
``u_uplink_framer.uplink_data`` bits, 0.321 to 0.391 ns after the mean.

Flat timing passes every insertion delay and skew figure (``clk_link``
copies 5.121 to 5.167 ns, the miss of R20 to R23 gone with the new top) but
misses hold in both modes and the partition banks' offset in copies 2 and 3
(0.766 to 0.783 ns early, copies within 0.067 ns). The top's own sign-off,
on the partition's timing models, passes hold at +0.026 ns. A session of
flat timing with its report of the worst hold paths (a scratch edit, not
committed) shows that every failing endpoint is the partition's own
link-to-core register pair, ``g_link[1].u_link_input.data`` to
``u_hit_decoder.hit_data``, in copies 2 and 3, Q straight to D:

::

  Startpoint: u_partition_3/g_link[1].u_link_input.data[31]_reg (clocked by clk_link)
  Endpoint: u_partition_3/u_hit_decoder.hit_data[63]_reg (clocked by clk_core)
     4.596    4.596   clock network delay (propagated)
     0.310    4.906 v u_partition_3/g_link[1].u_link_input.data[31]_reg/Q (sg13g2_sdfrbpq_1)
     5.151    5.151   clock network delay (propagated)
    -0.241    4.960   library hold time
            -0.054   slack (VIOLATED)

The partition times ``clk_link`` and ``clk_core`` with both ports at one
arrival. In the flat block, copies 2 and 3 get ``clk_core`` 60 to 80 ps after
``clk_link`` (register means 5.182 and 5.198 ns against 5.122 and
5.121 ns), the top's partition pins lie within 0.100 ns of each other, and
that difference comes off this path's hold, as it did in R21. The same late
``clk_core`` at copies 2 and 3 leaves their banks less early (0.766 to
0.783 ns). The fix is at the top's partition clock pins: both clocks of a
copy at one time, within about 20 ps; it was not made in this session.

Layout
------

.. image:: images/toa_top_final_r24.png
   :alt: Routed top level of R24

.. image:: images/toa_partition_final_r24.png
   :alt: Routed partition of R24
