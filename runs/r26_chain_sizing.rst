==============================================
R26: top clock chains sized on extracted wires
==============================================

R25 left both levels signed off and three figures of the top's own clock
failing: its registers' insertion delay (5.268 and 5.289 ns), the block's
skew across both clocks (0.874 ns) and its port registers (0.535 ns). R26
changes the top's ECO clock steps alone (``flow/toa_top/eco_clock.tcl``,
3b879ed) and runs ``make signoff`` again.

Fix
---

3b879ed, ``flow/toa_top/eco_clock.tcl``:

* The first ECO round trims whole chain buffers, each chain at its own
  tolerance. A later round first sizes the chain buffers (``sg13g2_buf_1``
  to ``sg13g2_buf_16``, refusing a size that takes a chain buffer's output
  slew over 0.2 ns or its own slew before the search): the shared chain
  toward the partition pins' time, the late, register and tap-delay chains
  toward the registers' insertion delay (the mean read on every 32nd
  register, plus the offset the whole set had from that sample), the bank
  chain toward the banks' offset. It trims whole buffers only where a chain
  still misses by more than 0.15 ns. Sizing keeps every wire as routed, so
  the figures the round reads stay extracted.
* The port registers are timed only below clock nets that the round's chain,
  tap and tree edits left as they were routed (a signature of every net's
  connections before those edits and before the port steps). A register
  below a changed net waits for the next round.
* After the delay step the late step runs again, which takes out a delay
  buffer that overshoots; the fanout split moved after the port steps.

Tested beforehand on R25's second-round input, where the sizing took the
``clk_core`` registers from 5.178 to 5.104 ns and ``clk_link`` from 5.258 to
5.150 ns in the session.

How R26 ran
-----------

``make signoff`` in a clean checkout at 3b879ed, with ``build/`` a copy of
R25's build. Every stage up to the top's detailed route was up to date by
its content key (the log's "is up to date" lines); the top's ECO rounds,
final stage, GDS and views ran new. The flow step took 3,821 s, the record
runs and ``--release`` runs of both levels followed, and the own checks ran
beside the top's ``--release`` run (3,916 s). ``make signoff`` ended with
``signoff: 5 passed, 1 failed`` (the own checks).

ECO log of the second round (``build/toa_top/logs/5_3_eco_2.log``, excerpt)::

  timing: eco clock chains before sizing: clk_core partition pins 2.437, registers 5.164, banks 4.267, clk_link partition pins 2.521, registers 5.140 ns; targets: partition pins 2.541, registers 5.1, banks 0.9 before them
  timing: eco clock chains after sizing: clk_core partition pins 2.539, registers 5.122, banks 4.222, clk_link partition pins 2.568, registers 5.103 ns
  timing: eco clock late port register u_throttle_output.throttle_mask[66]_reg 0.380 ns late: clkbuf_3_1_0_clock_clk_link_register_tap_west_out22962 to sg13g2_buf_16, 0.145 ns earlier
  timing: eco clock late port register u_throttle_output.throttle_mask[66]_reg 0.235 ns late: clkbuf_2_0_0_clock_clk_link_register_tap_west_out22962 to sg13g2_buf_16, 0.015 ns earlier
  timing: eco clock port register u_throttle_output.throttle_mask[55]_reg 0.167 ns early, 2 buffers
  timing: eco clock port registers: 217, mean 5.121 ns, 101 buffers

The flow kept the second round's database (worse slack +0.036 ns).

Results
-------

Partition (``signoff run signoff/toa_partition.toml --release``):
``SIGNOFF PASS toa_partition: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. Every partition stage was R25's, and its figures are
R25's (setup +0.104 ns, hold +0.019 ns, cell area 472,043 um2).

Top (``signoff run signoff/toa_top.toml --release``): ``SIGNOFF PASS
toa_top: 31 passed; not applicable: frozen, rebuilt, faults``. Setup
+0.102 ns, hold +0.036 ns, cell area 937,733 um2, power 130.24 mW, IR drop
1.359% (VDD) and 1.162% (VSS), DRC 0, LVS passes.

Own checks (``build/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R25
     - R26
     - Target
   * - top's own registers, ``clk_core`` / ``clk_link`` (top's report)
     - 5.268 / 5.289 ns
     - 5.119 / 5.184 ns
     - 5.1 +-0.15
   * - skew across both clocks, block (flat)
     - 0.874 ns
     - 0.613 ns
     - at most 0.8
   * - top port registers from the mean
     - 0.535 ns
     - 0.238 ns (miss: ``throttle_mask[55]`` +0.238, ``[66]`` +0.218)
     - at most 0.15
   * - partition clock pins, spread (top's report)
     - 0.032 ns
     - 0.071 ns (2.521 to 2.592 ns)
     - at most 0.15
   * - partition banks early (flat), four copies
     - 0.853 to 0.886 ns
     - 0.790 to 0.834 ns (miss: copy 1, 0.790 and 0.791 ns)
     - 0.8 to 1.0
   * - flat insertion delay, every copy, ``clk_core``
     - 5.147 to 5.201 ns
     - 5.192 to 5.235 ns; the top's own 5.119 ns
     - 5.1 +-0.15
   * - flat setup / hold, func, slow
     - +0.091 / +0.054 ns
     - +0.102 / +0.054 ns
     - at least 0
   * - flat hold, func, fast; shift, slow / fast
     - +0.016; +0.054 / +0.010 ns
     - +0.036; +0.054 / +0.036 ns
     - at least 0

Scan shift and the four-state reset pass at both levels, the partition's
clock report passes, and ``make compare-views`` passes (0 of 2,276 pins
over 20 ps at slow and fast, setup and hold; worst difference 14 ps). The
bad-input tests each failed, as they must.

Diagnosis of the two misses
---------------------------

A path report of the routed top (slow corner, extracted) gives both port
registers' clock paths.

``throttle_mask[55]``: two delay buffers went in at 0.167 ns early in the
session. Routed, they took 0.169 and 0.199 ns, each driving 27 to 28 fF. The
step counts each buffer at 0.1 ns; across R26's 101 delay buffers the
extracted delay was 0.102 to 0.199 ns, 0.120 ns on average (slow corner).
One buffer would have left the register about 0.05 ns late.

``throttle_mask[66]``: its leaf buffer, ``clkbuf_3_1_0`` of the west
``clk_link`` tap, drives 507 fF of wire; the far end sees a 0.544 ns slew,
and ``clock_split_45`` (a ``sg13g2_buf_8`` that clocks this register alone)
takes 0.277 ns from it. Sizing the two buffers above it to ``sg13g2_buf_16``
took 0.160 ns off, and no further size was left.

Copy 1's banks: flat timing measures each bank clock pin against the
block's mean over every register of its clock. The partitions' registers
sat at 5.192 to 5.235 ns and the top's own at 5.119, so the block's mean
(5.183 ns) lay below copy 1's (5.235); that copy's banks were 0.842 ns
before its own registers (as in the partition's report) and 0.790 ns before
the block's mean. The cause is the target the top's ECO gives the partition
pins: 5.1 ns less the partition's insertion delay from its latency report,
2.559 ns. That report takes each register's latency midway between early
and late arrival, as the port budgets do; the clock figures take the late
arrival, which the 5% derate puts at 2.687 ns. The pins were aimed
0.128 ns late, at 2.541 ns instead of 2.413.

Fix for the next run
--------------------

c9b97f2, ``flow/toa_top/eco_clock.tcl``:

* the partition pin target is the block's insertion delay less the
  partition's late insertion delay, the midway figure scaled by
  late / ((early + late) / 2) from the top's constraints, which must derate
  cells and nets alike (2.413 ns);
* a port register still late after sizing loses the one-load buffer in front
  of its clock pin, where that brings it nearer the mean;
* the round's delay buffers in front of one port register are cut to one for
  each 0.12 ns of earliness, one at least.

On R26's second-round input (a session of ``flow/eco.tcl``, round 2, with
the new file), the sizing brought the ``clk_core`` pins to 2.413 ns and
``clk_link`` to 2.459 ns, the balance step put all eight pins within 2.405 to
2.426 ns, three one-load buffers came out (``throttle_mask[66]`` 0.239 ns
late, its buffer 0.287 ns), fourteen registers kept one delay buffer of two,
and hold repair ended at +0.050 ns (session estimate) with 112 buffers.
The session was stopped at its detailed route; R27 is the whole run.
