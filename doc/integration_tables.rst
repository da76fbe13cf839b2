=====================================
Dandelion-TOA integration tables, R37
=====================================

Generated file: the output of ``make integration-tables``
(``scripts/integration_tables.tcl``) on R37's build, copied below this
header with each level's title naming R37. It measures the final databases of both levels, checks them
against their LEF views and the scan shift log, and marks each figure with
the run column "build", which here means R37. Make it again from a build
rather than edit it.

toa_partition, R37 build
========================

Outline 968.64 x 1,334.34 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Position (um)
     - Run
   * - South
     - ``hit_data``, ``hit_valid``
     - 132
     - Metal4
     - x 9.45 to 958.71
     - build
   * - North
     - ``cfg_close_region``, ``cfg_close_slice``, ``cfg_close_valid``, ``cfg_current_slice``, ``cfg_link_enable``, ``cfg_open_base``, ``cfg_region_offset``, ``clk_core``, ``clk_link``, ``rst_core_n``, ``rst_link_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``slice_credit``, ``slice_data_last``, ``slice_data_pair``, ``slice_data_valid``, ``slice_req_region``, ``slice_req_slice``, ``slice_req_valid``, ``slice_rsp_valid``, ``spill_credit``, ``spill_mark``, ``spill_pair``, ``spill_valid``, ``test_mode``, ``throttle_mask``, ``fill_recent``, ``fill_region``, ``fill_spill``, ``group_hit``, ``slice_data``, ``slice_rsp_dropped``, ``slice_rsp_hits``, ``slice_rsp_throttled``, ``spill_data``, ``spill_region``, ``spill_slice``
     - 441
     - Metal4
     - x 3.26 to 479.62
     - build

- Pins on Metal4 are 0.20 x 0.72 um.

Power
-----

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Layer, direction
     - Width, pitch
     - Run
   * - VSS
     - 13, x 38.14 to 947.54 um
     - TopMetal1, vertical
     - 2.20 um, 75.60 um (12)
     - build
   * - VDD
     - 12, x 75.94 to 909.74 um
     - TopMetal1, vertical
     - 2.20 um, 75.60 um (11)
     - build

- VSS straps run y 3.15 to 1,330.78 um.
- VDD straps run y 3.56 to 1,331.19 um.

Scan
----

12 chains, the longest of 357 flip-flops, so 357 shift cycles load every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flip-flops each
     - Total
     - Run
   * - 0
     - ``clk_link``
     - 135
     - 135
     - build
   * - 1 to 10
     - ``clk_core``
     - 357
     - 3,570
     - build
   * - 11
     - ``clk_core``
     - 348
     - 348
     - build

.. list-table::
   :header-rows: 1

   * - Partition chain k
     - Clock tree
     - Flip-flops
     - First (next to ``scan_in``)
     - Last (drives ``scan_out``)
     - Run
   * - 0
     - ``clk_link``
     - 135
     - ``g_link[0].u_link_input.data[10]_reg``
     - ``g_link[0].u_link_input.data[4]_reg``
     - build
   * - 1
     - ``clk_core``
     - 357
     - ``u_hit_decoder.hit_data[12]_reg``
     - ``u_hit_decoder.tag[60]_reg``
     - build
   * - 2
     - ``clk_core``
     - 357
     - ``u_hit_decoder.tag[1]_reg``
     - ``u_hit_decoder.tag[2]_reg``
     - build
   * - 3
     - ``clk_core``
     - 357
     - ``u_hit_decoder.tag[84]_reg``
     - ``u_hit_decoder.tag[86]_reg``
     - build
   * - 4
     - ``clk_core``
     - 357
     - ``u_hit_decoder.tag[79]_reg``
     - ``u_hit_decoder.tag[81]_reg``
     - build
   * - 5
     - ``clk_core``
     - 357
     - ``u_hit_decoder.late_flag[2]_reg``
     - ``u_hit_decoder.close_valid_reg``
     - build
   * - 6
     - ``clk_core``
     - 357
     - ``u_slice_reader.u_late.g_entry[5].stored[7]_reg``
     - ``u_hit_decoder.mark_slice[1]_reg``
     - build
   * - 7
     - ``clk_core``
     - 357
     - ``u_sort_writer.u_marks.g_entry[9].stored[4]_reg``
     - ``u_sort_writer.u_marks.g_entry[11].stored[4]_reg``
     - build
   * - 8
     - ``clk_core``
     - 357
     - ``u_sort_writer.u_marks.g_entry[4].stored[9]_reg``
     - ``u_spill_requester.u_queue.g_entry[2].stored[52]_reg``
     - build
   * - 9
     - ``clk_core``
     - 357
     - ``u_spill_requester.u_queue.g_entry[1].stored[52]_reg``
     - ``u_spill_requester.u_queue.g_entry[5].stored[53]_reg``
     - build
   * - 10
     - ``clk_core``
     - 357
     - ``u_spill_requester.u_queue.g_entry[1].stored[62]_reg``
     - ``u_spill_requester.u_queue.g_entry[0].stored[62]_reg``
     - build
   * - 11
     - ``clk_core``
     - 348
     - ``u_spill_requester.u_queue.g_entry[1].stored[30]_reg``
     - ``u_hit_decoder.open_base[2]_reg``
     - build


toa_top, R37 build
==================

Outline 4,037.76 x 1,916.46 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Position (um)
     - Run
   * - South
     - ``hit_data``, ``hit_valid``
     - 528
     - Metal4
     - x 30.57 to 4,005.27
     - build
   * - West
     - ``cfg_data``, ``cfg_valid``, ``throttle_mask``
     - 145
     - Metal3
     - y 1,399.71 to 1,899.81
     - build
   * - North
     - ``uplink_data``, ``uplink_marker``, ``uplink_ready``, ``uplink_valid``, ``clk_core``, ``clk_link``, ``clk_scan``, ``rst_core_n``, ``rst_link_n``
     - 72
     - Metal4
     - x 1,963.53 to 2,073.75
     - build
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 146
     - Metal3
     - y 1,400.60 to 1,724.20
     - build

- Pins on Metal4 are 0.30 x 1.00 um.
- Pins on Metal3 are 0.72 x 0.20 um.
- Clock and reset pins: 5, x 2,016.33 to 2,022.87 um.
- With ``uplink_valid``, ``uplink_marker`` and ``uplink_ready``: 8, x 2,012.97 to 2,024.31 um.
- ``uplink_data[63:32]`` lies west of them.
- ``uplink_data[31:0]`` lies east of them.

Power
-----

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Layer, direction
     - Width, pitch
     - Run
   * - VSS
     - 26, y 3.26 to 1,857.08 um
     - TopMetal2, horizontal
     - 2.20 um, 75.60 um (24), 37.22 um (1)
     - build
   * - VDD
     - 26, y 7.46 to 1,894.88 um
     - TopMetal2, horizontal
     - 2.20 um, 75.60 um (24), 70.82 um (1)
     - build

- VSS straps run x 1.44 to 4,036.32 um.
- VDD straps run x 1.44 to 4,036.32 um.

Scan
----

72 chains, the longest of 359 flip-flops, so 359 shift cycles load every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flip-flops each
     - Total
     - Run
   * - 12p
     - ``clk_link``
     - 135
     - 540
     - build
   * - 12p + 1 to 12p + 10
     - ``clk_core``
     - 357
     - 14,280
     - build
   * - 12p + 11
     - ``clk_core``
     - 348
     - 1,392
     - build
   * - 48 to 69
     - ``clk_core``
     - 359
     - 7,898
     - build
   * - 70
     - ``clk_core``
     - 355
     - 355
     - build
   * - 71
     - ``clk_link``
     - 148
     - 148
     - build

.. list-table::
   :header-rows: 1

   * - Block chain
     - Clock tree
     - Flip-flops
     - First (next to ``scan_in``)
     - Last (drives ``scan_out``)
     - Run
   * - 48
     - ``clk_core``
     - 359
     - ``u_config_decoder.word_core[12]_reg``
     - ``u_occupancy_predictor.busy_count[414]_reg``
     - build
   * - 49
     - ``clk_core``
     - 359
     - ``u_slice_merger.data_in[60]_reg``
     - ``u_slice_merger.data_in[36]_reg``
     - build
   * - 50
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[0].stored[36]_reg``
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[0].stored[43]_reg``
     - build
   * - 51
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[1].stored[40]_reg``
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[5].stored[58]_reg``
     - build
   * - 52
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[5].stored[53]_reg``
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[1].stored[45]_reg``
     - build
   * - 53
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[1].stored[63]_reg``
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[0].stored[65]_reg``
     - build
   * - 54
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[4].stored[58]_reg``
     - ``u_overflow_pool.mark_count[13]_reg``
     - build
   * - 55
     - ``clk_core``
     - 359
     - ``u_overflow_pool.mark_count[14]_reg``
     - ``u_overflow_pool.even_capture[2]_reg``
     - build
   * - 56
     - ``clk_core``
     - 359
     - ``u_overflow_pool.even_capture[4]_reg``
     - ``u_overflow_pool.even_capture[13]_reg``
     - build
   * - 57
     - ``clk_core``
     - 359
     - ``u_overflow_pool.even_capture[19]_reg``
     - ``u_overflow_pool.even_capture[25]_reg``
     - build
   * - 58
     - ``clk_core``
     - 359
     - ``u_overflow_pool.even_capture[37]_reg``
     - ``u_overflow_pool.even_capture[40]_reg``
     - build
   * - 59
     - ``clk_core``
     - 359
     - ``u_overflow_pool.even_capture[61]_reg``
     - ``u_uplink_framer.uplink_data[63]_reg``
     - build
   * - 60
     - ``clk_core``
     - 359
     - ``u_uplink_framer.uplink_data[46]_reg``
     - ``u_overflow_pool.odd_capture[0]_reg``
     - build
   * - 61
     - ``clk_core``
     - 359
     - ``u_overflow_pool.odd_capture[7]_reg``
     - ``u_overflow_pool.odd_capture[19]_reg``
     - build
   * - 62
     - ``clk_core``
     - 359
     - ``u_overflow_pool.even_capture[59]_reg``
     - ``u_overflow_pool.even_capture[62]_reg``
     - build
   * - 63
     - ``clk_core``
     - 359
     - ``u_overflow_pool.odd_capture[43]_reg``
     - ``u_overflow_pool.odd_capture[48]_reg``
     - build
   * - 64
     - ``clk_core``
     - 359
     - ``u_overflow_pool.even_capture[60]_reg``
     - ``u_slice_merger.u_pool_buffer.g_entry[1].stored[61]_reg``
     - build
   * - 65
     - ``clk_core``
     - 359
     - ``u_slice_merger.u_pool_buffer.g_entry[0].stored[62]_reg``
     - ``u_slice_merger.u_pool_buffer.g_entry[3].stored[60]_reg``
     - build
   * - 66
     - ``clk_core``
     - 359
     - ``u_slice_merger.u_pool_buffer.g_entry[0].stored[44]_reg``
     - ``u_slice_merger.u_pool_buffer.g_entry[2].stored[12]_reg``
     - build
   * - 67
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[2].u_fifo.g_entry[1].stored[43]_reg``
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[1].stored[61]_reg``
     - build
   * - 68
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[5].stored[51]_reg``
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[1].stored[14]_reg``
     - build
   * - 69
     - ``clk_core``
     - 359
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[4].stored[53]_reg``
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[1].stored[60]_reg``
     - build
   * - 70
     - ``clk_core``
     - 355
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[1].stored[42]_reg``
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[1].stored[12]_reg``
     - build
   * - 71
     - ``clk_link``
     - 148
     - ``u_config_decoder.valid_link_reg``
     - ``u_config_decoder.word_link[15]_reg``
     - build

