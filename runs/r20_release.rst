=====================================
R19 and R20: the release run of 1.0
=====================================

R19 and R20 are ``make -j2 views`` in clean checkouts, at six threads a stage
and eight in the ECO. R19 ran at 589d521 and is a trial: it showed the ECO's
clock and electrical steps at work, and the partition's last two misses. R20
ran at 845398c and is the release run. Its sign-off steps ran as
``make signoff`` at b731744, which adds the directed test cases, the pending
rows and the documents. The flow step of that ``make signoff`` found every
stage up to date by its content keys (38 s).

R19
---

The ECO's func round now runs its clock trim, port-register, fanout and
electrical steps whatever the timing. On the partition that took
``clk_core`` to 2.655 ns with 0.552 ns of skew (flow's extraction), split the
tree buffer that a far sink's buffer had taken to fanout 9, and left no
electrical miss. The partition's sign-off then failed only on the pending
row for electrical, which had nothing left to list:

::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row toa_partition:electrical: remove the row

Its clock report left one miss, link 0's input registers:

::

  clock_report: toa_partition port register g_link[2].u_link_input.valid_reg   +0.200 ns
  clock_report: toa_partition port_register_offset (543 regs)   0.200 ns  at most 0.15  FAIL

Those registers hang on a far-sink buffer whose parent drives 339 fF of
wire (slew 0.265 ns). The ECO delays early port registers but had no step
for late ones. It now sizes up the clock buffers above a late port register,
nearest first, and keeps a size only where the register comes at least
5 ps earlier.

Compare-views on R17's data had four causes, found on the R17 databases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Size at slow
     - Fix
   * - ``write_timing_model`` leaves out the derates, and the top cannot
       derate a check arc
     - inputs' checks 0.12 to 0.22 ns short
     - ``flow/model_derate.tcl`` measures each input's margin with the
       derates at six input slews and writes tables over the slew
   * - Each input's checks taken at one slew (a buf_4 driver)
     - up to 0.39 ns on a pin the top drives at 1.33 ns
     - the same tables
   * - Clock ports undriven in the model
     - clock to output 17 to 22 ps short
     - the outputs' arcs take the shift of a driven clock pin
   * - The top's port budgets counted from a partition register flat and
       from a top register with the models
     - 0.10 ns (``clk_core``), 0.19 ns (``clk_link``)
     - compare-views gives the flat view the models' reference registers
   * - Millimetre nets at the scan outputs, which a lumped load does not
       model
     - 23 to 41 ps
     - the top buffers each partition output that reaches over 700 um

With the first four fixes on R17's data, 44 pin checks stayed over 20 ps,
all at ``scan_out``. The fifth fix could only be judged on a new top.

R20 flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup (ns)
     - Partition hold (ns)
     - Top setup (ns)
     - Top hold (ns)
   * - Placement
     - -0.100
     -
     - -0.807
     -
   * - Clock tree, after repair
     - -0.038
     - +0.171
     - -1.048
     - +0.170
   * - Global route, after repair
     - -0.048
     - +0.071
     - -0.017
     - +0.060
   * - Extracted, before the ECO
     - +0.227
     - +0.034
     - +0.059
     - +0.015
   * - ECO round 1
     - +0.200
     - +0.051
     - +0.071
     - +0.010
   * - ECO round 2
     - +0.246
     - +0.051
     - +0.073
     - +0.049
   * - Sign-off, both modes, every corner
     - +0.246
     - +0.051 (fast)
     - +0.073
     - +0.049 (fast)

The partition's first round split one clock buffer, sized up three clock
buffers above link 0's late input registers (the worst came 0.122 ns
earlier), put four delay buffers in front of early port registers and found no macro output over
85% of its load limit. The top's first round split 18 clock buffers over
fanout 8, sized up 16 clock buffers above late ``throttle_mask`` registers
and put 178 delay buffers in front of early port registers (80 more in
the second round). The top's global-route stage
buffered 60 partition outputs that reach over 700 um.

R20 sign-off
------------

Partition, ``SIGNOFF OPEN toa_partition (not signed off): 28 passed; open:
coverage``. Setup +0.246 ns, hold +0.051 ns (fast), DRC 0 (557 s), LVS,
IR drop 0.099% (1.19 mV), electrical, clocks, gate-level simulation 24 of
24, equivalence and mutants (93.3%, control 95%) pass. Coverage is open on
the case ``slot_pairs``, which stops on the sort writer's mark-queue
assertion, as in R16 and R17.

Top, ``SIGNOFF OPEN toa_top (not signed off): 28 passed; open: coverage,
levels``. Levels is open because the partition is. Setup +0.073 ns, hold
+0.049 ns (fast, both modes), DRC 0 (2,879 s), LVS, IR drop 1.32% (VDD) and
1.17% (VSS), summed with the partition's 1.40% and 1.27%, electrical, clocks,
routing, gate-level simulation 24 of 24, equivalence and mutants (93.3%,
control 90%) pass.

``signoff run --release`` at both levels, at b731744:

::

  SIGNOFF FAIL toa_partition (not signed off): 29 passed; failed: coverage
  SIGNOFF FAIL toa_top (not signed off): 28 passed; failed: coverage, levels, record
    fail pending/*: nothing fails under the pending row toa_top:coverage: remove the row
    fail cell_area_um2: 9.4897e+05, recorded as 9.2151e+05 (within 1.84e+04)

At a release the extra benches do not count, so the bench's own runs pass
coverage and the pending row reads as stale; the normal run needs it.

Own checks
----------

``make own-checks`` (beside the top's sign-off, 2,367 s) failed on
flat-timing alone. Scan shift (12 and 72 chains, at most 357 flops), the
four-state reset (7 and 130 control outputs known with every data input
unknown), both clock reports and every bad input pass. ``make
compare-views`` passes: 0 of 2,276 pins a check over 20 ps, worst 12 ps.
Its new bad input (``make test-compare-views``, after b731744) was run by
hand on R20's data and failed as it must (5,552 checks over 20 ps).

What was not done
-----------------

- The top's shared clock chain is trimmed to the block's insertion delay
  less the mean of the partition's two trees. ``clk_link`` then lands late
  by the difference between the trees (2.646 and 2.693 ns) and by the
  copies' pin spread, so flat timing reads copies 0 and 1 at 5.275 and
  5.294 ns against 5.1 +-0.15. Trimming each clock's chain to its own tree
  would remove the difference; that change was not made or run.
- Coverage stays open at both levels on ``slot_pairs``. The RTL has no
  defined outcome for a seventeenth queued close mark, and it was not
  changed.
