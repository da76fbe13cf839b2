==================================
R17: the release run of version 1.0
==================================

``make -j2 signoff`` in a clean checkout, at six threads a stage (eight in
the ECO). The flow ran at commit 2a02dcd; the sign-off steps read
``signoff/pending`` as committed at e669683, which changes that file alone.
Two earlier starts at b60ec12 and 246afa7 stopped in the partition's clock
tree (a chain loop without end) and global route (the antenna repair on one
congested edge); their fixes are commits 02df539, 246afa7 and 2a02dcd. The
build folder kept the synthesis, floorplan and placement of those starts,
whose content the stages' keys found unchanged; every later stage ran in R17.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold (ns)
   * - Placement
     - -0.100
     - 
   * - Clock tree, after repair (255 hold cells, 0.92%)
     - -0.038
     - +0.171
   * - Global route, before repair
     - -2.569
     - 
   * - Global route, after repair
     - -0.062
     - +0.045
   * - Extracted, routed (0 violations)
     - +0.276
     - +0.021
   * - Shift pass of the ECO (10 delay cells)
     - 
     - shift -0.083 to +0.021
   * - Final, both modes
     - +0.276
     - +0.021 (fast)

The ECO's func round found setup and hold met and ended before its clock
trim, its port-register delays and its electrical sizing. That left the
clock chains as the tree stage grew them on global-route estimates:

::

  clock_report: toa_partition insertion_delay_clk_core   2.486 (2.249..2.873) ns  2.7 +-0.15 mean  FAIL
  clock_report: toa_partition skew_clk_core                         0.624 ns  at most 0.6    FAIL
  clock_report: toa_partition bank_early u_bank_odd.u_macro/A_CLK   0.926 ns  early 0.8..1.0 PASS
  clock_report: toa_partition port_register_offset (543 regs)      0.530 ns  at most 0.15   FAIL

R16's trim had taken ``clk_core`` from 2.470 to 2.752 ns on a routed
database of the same flow. The ECO must run its clock and electrical steps
whatever the timing; that is not run.

Sign-off of the partition: setup +0.273 ns and hold +0.021 ns; DRC, LVS,
IR drop (0.103% on VDD and 0.088% on VSS from the power grid's feed points),
gate-level simulation (24 of 24), equivalence, clocks, crossings and mutants
(93.3% and 95%) pass. Open: coverage (``slot_pairs``, the mark-queue
assertion) and electrical (``u_bank_odd.u_macro/B_DOUT[1]`` at 65.89 fF
against 64, and a clock buffer at fanout 9 against 8, from a far sink's
buffer hung on its output net).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold (ns)
   * - Placement
     - -0.807
     - 
   * - Extracted, routed, before the ECO
     - -0.020
     - -0.004
   * - ECO round 1: shift pass (45 delay cells), then func
     - +0.054
     - +0.013
   * - ECO round 2
     - clean
     - 
   * - Final, both modes
     - +0.054
     - +0.013 (fast)

The func round delayed 168 port-register clock pins and sized no driver
(none over a limit, no weak driver with a stronger kind); the top's own
registers came to 5.171 ns on ``clk_core`` after the trim.

Sign-off of the top: slack, electrical (no pin over a limit, ``clk_scan`` and
``test_mode`` buffered), routing (the rail-to-abstract shorts are gone),
antenna, IR (1.27% on VDD and 0.97% on VSS, fed at the block's west and east
edges; with the partition's, 1.37% and 1.06% summed against 3%), power,
mutants, crossings and constraints pass. It fails on:

::

  FAIL  structure    fail loop: 29 combinational loops ... (eco_hold_5_3_eco_1_shift_10) ...
  FAIL  equiv        fail outputs: 29 of 194 outputs differ from the synthesised netlist: throttle_mask[0] ...
  FAIL  gatesim      12 of 24 items passed
  FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.66827 ns (at most 0.5),
                     u_uplink_framer.uplink_data[28]_reg/CLK at 5.61, mean 4.941
  ERROR lvs          inside/toa_partition: nothing shows that this macro is clean

The shift pass mended the output hold of 29 ``throttle_mask`` ports with a
delay cell each and moved the port onto the new net. The driver's net kept
the port's name, so the netlist reads the port as the delay cell's input
and loops it. The ECO now leaves the port on its net and moves the driver
(ce50deb), and R18 runs the top's ECO again with it. The port skew comes
from the port-register step, which took the uplink framer's output clock
gate for a port register and delayed its 64 data registers by 0.59 ns. The
LVS error is an ordering fault of this run: the partition's sign-off was run
again at the same time, and its report was absent when the top's LVS read
it.

Own checks
----------

- Scan shift: 12 partition chains (at most 357 flops) and 72 top chains
  pass on the final netlists.
- Four-state reset with every data input unknown: partition 7 and top 130
  control outputs known after reset.
- Clock reports: partition ``clk_core`` 2.486 ns and its skew 0.624 ns, port
  registers 0.530 ns (miss); banks 0.925 ns early; hold buffers 1.04%. Top:
  ``clk_core`` 5.189 ns and ``clk_link`` 5.242 ns, skew 0.973 ns and port
  registers 0.701 ns (miss); pool banks 0.872 and 0.873 ns early; partition
  pins within 0.103 ns; hold buffers 3.02%.
- Flat timing could not run: 58 drivers of the looped outputs are only
  partly annotated (status 2).
- Flat timing's bad-input tests could not judge either: the first bad case
  needs the good one to run, and gave status 2 (so ``test-flat-timing``
  failed).
- ``make compare-views``: FAIL, 3,147 of 9,104 pin checks differ by more
  than 20 ps. The worst boundary slack reads 1.504 ns flat against 1.845 ns
  with the models (setup, slow), 0.286 against 0.317 (hold, slow), 4.317
  against 4.485 (setup, fast) and 0.070 against 0.065 (hold, fast). The
  models leave out the 5% derate: ``write_timing_model`` gives the same file
  with and without ``set_timing_derate``.

``make own-checks`` reported: failed clock-report-partition,
clock-report-top, flat-timing, compare-views, test-flat-timing; scan shift,
four-state reset and their bad inputs, and the clock report's bad input
pass.

``make signoff``'s flow step passed (4,337 s). Its later steps ran by hand,
with the script's own commands, to fit the time: ``signoff run ... --record``
on the top once its GDS was written, the partition's beside it, and
``make own-checks`` beside both. The script was stopped after its flow step.
Because the partition's sign-off emptied its folder while the top's ran,
the top's LVS found no verdict for the partition (the error above).

The top's DRC had not ended 72 minutes after the top's sign-off started
(R14's took 51), beside the partition's sign-off, the own checks and R18, so
its verdict is not recorded here. The partition's recorded figures
(``runs/signoff.csv``) are R17's; the top's rows there are still R14's.
