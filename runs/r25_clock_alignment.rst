=====================================================
R25: clock alignment at the partition pins and banks
=====================================================

R24 left the partition signed off and the top's own checks failing on flat
hold, on the banks of copies 2 and 3 and on the top's port registers. R25
finds the causes in R24's layout, changes the flow and the partition's
constraints at each cause, and rebuilds both levels by ``make signoff`` in a
clean checkout.

Diagnosis
---------

Flat hold. A path report of R24's flat timing (``scripts/flat_timing.tcl``
with a report script given as ``EDIT``, func, slow corner) lists 37
endpoints below zero in func and 43 in shift, all in copies 2 and 3 and all
of one kind, each link's input register straight from Q to D of the hit
decoder's ``hit_data`` register:

::

  Startpoint: u_partition_3/g_link[1].u_link_input.data[31]_reg (clk_link)
  Endpoint:   u_partition_3/u_hit_decoder.hit_data[63]_reg (clk_core)
    2.221 ^ clock_clk_link_partition_leaf_323165/X (sg13g2_buf_16)   launch, early
    4.596 ^ u_partition_3/g_link[1].u_link_input.data[31]_reg/CLK
    4.906 v u_partition_3/u_hit_decoder.hit_data[63]_reg/D
    2.555 ^ clock_clk_core_partition_leaf_323143/X (sg13g2_buf_16)   capture, late
    5.151 ^ u_partition_3/u_hit_decoder.hit_data[63]_reg/CLK
    -0.241 library hold time, 0.050 uncertainty
    -0.054 slack (VIOLATED)

(excerpt; the report gives every stage of both trees.) The two partition pins
are 0.334 ns apart on this path. About 0.08 ns of that is the top clocking
``clk_core`` late at copies 2 and 3 (pins at 2.445 and 2.460 ns against
2.370 and 2.369 ns for ``clk_link``, slow, R24's top alone). The rest is the
derate. The top's two trees share no buffer below the block's clock ports,
so flat timing takes the capture tree late (x1.05) and the launch tree early
(x0.95) over the whole 2.4 ns to the pins. The partition times both ports at
one arrival and sees none of this: alone, its slowest link-to-core pair
held with more than 0.15 ns at slow, and 0.093 ns at fast.

Banks of copies 2 and 3. The same late ``clk_core`` at those copies put
their banks 0.77 ns early against the block's mean. The partition itself
gave them only 0.832 ns against the scheduled 0.9 ns. Its ECO trims the bank
chain by whole buffers of about 0.1 ns: the routed banks came 72 ps late,
and taking out the chain's one buffer would have been further off.

Top port registers. The ``uplink_data`` registers were 0.391 ns late. The
first ECO round had put two delay buffers in front of each, and after the
second round's fanout split they were late. No step took the buffers out
again.

Fixes
-----

* 846cb90, ``constraints/toa_partition_func.sdc``: paths between
  ``clk_link`` and ``clk_core`` hold with 0.35 ns of uncertainty (0.05 ns
  for every other path), which covers the top's derate on its 2.4 ns trees
  and a few tens of picoseconds between the pins. The partition's tree stage
  then added 358 hold buffers against R24's 255.
* 846cb90, ``flow/eco.tcl`` and ``flow/toa_top/eco_clock.tcl``: after the
  chain trims, the top's ECO resizes the H-tree buffers below each tree's
  centre (``sg13g2_buf_8`` or ``sg13g2_buf_16``), one at a time, while that
  narrows the spread of the eight partition clock pins by 2 ps or more. On
  R24's database this took the spread from 0.090 to 0.022 ns in 9 s.
* 846cb90, ``flow/toa_partition/eco_clock.tcl``: the partition's ECO resizes
  the bank chain and taps toward the 0.9 ns offset in the same way.
* 6717e55, ``flow/eco.tcl``: a late port register first loses the delay
  buffers that an earlier round put in front of its clock pin, one at a
  time, while that brings it nearer the mean. On R24's top this took the
  ``uplink_data`` registers from up to 0.358 ns late to within 0.05 ns.
* 896a15d, ``flow/eco.tcl``: resized cells that the tree stage had fixed
  (FIRM) are freed for legalization. Without this, the first partition round
  of R25 left the resized bank buffers overlapping their neighbours, and the
  round stopped at the placement check (DPL-0033).

How R25 ran
-----------

``make signoff`` started in a clean checkout at 846cb90. The checkout was
then moved forward to 6717e55 (``flow/eco.tcl`` only) before any stage that
reads that file had started. The partition's first ECO round stopped on
DPL-0033, and the make went on with the routed database as the partition's
final. It was stopped, and 896a15d was pulled into the same checkout (with
85328d2 before it: ``flow/eco.tcl``, ``scripts/signoff.sh`` and the
README). ``make signoff`` then ran again from the partition's
ECO stage. The stages before the ECO were kept by their content keys, which
896a15d does not change. The flow step ended in 11,612 s from that restart.

The sign-off steps then ran by hand, as ``scripts/signoff.sh`` at bf79f64
runs them. At each level a run of the checks that give the record's figures
came first (``--only design,size,structure,placement,parasitics,corners,
slack,routing,power,exceptions,bench --record``), and then the whole run at
the release bars (``--release``). The own checks ran beside the top's run.
The sign-off command refuses ``--release`` together with ``--record``, so the
script at 896a15d (one run with both flags) would have stopped. bf79f64
splits it in two.

Results
-------

Partition (``signoff run signoff/toa_partition.toml --release``):
SIGNOFF PASS, 29 checks passed. Its lock check found no locked limits to compare
in that checkout (N/A), so the lock was compared afterwards in a run of its
own (``--only lock``: pass). Figures:

* setup +0.104 ns (slow, func), hold +0.019 ns (fast, func: the paths
  between the two clocks, judged with the new 0.35 ns);
* IR drop 0.080% (VDD) and 0.093% (VSS);
* DRC 0, LVS 10 of 10, gate-level simulation 24 of 24;
* mutants 26 of 30 and control 19 of 20, coverage 98.4% of lines and
  95.9% of branches;
* cell area 472,043 um2.

Top (``signoff run signoff/toa_top.toml --release``, the lock compared in
the same run): SIGNOFF PASS, 31 checks passed; not applicable: frozen,
rebuilt, faults. Levels reads the partition's release run as PASS. Figures:

* setup +0.091 ns (slow, func), hold +0.045 ns (fast, func and shift);
* IR drop 1.407% (VDD) and 1.189% (VSS), with the partition's 1.488% and
  1.281% summed;
* DRC 0 (590 rules, the partition and the kit's macro as black boxes), LVS
  passes, gate-level simulation passes;
* electrical: 0 pins over at every corner;
* mutants 28 of 30 and control 16 of 20, coverage 99.1% of lines and 97.0%
  of branches;
* cell area 939,687 um2, power 130.58 mW.

The flow's own final stage read setup +0.091 ns and hold +0.045 ns at the
top, as sign-off did, and +0.052 and +0.037 ns at the partition, where
sign-off read +0.104 and +0.019 ns.

Own checks (``make own-checks`` beside the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R25
     - Target
   * - flat hold, func, slow / fast
     - -0.054 / -0.027 ns
     - +0.054 / +0.016 ns
     - at least 0
   * - flat hold, shift, slow / fast
     - -0.061 / -0.029 ns
     - +0.054 / +0.010 ns
     - at least 0
   * - flat setup, func, slow
     - +0.147 ns
     - +0.091 ns
     - at least 0
   * - partition banks early (flat), four copies
     - 0.766 to 0.834 ns
     - 0.853 to 0.886 ns, copies within 0.032 ns
     - 0.8 to 1.0
   * - partition banks early (partition's report)
     - 0.832 ns
     - 0.842 to 0.843 ns
     - 0.8 to 1.0
   * - partition clock pins, spread (top's report)
     - 0.100 ns
     - 0.032 ns (2.502 to 2.534 ns)
     - at most 0.15
   * - top's own registers, ``clk_core`` / ``clk_link``
     - 5.071 / 5.088 ns
     - 5.268 / 5.289 ns (miss)
     - 5.1 +-0.15
   * - skew across both clocks, block (flat)
     - 0.581 ns
     - 0.874 ns (miss)
     - at most 0.8
   * - top port registers from the mean
     - 0.391 ns
     - 0.535 ns (miss)
     - at most 0.15

Scan shift (12 and 72 chains, at most 357 flip-flops) and the four-state
reset (7 and 130 control outputs) pass at both levels, and so does the
partition's clock report. ``make compare-views`` (the partition's timing
models against flat timing) and the own checks' bad-input tests were still
running when this record was written, so R25 gives no figure for them; R24's
compare-views passed (0 of 2,276 pins over 20 ps) with the same
view-writing scripts.

The new misses have one cause, read from the top's ECO log and the clock
paths of the routed top. The second ECO round added a chain buffer to the
``clk_core`` shared chain, which brought the partition pins from 2.440 to
2.540 ns against their 2.541 ns target. The top's own registers hang below
the same chain and went to 5.265 ns with them. Their register chain holds
one buffer, whose removal would overshoot, so it stayed. In the same round
the ``clk_link`` register chain lost a buffer. The estimate on the new
connection, which has no parasitics until it is routed, put those registers
at 5.121 ns; extracted, they sit at 5.289 ns. Against that wrong mean, the
round found ``throttle_mask[66]`` and its neighbours early and put five delay
buffers in front of each (0.535 ns late once routed). The chains are the
coarse element: 0.1 ns steps, timed without wires in the round that makes
them.

Not done: a third trim of the top's register chains. A next run would move
the top's registers by sizing, as the partition pins now are, rather than by
whole chain buffers, and would time the port registers only in a round whose
chains did not change.
