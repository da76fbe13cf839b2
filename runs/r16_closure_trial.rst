===================================================
R15 and R16: closing the partition, trial of the top
===================================================

Both levels rebuilt from synthesis on the fixes below, commits 9a09699 to
58fef3b for the partition and to e842384 for the top, at six threads (eight
in the ECO). R15 stopped at the partition's global route; R16 ran both levels
to GDS and the partition's whole sign-off. The figures of the release run
are in R17's record.

The partition's 93 failing endpoints
------------------------------------

R14's partition missed setup by 0.310 ns on 93 endpoints. Grouped by start
and end unit, every one of them starts at ``u_spill_requester.u_queue.count``
and ends in the sort writer (91 slot registers, ``pending_any`` and the odd
write enable), through 25 to 31 cells. The first three cells of the worst
path are the compare of the queue's count against its depth less two:

::

  u_spill_requester.u_queue.count[2]_reg/Q (sg13g2_sdfrbpq_2)   0.396   3.058
  _11107_/Y (sg13g2_nand3_1)       152 fF, slew 2.045           1.637   4.695
  wire13800/X (sg13g2_buf_8)                                    0.639   5.335

The path is logic, a flag that fans out to 64 slot enables. The spill
requester now registers ``mark_ready`` from the next count, so the flag is
the compare's value in every cycle (an assertion in ``spill_requester``
checks it), and the compare leaves the path. The bench, coverage and the
mutation draw are unchanged by it.

Wire models against extraction
------------------------------

``scripts/fit_wire_rc.py`` fitted each routing layer's resistance and
capacitance per micron to R14's sign-off extraction of the partition
(23,579 signal nets; capacitance R2 0.981 and total within 0.7%, resistance R2
1.000). The kit flow's values had read Metal2 and Metal3 at four to six times
the extracted resistance and every via at a tenth of it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance, fit (ohm/um)
     - Resistance, kit flow
     - Capacitance, fit (fF/um)
     - Capacitance, kit flow
   * - Metal2
     - 0.436
     - 2.535
     - 0.148
     - 0.169
   * - Metal3
     - 0.441
     - 1.543
     - 0.159
     - 0.183
   * - Metal4
     - 0.438
     - 0.631
     - 0.163
     - 0.166
   * - Metal5
     - 0.440
     - 0.684
     - 0.200
     - 0.086
   * - Via1 to Via4
     - 20 a cut
     - 2 a cut
     -
     -

The placement estimate takes 1.63 ohm and 0.191 fF per micron of Steiner
length, the routes' detour (1.149 on signal nets) folded in. Every stage now
reads the fit (``flow/lib/wire_fit.tcl``). Placement then reads the partition
0.14 ns worse than before (-0.100 ns), and global route after its repair
reads what extraction gives within 0.12 ns, where R14 read 0.44 ns apart.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Partition, setup at slow (ns)
     - R14
     - R16
   * - Placement
     - +0.037
     - -0.100
   * - Clock tree, after repair
     - +0.054
     - +0.048
   * - Global route, before repair
     - -2.844
     - -2.439
   * - Global route, after repair
     - -0.745
     - +0.003
   * - Extracted, before the ECO
     - -0.310
     - -0.117
   * - Final
     - -0.310
     - +0.162

R15 stopped at the partition's global route: ``repair_design`` routes the
nets that it changes again inside, and stopped on one edge at the west mouth
of the channel between the banks, one track over after ten congestion
iterations. The first route now allows congestion and the repairs' last route
must be clean; R17's first attempt stopped there once more, and Metal3 now
keeps 55% of its tracks in the partition (the route on that database was then
clean).

Area by stage
-------------

``scripts/area_by_stage.tcl`` reads each stage's database. R14's partition
grew from 364,625 um2 at the floorplan to 469,044 um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Added (um2)
     - Stage
   * - Tie cells (one a scan flop's reset pin)
     - 33,124
     - placement
   * - Clock tree and its dummy loads
     - 26,573
     - clock tree
   * - Placement's repair buffers (2,450, most sg13g2_buf_1)
     - 22,319
     - placement
   * - Port buffers
     - 8,259
     - placement
   * - Fanout buffers (720 of them the scan enable's)
     - 6,568
     - placement, shift hold
   * - Global route's repair (175 buffers and resizing)
     - 5,180
     - global route
   * - Hold cells
     - 3,413
     - clock tree, ECO

The repair buffers at global route came from the kit flow's resistance,
which the fit removes. Resizing of existing cells adds under 3,000 um2 in all.

Clock trees
-----------

- The north strip's port registers were 0.24 ns after the registers' mean
  (R14): their branch ran from the clock pins to the core's centre and back
  up past the banks. They now hang on a tap of their own beside the clock
  pin, delayed to the other tree's mean (R16: 0.16 ns after it once routed;
  the ECO now trims that chain to the mean).
- The banks' offset came to 0.761 ns against 0.9 (R14), since nothing trimmed
  it once routed. The ECO trims the banks' chain (R16: 0.858 ns).
- Two port registers in the west column are 0.19 and 0.22 ns early (R16);
  the ECO now puts delay buffers in front of such clock pins.
- A core leaf in the channel between the banks clocked a register 440 um
  away below a bank (240 ps of clock slew at typ, R16). Far sinks now take a
  buffer of their own within 150 um at both levels.

R16 sign-off of the partition
-----------------------------

``signoff run`` on R16's partition: setup +0.162 ns and hold +0.032 ns pass;
DRC, LVS, IR (0.10% with the feed points of the power grid), gate-level
simulation, equivalence and the RTL check pass. Open: one capacitance pin
(``u_slice_reader.even_capture[17]_reg/Q``, 301.4 fF against 300; the ECO now
sizes such drivers up), clock slew at typ on 4 pins (above), and coverage:
the directed case ``slot_pairs`` stops on the sort writer's mark-queue
assertion (listed in ``signoff/pending``; the RTL before the mark-ready change
stops there alike).

R16 top
-------

The top ran its flow on R16's partition with one ECO round. Setup came to
-0.341 ns at slow (R14 +0.212): on the worst path an ``sg13g2_a221oi_1``, which
comes in one size, drove a long routed wire with 1.64 ns of transition. The
global route's repair now holds transitions to 1.0 ns, the ECO sizes up weak
drivers where a stronger kind exists, and the top runs two ECO rounds. The
shift pass took the top's shift-mode hold from -0.067 ns to +0.017 ns on its
own extraction, and the final report read 0.000 ns at fast.
