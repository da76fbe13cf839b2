=======================
R04: scan chain lengths
=======================

The first stitched placements (commit 2c1efd6) put every flip-flop on a
chain, but the scan ports declared in the RTL gave too few chains::

   chain 1 clock clk_core length 560 first u_hit_decoder.open_base[3]_reg ...
   chain 32 clock clk_core length 1166 first u_slice_merger.g_slice_fifo[0] ...

Eight partition chains for 4,052 flip-flops and eight top chains for 8,304
are over the specification's 500. The scan ports were widened to twelve a
partition (``scan_in[11:0]``) and 24 for the top's own logic, so the block has
``scan_in[71:0]`` (commit 0c35dd6). In R05 the partition's chains hold at most
357 flip-flops and the top's at most 355, each within one clock tree, and the
link chains 135 and 148.
