Surviving mutants
=================

The mutation check of the sign-off tool draws mutants from the RTL of each
level and runs the testbench on each one. A mutant that no run fails is a
survivor. You answer a survivor with a directed case that fails on it, or
with a reason why no test at the block's ports can see it.

The case ``slot_pairs`` is written by the reference model like every other
case (``python3 model/toa_model.py --write slot_pairs``). It runs as an extra
bench of both sign-off configurations, because the bench already holds its
limit of twelve runs. An extra bench counts for the mutation check but not at
a release. The case has three parts:

* The spill limit is set to 1 under light traffic that never spills. No
  partition may throttle, so ``throttle_mask`` must stay 0.
* In partition 3, a lone hit on link 14 moves the sort writer's round-robin
  pointer to link 15. Links 15 and 14 then offer hits of two regions whose
  slot counts have the same parity, so the writer can take only one of them
  in that cycle.
* With W at 8 and the thresholds off, every partition fills one region to
  slot 63. The last pair of that region is then led by each link in turn,
  so the hit in slot 63 goes to the bank and its partner to spill.

The bench's own checks pass on ``slot_pairs``: every slice leaves as the
model has it. The coverage run, which keeps the RTL's assertions, stops on it
at 10.6 us in ``u_partition_0`` on the sort writer's mark-queue assertion
(``sort_writer.sv``, line 310), with the RTL before and after the registered
mark-ready flag alike (R16). With the thresholds off and every region
spilling past slot 63, the spill path stalls while slices keep closing, and
a seventeenth close mark meets the full queue of sixteen. The RTL has no
defined outcome for that mark. The case stays in, and the miss is listed in
``signoff/pending`` at both levels.

Killed mutants
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Failure in ``slot_pairs``
   * - Partition
     - ``occupancy_report.sv:17``, ``fill_spill[1]`` stuck at 1
     - The partition reports a spill fill of at least 2, which is over the
       spill limit of 1. ``throttle_mask`` then differs from the model.
   * - Partition
     - ``sort_writer.sv:194``, ``head_last`` never true for one link
     - The pair at slot 63 counts both hits into the bank, so the region
       holds 65 slots. The reader sends a stale word and hits are sent
       twice.
   * - Top
     - ``sort_writer.sv:213`` in ``u_partition_3``, ``second_write`` of
       links 3 and 2 into region 4 stuck at 1
     - The second pick is counted in region 4 although it was not written,
       so the slice carries an unwritten slot (hits 3 against the model's
       2).

Mutants that no port test can judge
-----------------------------------

``reset_sync.sv:20`` in ``u_partition_0.u_reset_link`` inverts the reset
input on the test-mode bypass only. With ``test_mode`` high every flip-flop is
clocked by ``clk_scan`` and the port behaviour is not specified. The
testbench holds ``test_mode`` at 0, as functional operation requires.

``occupancy_predictor.sv:89`` removes the reset of ``over_always``. That
register is loaded from the configured threshold in every cycle, reset or
not. It can differ from the reset value only in the first cycle of a core
reset. In that cycle every register that reads it is held in reset, and
``open_regions`` stays 0 until the new run starts.

``config_decoder.sv:104`` lets the data word of a W packet be written in the
one core cycle in which ``link_reset_active`` rises. That word is sampled at
the second link edge after ``rst_link_n`` falls. *Dandelion-TOA interface*,
section Resets, leaves the words at the first two edges free to be accepted
or ignored, so both outcomes conform. A test that judged this word would
test a choice that the specification leaves open.

Mutants not yet killed
----------------------

The following survivors can change what the ports show, but no case reaches
the conditions yet. The conditions were worked out from the RTL and were not
simulated.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - What a test would need
   * - Top
     - ``slice_control.sv:85``, ``release_first`` stuck at 1
     - The run starts one link period early, but only when ``rst_core_n``
       rises in the third core cycle of a link period. The testbench changes
       its resets 1 ns after a link edge, where both versions start at the
       same edge. A case would need the core reset released in each of the
       three core phases.
   * - Top
     - ``sort_writer.sv:209`` in ``u_partition_1``, pair of a spilling head
       and a banked head of equal parity refused
     - The second hit is written one cycle later, to the same place. Hits
       are lost only when the staging FIFOs of partition 1 overflow under a
       sustained mix of spilled and banked hits.
   * - Top
     - ``stage_fifo.sv:60``, mark count of entry 7 of FIFO 3 in partition 0
       off by two
     - A close mark can complete while FIFO 3 still holds hits of the
       closing slice. The case must keep those hits queued until the slice
       reader has answered the region, while the round-robin writer drains
       all four FIFOs at the same pace.
   * - Partition
     - ``region_counters.sv:24``, stage drops of link 1 counted against
       region 0
     - The slice of region 0 reports wrong drop counts. Stage drops need a
       full staging FIFO, which takes a region spilling at the full link
       rate for longer than a slice is open.
   * - Partition
     - ``throttle_mask.sv:108``, bit 0 of ``passed_before`` held at 0
     - The throttle release can come one core cycle earlier. The partition
       masks the hits of the same link edge either way, so a change can show
       only at the edge where ``throttle_mask`` falls. The testbench judges
       the mask only where it holds for five edges.
   * - Partition
     - ``sort_writer.sv:92``, ``pending`` of one FIFO cleared while running
     - A close mark that passes this FIFO before the others is forgotten,
       and the slice is read out one close later. The slice's hits and
       counts are unchanged, and no latency is specified.
