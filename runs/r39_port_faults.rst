===============================================================
R39: function checks of the block-port change, before and after
===============================================================

R39 is the function side of a change to the RTL, the bench and the
documents after release 1.6. It covers six faults at the block ports that
lose or misplace data with input that the documents allow, the hold-cell
count of the clock report, and two scan-chain comments. R39 ran the bench
cases on release 1.6's RTL (tag ``v1.6``) and on the head, and ``make ci``
(``.ci/run`` with an empty HOME) in a clean clone of the head. No clock tree,
routing or sign-off has run on this RTL; R40 is a trial of the partition's
flow on it.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault on release 1.6
     - Cause
     - Mend
   * - Queued slices leave at most one per nine cycles, and a slice of 9 to
       16 words from one partition takes one cycle more than its words. At
       1.8 hits per core cycle of random traffic, 952 of 21,600 hits were
       throttled.
     - The merger issued a request only after the previous slice's header
       was built, the reader looked up the next request only after
       streaming the current slice, and the read-out credit loop has nine
       stages against eight credits.
     - The merger keeps four requests outstanding and seven built headers,
       the reader answers one request per cycle and streams slices back to
       back, and ``SLICE_FIFO_DEPTH`` is 9.
   * - Slices with the same number and region are mixed while the merger
       lags (after a counter reset, or 64 slices apart), in the region
       table, the late-count store and the pool.
     - Slices were told apart by number and region alone.
     - A 5-bit epoch beside the region names each slice among 512
       consecutive closes. The region table, the late-count store, the
       reader, the pool tags and the pool claims compare it.
   * - The backlog never drains once 128 closed slices wait.
     - The reader's count of passed close marks was 7 bits wide.
     - 9 bits, for the interface's limit of 240 waiting slices.
   * - ``FORCED_MASK`` acts one link edge before its boundary.
     - The masks were loaded at the window step of the boundary edge.
     - Their writes and load run one link cycle later.
   * - Legal traffic with ``uplink_ready`` at 1 overruns a partition's mark
       queue (assertion in ``u_sort_writer.u_marks``).
     - Under the backlog condition the throttle sent only the busy groups,
       and a spill word that waited for its pool region held back the
       partition's close marks.
     - A partition throttled for its spill or the backlog condition gets
       all 32 mask bits, and the pool refuses and counts a word whose
       region holds another slice or is claimed by an older close.
   * - A counter reset under load throttles hits (17 to 40 over six seeds).
     - The W + 1 closes of the reset passed ``BACKLOG_LIMIT``.
     - The predictor leaves the burst closes that the block issues out of
       the backlog until as many slices have passed on.

Bench cases before and after
----------------------------

``scripts/bench_cases.sh`` runs every case under ``tests/cases`` with the
head's bench. The "before" column is the head's bench and cases with
release 1.6's ``rtl/`` checked out in its place (error counts from the
bench's summary line).

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.6 RTL
     - Head
   * - ``readout_queue`` (queued slices after a stall, with and without hits)
     - fail, 569 errors (idle uplink cycles), close to marker 276 cycles
     - pass
   * - ``readout_stream`` (one partition, 17 to 32 hits a slice)
     - fail, 195 errors (idle cycles, 16 inside slices)
     - pass
   * - ``backlog_drain`` (145 slices wait after a 1,752-cycle stall)
     - fail, 3,275 errors
     - pass
   * - ``workload`` (1.8 hits per core cycle, random, 4,000 crossings)
     - fail, 2,514 errors, 952 hits lost, close to marker 66 cycles
     - pass, 0 lost, close to marker 20 cycles
   * - ``run_alias`` (counter reset onto an unsent slice's number and region)
     - fail, 47 errors, the old slice 6 sent with 160 hits
     - pass
   * - ``slice_alias`` (slices s and s + 64, late-count store)
     - fail, 222 errors
     - pass
   * - ``forced_edge`` (forced masks set and cleared at a boundary)
     - fail, 6 errors (the hit of edge b - 1 follows the new value)
     - pass
   * - ``group_rounds`` (16 links, 20 edges a slice, rotating groups)
     - fail, mark queue assertion in ``sort_writer``
     - pass
   * - ``reset_load`` (counter resets at 1.5 hits per core cycle)
     - fail, 32 errors, 12 hits throttled
     - pass
   * - ``mark_order``, ``pool_overtake`` (held uplink, pool reuse)
     - fail, 165 and 104 errors (throttle bits of the new rule)
     - pass
   * - ``free_pairs`` (two regions freed in one cycle)
     - fail, 2 errors
     - pass
   * - ``pool_claim`` (pool region 7 free while its older slice waits)
     - not run
     - pass
   * - the 17 other cases
     - pass
     - pass

The read-out figures measured with a separate trace of the merger
(not committed): after a 240-cycle stall, 0 idle cycles between the 16
queued slices (release 1.6: 27 to 37 over six seeds); 123 queued empty
slices leave in 123 cycles (release 1.6: 1,060); the largest backlog at 1.8
hits per core cycle is 4 slices.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (R37)
     - Head
   * - Partition cells (flops)
     - 15,260 (4,053)
     - 14,443 (4,079)
   * - Top's own cells (flops)
     - 27,907 (8,401)
     - 29,044 (9,289)
   * - Partition starting utilization
     - 51.97% (at the RTL freeze)
     - 51.95%

The first version of the change gave 16,106 partition cells and a starting
utilization of 54.13%, which the floorplan check (52% within one point)
refused. The epoch made the region table's 6-bit slice tags, the slice
number in the late-count store and the request queue, and the epoch bits
in each spill FIFO entry redundant; removing them brought it back. The
pool's 6-bit slice tags went for the same reason (top 29,474 to 28,608
cells before the deeper header queue).

CI
--

``.ci/run`` with an empty HOME and ``CI_JOBS=6`` in a clean clone at ad1aaea
passed 11 of 11 steps in about 22 minutes (function checks of the
partition 125 s and of the top 458 s, ``make bench-cases`` 28 s, the
partition's flow through placement 125 s, the top through placement 437 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Mutants caught, all and control (with the extra benches)
     - 28 of 30 (93.3%), 20 of 20
     - 26 of 30 (86.7%), 17 of 20 (85%)
   * - Mutants, by the design's own bench
     - 86.7%, 90.0%
     - 86.7%, 75.0%
   * - Coverage, lines and branches (own bench)
     - 98.4%, 97.0% (98.4%, 95.8%)
     - 99.4%, 97.5% (99.0%, 96.2%)

The survivors were answered afterwards: ``pool_claim`` catches
``slice_merger.sv:428`` (pool region 7 always open), and a rerun of the top's
coverage and mutants at 3842114 caught 27 of 30 (90%) and 17 of 20. The
reason for ``slice_control.sv:197`` is written in *Surviving mutants*; ``slice_reader.sv:211`` (the 255 limit of the dropped count) stays
open without a test. The bench cases on release 1.6's RTL above ran at
ad1aaea's bench, before ``pool_claim`` existed.

The same CI at eaa20a0, which adds ``pool_claim``, the mutant notes and
these records, passed 11 of 11 steps in 1,168 s of steps: partition
mutants 93.3% and 100%, top 90.0% and 85.0%, coverage as above.

Not run
-------

The head is not laid out beyond R40's trial, and no sign-off, gate-level
simulation, power or own check on a layout has run on it. The clock
report's new hold-cell lists and its bad case
(``tests/cases/clock_report_unlisted_hold.tcl``) have not run, since they
need a routed database from the head's flow.
