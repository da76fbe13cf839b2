=====================================
R03: top placement and the spill path
=====================================

The first top placement on the partition's placed abstract (commit 39181cd,
``make place-top``) missed the period by 3.5 ns.

::

   Startpoint: u_spill_arbiter.g_queue[3].u_queue.read_pointer[0]_reg
   Endpoint: u_overflow_pool.region_dropped[15]_reg
   ...
     ^ _29208_/Y (sg13g2_nor4_1)          1.661    9.512
   11.240   data arrival time
   -3.491   slack (VIOLATED)
   setup_tns_ns -1120.210

676 endpoints failed. Grouped by start and end, every group worse than
-0.42 ns ran from a spill queue head through the pool region lookup to the
pool's region state:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst slack (ns)
   * - spill queue to ``region_dropped``
     - 128
     - -3.491
   * - spill queue to ``region_hits``
     - 128
     - -2.592
   * - spill queue to ``region_count``, ``region_full``
     - 128
     - -2.159
   * - spill queue to bank enables and data
     - 68
     - -1.796
   * - merger ``u_info`` to ``backlog``
     - 6
     - -0.705

In one cycle the arbiter read four queue heads, looked up each head's pool
region (busy, tag, full), tested bank conflicts, ran the round robin, muxed
the granted head and updated the region's counts with saturation, about 30
cell levels.

The arbiter now grants from each head's busy flag and tag (with a bypass for
the grant in flight) and applies the grant a cycle later, when the region's
full flag and word count are current (commit 2c1efd6). The merger works out
both backlog values ahead of the slice-done decision, and the partition's
sort writer precomputes the twelve ordered head pairs beside its pick. An
unplaced check of the same netlists gave the worst spill path 9.03 ns before
and 6.05 ns after. The placed result is R05.
