============================================================
R43: the partition with the chain head and late-leaf sizing
============================================================

R43 is ``make route-partition`` and ``make clock-report-partition`` at the
flow of ef73a14 (the head's RTL, R42's clock stage and two more changes), in
a working checkout with its own build folder. The scan change reruns the
partition from its floorplan. The release run R44 found all of R43's
partition stages up to date and went on from them.

Changes against R42
-------------------

- Scan stitching (``flow/lib/scan.tcl``): a chain whose flops are on another
  clock than ``clk_core`` starts on a ``clk_core`` flop, the first of the
  nearest core chain. The scan inputs are timed on ``clk_core`` in func
  mode with the core ports' budget (6.333 ns outside, 0 ns at least), and
  into a ``clk_link`` flop that left R42 a window of 0.007 ns between setup
  and hold. The partition's chain 0 now starts on
  ``u_hit_decoder.hit_data[16]_reg``.
- ECO (``flow/toa_partition/eco_clock.tcl``): each register more than
  0.2 ns after the core registers' mean gets its leaf buffer and the two
  above it sized up while that brings it earlier. In round 1 this found 99
  registers and sized 7 tree buffers, in round 2 it found 19 and sized none.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - -0.629 (func, slow)
     - -0.640
     - as R40
   * - clock tree
     - -0.014 (func, slow)
     - +0.045 (fast)
     - hold repair 262 cells, 0.94% of cell area
   * - global route
     - -0.037 (func, slow, after repair)
     - +0.051
     - shift-mode hold repair 35 cells
   * - ECO round 2 (kept)
     - +0.041
     - +0.052
     - rounds 3 and 4 ended at +0.040 and +0.051
   * - final database
     - +0.041 (func, slow)
     - +0.052 (func, fast); shift +0.052
     -

The scan input's path into chain 0 no longer appears among the hold
misses of any ECO round.

Clock report
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - R40
     - R42
     - R43
   * - ``clk_core`` skew (ns)
     - at most 0.6
     - 0.751
     - 0.706
     - 0.470
   * - ``clk_link`` skew (ns)
     - at most 0.6
     - 0.226
     - 0.099
     - 0.030
   * - insertion delay ``clk_core``, ``clk_link`` (ns)
     - 2.7 +-0.15
     - 2.758, 2.738
     - 2.758, 2.676
     - 2.702, 2.774
   * - banks early (ns)
     - 0.8 to 1.0
     - 1.029
     - 0.925
     - 0.896
   * - port registers (ns)
     - at most 0.15
     - 0.096
     - 0.114
     - 0.183
   * - leaf reach (um)
     - at most 150
     - 156.1
     - 137.2
     - 140.0
   * - port tree leaf reach (um)
     - at most 150
     - 1,079.5
     - 303.6
     - 303.6
   * - hold cells (% of cell area)
     - at most 8
     - 2.34
     - 1.20
     - 1.22 (354 cells, 27 from the ECO)

Two figures still miss:

- Port registers: ``u_occupancy_report.fill_region[10]_reg`` is 0.183 ns
  after the mean. Its leaf buffer (``clkbuf_leaf_124``) stands at the far
  end of a 0.294 pF net from ``clkbuf_6_55_0``, which round 1 had already
  sized to ``sg13g2_buf_16``; the wire adds 0.169 ns and its slew another
  0.1 ns in the leaf. The ECO's port step sizes buffers only, and the next
  size of the leaf gained nothing.
- Port tree leaf reach: the four link 3 input registers on a far cluster,
  as in R42.
