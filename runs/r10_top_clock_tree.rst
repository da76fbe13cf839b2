================================
R10: first clock tree of the top
================================

``flow/cts.sh`` with ``LEVEL=toa_top`` (the ``cts-top`` stage) and
``make clock-report-top``, on the top placed at commit 28035ad and the
partition's placed abstract. That abstract has ideal clocks, so its timing
model carries no insertion delay and every figure here that involves the
partitions is an estimate. Parasitics are estimated from placement.

The tree is built by ``flow/toa_top/clock.tcl``. At each clock mux output the
sinks are split into partition clock pins, pool-bank clock pins and registers.
One H-tree of placed ``sg13g2_buf_8`` per clock reaches the four partitions'
pins with equal legs (repeaters every 300 um or less, a ``buf_16`` above each
pin). The register trees are built by ``clock_tree_synthesis -clk_nets`` on
their taps and the 59 gated nets, and delay buffers bring the gated branches
to the free registers' mean. A shared root chain serves partitions and top, a
late chain takes the registers toward 5.1 ns, and the pool banks' branch is
trimmed to about 0.9 ns early.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Target
     - Result
   * - Top registers, ``clk_core`` / ``clk_link``
     - 5.1 ns
     - 5.119 / 5.123 ns mean
   * - Skew of the top's own registers, both trees
     - 0.8 ns
     - 0.606 ns
   * - Partition clock pins
     - 2.4 ns
     - 3.700 to 3.764 ns, missed
   * - Spread of the eight partition clock pins
     - 150 ps
     - 64 ps
   * - ``bank_early``, ``u_pool_even`` / ``u_pool_odd``
     - 0.8 to 1.0 ns early
     - 0.827 / 0.829 ns
   * - Own port registers from the mean
     - 150 ps
     - 343 ps, missed
   * - Hold buffers
     - 8% of cell area
     - 7.40% (4,290 cells)
   * - ``func`` setup / hold WNS, slow
     - 
     - -0.189 / +0.049 ns
   * - ``func`` setup / hold WNS, fast
     - 
     - +1.562 / +0.066 ns
   * - ``shift`` setup / hold WNS, slow
     - 
     - +11.776 / +0.049 ns

The partition pins arrive late because the abstract loads each partition
clock pin with the partition's whole unbuffered clock net, 5.4 pF, more than
any cell may drive, so the leaf buffer alone takes 1.64 ns. The stage grows
its chains by measurement, so it re-aims at 2.4 ns once the abstract comes
from the partition's clock-tree database. 1,782 of the 4,290 hold buffers sit
behind partition outputs whose paths launch at 3.7 ns with no internal
latency, so the hold-buffer share is expected to fall with real views.

``scripts/clock_report.tcl`` counts the four partition instances among the
registers, at their pin arrival, so it reports a skew of 1.769 ns and a port
register offset of 1.362 ns here. The figures above for the top's own
registers come from a query of their clock pins alone. The script must judge
the partition pins apart from the top's registers; that is open.

The worst setup path at slow is ``u_slice_merger.u_info.read_pointer`` to
``u_slice_merger.backlog[6]``, 7.55 ns of logic with the capture clock 0.39 ns
earlier than the launch.

``scan_en`` has no buffer because both modes hold it by case analysis, and its
clock-gate SCE pins report max-slew misses. That is open for the sign-off
electrical check.
