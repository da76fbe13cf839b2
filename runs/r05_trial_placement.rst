===========================
R05: trial netlist, placed
===========================

Both levels at commit 28580c7, from an empty build folder with ``make``
(synthesis, floorplan, power grid, scan replacement and stitching, global and
detailed placement with ``repair_design`` and ``repair_timing``, the
partition's placed abstract, then the top on it). Six threads, repeatable at
that count. The figures are at the slow corner with scan flip-flops, clock
gates, 5% derate and 250 ps uncertainty, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Core (um)
     - 965.76 x 1,326.78
     - 4,034.88 x 1,908.90
   * - Starting utilization, macros counted
     - 51.97%
     - 80.20%
   * - Placed utilization
     - 56.55%
     - 81.64%
   * - Cells after placement
     - 21,757
     - 38,379
   * - ``func`` setup WNS / TNS (ns)
     - -0.047 / -0.281
     - +0.013 / 0
   * - ``func`` hold WNS (ns)
     - -0.666
     - -0.634
   * - ``shift`` setup WNS (ns)
     - +16.73
     - +13.54
   * - Global route overflow
     - 857
     - 32
   * - Longest scan chain
     - 357
     - 355
   * - Floorplan and scan rules
     - 42 passed, 0 failed
     - 76 passed, 0 failed

Both levels are within the 0.42 ns (5% of the period) that the trial placement
allows. The worst setup paths::

   partition  Startpoint: u_reset_link.stage_second_reg
              Endpoint: g_link[2].u_link_input.data[1]_reg     -0.047 slack (VIOLATED)
   top        Endpoint: u_slice_merger.backlog[6]_reg           0.013 slack (MET)
   top        Startpoint: u_pool_even.u_macro
              Endpoint: u_overflow_pool.even_capture[58]_reg   (from_macro, met)

The partition's worst path is the link reset's fan-out to the 132 link input
registers, which the clock tree stage will buffer. Hold misses are the
SRAM inputs, for example ``u_sort_writer.even_write_data[22]`` into
``u_bank_even`` at -0.666 ns, which is the macros' input hold at the slow
corner that the ``bank_early`` offset covers once the clock tree is built.

The partition's global route still overflows, mostly on Metal5 and Metal4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           87907         45538           51.80%             1 /  1 / 61
   Metal3          153190         61889           40.40%             2 /  0 / 99
   Metal4          217339         56623           26.05%             1 /  2 / 281
   Metal5          266272         31227           11.73%             4 /  0 / 416
   Total           724708        195277           26.95%             8 /  3 / 857

The average use is low and the overflow sits over the bank stack and at its
pin edges, where a macro leaves only Metal5 free. The global router was given
ten congestion iterations, so this is an estimate. It must be cleared before
detailed routing; the bank channel and the pin access are the place to look.

Not run here: clock tree, routing, extraction, and sign-off timing. The top's
view of the partition is its placed abstract with ideal clocks, so the top's
figures are estimates until the abstract comes from a routed partition.

.. image:: images/toa_top_place.png
   :width: 400

.. image:: images/toa_partition_place.png
   :width: 300
