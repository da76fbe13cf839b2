===========================================
R08: scan shift and four-state reset checks
===========================================

Commit 28035ad. The project's own scripts, on the placed databases and the
synthesized netlists.

``scripts/scan_shift.sh`` writes the level's netlist with OpenROAD and
simulates it in Icarus with the kit's cell models, in mode ``shift`` with both
resets held high. Every chain gets a pattern that starts 0011 and continues
pseudo-randomly, so every stage holds both values, the reset synchronizer
stages included (design review R7). Each chain's length is measured and
every ``scan_out`` bit is compared with the pattern.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Wrong bits
   * - ``toa_partition`` (3_place.odb)
     - 12
     - 135, 357 (ten), 347
     - 0
   * - ``toa_top`` with the partition's netlist in its four instances
     - 72
     - 48 partition chains as above, 355 (22), 346, 148
     - 0

``scripts/reset_x.sh`` simulates the synthesized netlist in Icarus from every
register unknown, with both clocks running, both resets held for 8 link
cycles and ``rst_link_n`` released 4 link cycles before ``rst_core_n``. Over
the next 400 core cycles no control output was X or Z: at the partition its
valid, mark, pair and last outputs, at the top ``uplink_valid``,
``uplink_marker`` and the 128 ``throttle_mask`` bits. The data inputs are
held at 0 rather than X, so the run shows that reset clears the control
state, not that the design ignores unknown inputs.

Each script fails on its committed bad input (``make test-scan-shift``: a
chain with a flop left out, reported as length 356 of 357, and a chain with
its scan input cut; ``make test-reset-x``: ``spill_valid`` replaced by an
unknown value, unknown in 400 of 400 cycles) and stops with status 2 when it
cannot run.
