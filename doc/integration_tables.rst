=====================================
Dandelion-TOA integration tables, R49
=====================================

Generated file: the output of ``make integration-tables``
(``scripts/integration_tables.tcl``) on R49's build, copied below this
header with each level's title naming R49. It measures the final databases
of both levels, checks them against their LEF views and the scan shift log,
and marks each figure with the run column "build", which here means R49.
Make it again from a build rather than edit it.

toa_partition, R49 build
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
     - ``cfg_close_epoch``, ``cfg_close_region``, ``cfg_close_slice``, ``cfg_close_valid``, ``cfg_current_epoch``, ``cfg_current_slice``, ``cfg_link_enable``, ``cfg_open_base``, ``cfg_region_offset``, ``clk_core``, ``clk_link``, ``rst_core_n``, ``rst_link_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``slice_credit``, ``slice_data_last``, ``slice_data_pair``, ``slice_data_valid``, ``slice_req_epoch``, ``slice_req_region``, ``slice_req_valid``, ``slice_rsp_valid``, ``spill_credit``, ``spill_mark``, ``spill_pair``, ``spill_valid``, ``test_mode``, ``throttle_mask``, ``fill_recent``, ``fill_region``, ``fill_spill``, ``group_hit``, ``slice_data``, ``slice_rsp_dropped``, ``slice_rsp_hits``, ``slice_rsp_throttled``, ``spill_data``, ``spill_epoch``, ``spill_region``, ``spill_slice``
     - 455
     - Metal4
     - x 2.30 to 479.62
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

12 chains, the longest of 359 flip-flops, so 359 shift cycles load every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flip-flops each
     - Total
     - Run
   * - 0
     - ``clk_link`` after one ``clk_core`` flop
     - 136
     - 136
     - build
   * - 1
     - ``clk_core``
     - 358
     - 358
     - build
   * - 2 to 10
     - ``clk_core``
     - 359
     - 3,231
     - build
   * - 11
     - ``clk_core``
     - 354
     - 354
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
     - ``clk_link`` after one ``clk_core`` flop
     - 136
     - ``u_hit_decoder.hit_data[16]_reg``
     - ``u_reset_link.stage_second_reg``
     - build
   * - 1
     - ``clk_core``
     - 358
     - ``u_hit_decoder.hit_data[10]_reg``
     - ``u_hit_decoder.hit_data[12]_reg``
     - build
   * - 2
     - ``clk_core``
     - 359
     - ``u_hit_decoder.hit_data[20]_reg``
     - ``u_hit_decoder.hit_data[19]_reg``
     - build
   * - 3
     - ``clk_core``
     - 359
     - ``u_hit_decoder.epoch[11]_reg``
     - ``u_hit_decoder.epoch[14]_reg``
     - build
   * - 4
     - ``clk_core``
     - 359
     - ``u_hit_decoder.epoch[31]_reg``
     - ``u_hit_decoder.epoch[25]_reg``
     - build
   * - 5
     - ``clk_core``
     - 359
     - ``u_hit_decoder.epoch[47]_reg``
     - ``u_hit_decoder.window_current_epoch[4]_reg``
     - build
   * - 6
     - ``clk_core``
     - 359
     - ``u_slice_reader.u_late.g_entry[0].stored[12]_reg``
     - ``u_slice_reader.u_late.g_entry[6].stored[12]_reg``
     - build
   * - 7
     - ``clk_core``
     - 359
     - ``u_hit_decoder.close_epoch[3]_reg``
     - ``u_sort_writer.u_marks.g_entry[4].stored[1]_reg``
     - build
   * - 8
     - ``clk_core``
     - 359
     - ``u_sort_writer.u_marks.g_entry[9].stored[6]_reg``
     - ``u_sort_writer.u_marks.g_entry[10].stored[9]_reg``
     - build
   * - 9
     - ``clk_core``
     - 359
     - ``u_sort_writer.u_marks.g_entry[12].stored[6]_reg``
     - ``u_sort_writer.u_marks.g_entry[13].stored[9]_reg``
     - build
   * - 10
     - ``clk_core``
     - 359
     - ``u_spill_requester.u_queue.g_entry[0].stored[23]_reg``
     - ``u_hit_decoder.current_epoch[1]_reg``
     - build
   * - 11
     - ``clk_core``
     - 354
     - ``u_hit_decoder.current_epoch[0]_reg``
     - ``u_throttle_mask.mask[26]_reg``
     - build

toa_top, R49 build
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
     - y 1,400.60 to 1,725.88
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

72 chains, the longest of 422 flip-flops, so 422 shift cycles load every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flip-flops each
     - Total
     - Run
   * - 12p
     - ``clk_link`` after one ``clk_core`` flop
     - 136
     - 544
     - build
   * - 12p + 1
     - ``clk_core``
     - 358
     - 1,432
     - build
   * - 12p + 2 to 12p + 10
     - ``clk_core``
     - 359
     - 12,924
     - build
   * - 12p + 11
     - ``clk_core``
     - 354
     - 1,416
     - build
   * - 48
     - ``clk_core``
     - 421
     - 421
     - build
   * - 49 to 69
     - ``clk_core``
     - 422
     - 8,862
     - build
   * - 70
     - ``clk_core``
     - 408
     - 408
     - build
   * - 71
     - ``clk_link`` after one ``clk_core`` flop
     - 149
     - 149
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
     - 421
     - ``u_slice_control.output_stage[34]_reg``
     - ``u_slice_merger.data_in[58]_reg``
     - build
   * - 49
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[7].stored[58]_reg``
     - ``u_link_phase.toggle_previous_reg``
     - build
   * - 50
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[0].stored[45]_reg``
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[7].stored[31]_reg``
     - build
   * - 51
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_slice_fifo[0].u_fifo.g_entry[1].stored[31]_reg``
     - ``u_slice_control.release_second_reg``
     - build
   * - 52
     - ``clk_core``
     - 422
     - ``u_occupancy_predictor.burst_credit[7]_reg``
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[0].stored[45]_reg``
     - build
   * - 53
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[6].stored[14]_reg``
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[6].stored[28]_reg``
     - build
   * - 54
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[6].stored[18]_reg``
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[6].stored[29]_reg``
     - build
   * - 55
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[5].stored[13]_reg``
     - ``u_slice_merger.g_slice_fifo[1].u_fifo.g_entry[6].stored[4]_reg``
     - build
   * - 56
     - ``clk_core``
     - 422
     - ``u_slice_merger.data_in[90]_reg``
     - ``u_overflow_pool.even_capture[11]_reg``
     - build
   * - 57
     - ``clk_core``
     - 422
     - ``u_overflow_pool.region_count[44]_reg``
     - ``u_overflow_pool.even_capture[27]_reg``
     - build
   * - 58
     - ``clk_core``
     - 422
     - ``u_overflow_pool.even_capture[32]_reg``
     - ``u_overflow_pool.even_capture[56]_reg``
     - build
   * - 59
     - ``clk_core``
     - 422
     - ``u_overflow_pool.even_capture[57]_reg``
     - ``u_uplink_framer.uplink_data[31]_reg``
     - build
   * - 60
     - ``clk_core``
     - 422
     - ``u_uplink_framer.uplink_data[14]_reg``
     - ``u_overflow_pool.odd_capture[6]_reg``
     - build
   * - 61
     - ``clk_core``
     - 422
     - ``u_overflow_pool.odd_capture[10]_reg``
     - ``u_overflow_pool.odd_capture[26]_reg``
     - build
   * - 62
     - ``clk_core``
     - 422
     - ``u_overflow_pool.odd_capture[17]_reg``
     - ``u_overflow_pool.odd_capture[36]_reg``
     - build
   * - 63
     - ``clk_core``
     - 422
     - ``u_overflow_pool.odd_capture[43]_reg``
     - ``u_uplink_framer.skid[65]_reg``
     - build
   * - 64
     - ``clk_core``
     - 422
     - ``u_overflow_pool.odd_capture[32]_reg``
     - ``u_uplink_framer.skid[14]_reg``
     - build
   * - 65
     - ``clk_core``
     - 422
     - ``u_uplink_framer.skid[78]_reg``
     - ``u_slice_merger.g_pool_entry[6].stored[22]_reg``
     - build
   * - 66
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_pool_entry[6].stored[31]_reg``
     - ``u_slice_merger.g_pool_entry[11].stored[34]_reg``
     - build
   * - 67
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_pool_entry[8].stored[32]_reg``
     - ``u_slice_merger.g_pool_entry[8].stored[45]_reg``
     - build
   * - 68
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_pool_entry[11].stored[45]_reg``
     - ``u_slice_merger.g_pool_entry[5].stored[56]_reg``
     - build
   * - 69
     - ``clk_core``
     - 422
     - ``u_slice_merger.g_pool_entry[3].stored[56]_reg``
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[3].stored[11]_reg``
     - build
   * - 70
     - ``clk_core``
     - 408
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[2].stored[61]_reg``
     - ``u_slice_merger.g_slice_fifo[3].u_fifo.g_entry[0].stored[45]_reg``
     - build
   * - 71
     - ``clk_link`` after one ``clk_core`` flop
     - 149
     - ``u_slice_merger.data_in[32]_reg``
     - ``u_config_decoder.word_link[15]_reg``
     - build

