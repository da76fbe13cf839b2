=================================================
R45: the top's late link taps, trimmed in the ECO
=================================================

R45 is ``make route-top``, ``make clock-report-top`` and ``make
flat-timing`` at 2fce1c6 in a working checkout with its own build folder,
seeded with R44's results of both levels. Only the top's ECO rounds, its
finish and its final timing ran again (15:57 to 16:45, 12 threads). It is a
trial: no sign-off ran on it, and its GDS is still R44's.

Cause read on R44
-----------------

R44's top clock report gave 0.900 ns of skew over both trees (limit 0.8),
and flat timing 0.951 ns. Read on R44's final database at the slow corner,
on extracted wires, three ``clk_link`` registers stood late for two causes:

- The two stages of ``u_reset_link`` (5.783 and 5.787 ns) sit beside the
  clock root, on a register tap with a chain of 15 ``sg13g2_buf_2`` of its
  own, grown at the clock-tree stage to match the port strip's deeper tree.
  Routed, each chain buffer takes 0.105 to 0.147 ns against about 0.08 on
  the placement estimate.
- ``u_link_phase.link_toggle_reg`` (5.738 ns) sits at the west edge, 1.8 mm
  from its tap, at the end of a leg of 14 ``sg13g2_buf_8`` repeaters, each
  0.111 to 0.154 ns routed.

The port strip's ``clk_link`` registers stood at 5.080 to 5.119 ns. The
ECO trimmed each clock's chains to the mean of all its registers, which
moves every register alike and cannot move one tap against the others.

Change
------

``flow/toa_top/eco_clock.tcl``: in the rounds that trim chains (1 and 2),
before the shared and register chains are trimmed, each register tap whose
registers' mean lies more than the chain tolerance after the clock's mean
(0.075 ns in round 1, 0.15 ns in round 2) loses buffers one at a time, the
one whose extracted delay brings it nearest the mean first. The
candidates are the tap's own chain buffers above it, except the first, and
the repeaters of its legs below it, except the last, with no two
neighbouring repeaters in one round.

.. list-table::
   :header-rows: 1

   * - Round
     - Tap
     - Late (ns)
     - Taken out
   * - 1
     - west (``link_toggle``)
     - 0.424
     - 3 leg repeaters
   * - 1
     - near the root (``u_reset_link``)
     - 0.493
     - 4 chain buffers
   * - 2
     - west
     - 0.281
     - 1 leg repeater
   * - 2
     - near the root
     - 0.198
     - 1 chain buffer

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R44
     - R45
   * - skew over both trees, top clock report (ns, at most 0.8)
     - 0.900
     - 0.480
   * - skew over both clocks, flat timing (ns, at most 0.8)
     - 0.951
     - 0.571
   * - ``clk_link`` skew, top clock report (ns)
     - 0.707
     - 0.152
   * - ``clk_core`` skew, top clock report (ns)
     - 0.477
     - 0.480
   * - insertion delay ``clk_core``, ``clk_link`` (ns, 5.1 within 0.15)
     - 5.128, 5.110
     - 5.210, 5.187
   * - port registers (ns, at most 0.15)
     - 0.047
     - 0.045
   * - setup, hold, func slow (ns, flow)
     - +0.094, +0.130
     - +0.090, +0.131
   * - hold, func fast (ns, flow)
     - +0.050
     - +0.050
   * - hold cells
     - 2,075 (3.22%)
     - 2,083 (3.22%)

Both clocks' means came out about 0.08 ns later than R44's, from a chain
buffer that the second round sized and legalization moved 42 um, and the
third round then delayed 145 port registers to that mean. Every figure of
both reports passed. Not run on R45: sign-off, the GDS, the partition's
checks and the models against flat timing.
