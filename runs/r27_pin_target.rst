=================================================
R27 and R28: partition pin target on late arrival
=================================================

R27 is ``make signoff`` in a clean checkout at c9b97f2, with ``build/`` a
copy of R26's build, so that only the top's ECO rounds and the stages after
them ran new. It tried the three fixes of R26's record: the partition pins
aimed at 2.413 ns, one-load clock buffers taken out in front of late port
registers, and the round's delay buffers cut to one per 0.12 ns of
earliness. Its make was stopped after the flow step, and the top's clock
report and flat timing were run on its layout by hand
(``make clock-report-top``, ``make flat-timing``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R27
     - Target
   * - partition banks early (flat), four copies
     - 0.790 to 0.834 ns (miss)
     - 0.812 to 0.862 ns, copies within 0.048 ns
     - 0.8 to 1.0
   * - partition clock pins (top's report)
     - 2.521 to 2.592 ns
     - 2.371 to 2.450 ns
     - 2.4 ns planned, spread at most 0.15
   * - flat insertion delay, ``clk_core``, block
     - 5.183 ns
     - 5.056 ns
     - 5.1 +-0.15
   * - top's own registers, ``clk_core`` / ``clk_link``
     - 5.119 / 5.184 ns
     - 5.055 / 5.227 ns
     - 5.1 +-0.15
   * - skew across both clocks, block (flat)
     - 0.613 ns
     - 0.861 ns (miss)
     - at most 0.8
   * - top port registers from the mean
     - 0.238 ns (miss)
     - 0.601 ns (miss: ``throttle_mask[66]`` +0.601, ``[55]`` +0.342,
       ``[30]`` +0.252, ``[106]`` +0.235)
     - at most 0.15
   * - flat setup / hold, func, slow; hold, func, fast
     - +0.102 / +0.054; +0.036 ns
     - +0.102 / +0.054; +0.029 ns
     - at least 0

The partition pin target did what it was meant to: the banks of every copy
came 0.812 ns or more before the block's mean. The port registers got
worse, for two reasons read from the second round's ECO log.

``throttle_mask[66]`` lost its one-load buffer (``clock_split_45``) at
0.211 ns late, as planned. Its clock pin then sat on the leaf buffer's net
at a point with no extracted wire, so the delay step that followed read it
0.376 ns early and put four delay buffers in front of it (three kept)::

  timing: eco clock late port register u_throttle_output.throttle_mask[66]_reg 0.211 ns late: clock_split_45, its only load, taken out, 0.287 ns
  timing: eco clock port register u_throttle_output.throttle_mask[66]_reg 0.376 ns early: 4 delay buffers, 3 kept

``throttle_mask[55]``, ``[30]`` and ``[106]`` read 0.176, 0.186 and about
0.15 ns early and took two buffers each. The delay step times each
register in turn, and a buffer put in on a leaf net leaves that net without
its extracted wire for the rest of the round, so every register that it
reads later on the same net comes out early by that net's wire delay. The
count cut of c9b97f2 read the same unannotated arrival and kept both.

Fixes
-----

* 4d07a70: the net that takes a bypassed register's clock pin counts as
  changed for the rest of the round, so no register below it gets delay
  buffers in that round.
* 1a8cc6d and 45d2401: every port register's earliness is read once before
  the delay step, on extracted wires, and the delay buffers in front of each
  are then cut to one per 0.12 ns of that earliness, none where it was
  within 0.1 ns.

R28 (4d07a70) was stopped in its first ECO round, once the second cause
above was found, and gave no figures. On R26's second-round input, a
session of ``flow/eco.tcl`` with 45d2401 left 16 port registers below the
two bypassed nets untimed for the round, read ``throttle_mask[63]`` at
0.099 ns early before the delay step (the step had put a buffer in front of
it), and cut 15 buffers. R29 is the whole run.
