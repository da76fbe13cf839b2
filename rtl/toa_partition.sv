// Link-group partition

module toa_partition
  import toa_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // Hit links, south edge, clk_link
  input  logic [127:0] hit_data,
  input  logic [3:0]   hit_valid,

  // Slice control and configuration from the top
  input  logic [5:0]   cfg_current_slice,
  input  logic [4:0]   cfg_current_epoch,
  input  logic [5:0]   cfg_open_base,
  input  logic [3:0]   cfg_region_offset,
  input  logic         cfg_close_valid,
  input  logic [5:0]   cfg_close_slice,
  input  logic [4:0]   cfg_close_epoch,
  input  logic [3:0]   cfg_close_region,
  input  logic [3:0]   cfg_link_enable,

  // Throttle bits from the predictor
  input  logic [31:0]  throttle_mask,

  // Occupancy report to the predictor
  output logic [127:0] fill_region,
  output logic [2:0]   fill_recent,
  output logic [3:0]   fill_spill,
  output logic [31:0]  group_hit,

  // Spill words to the arbiter
  output logic         spill_valid,
  output logic         spill_mark,
  output logic         spill_pair,
  output logic [63:0]  spill_data,
  output logic [5:0]   spill_slice,
  output logic [4:0]   spill_epoch,
  output logic [3:0]   spill_region,
  input  logic         spill_credit,

  // Slice read-out to the merger
  input  logic         slice_req_valid,
  input  logic [4:0]   slice_req_epoch,
  input  logic [3:0]   slice_req_region,
  output logic         slice_rsp_valid,
  output logic [6:0]   slice_rsp_hits,
  output logic [7:0]   slice_rsp_throttled,
  output logic [7:0]   slice_rsp_dropped,
  output logic         slice_data_valid,
  output logic         slice_data_pair,
  output logic         slice_data_last,
  output logic [63:0]  slice_data,
  input  logic         slice_credit
);

  // Reset synchronizers
  logic core_reset_n;
  logic link_reset_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_reset_link (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Link inputs
  logic [127:0] link_data;
  logic [3:0]   link_valid;
  logic         link_toggle;

  for (genvar j = 0; j < 4; j++) begin : g_link
    link_input u_link_input (
      .clk_link   (clk_link),
      .rst_link_n (link_reset_n),
      .hit_data   (hit_data[32*j +: 32]),
      .hit_valid  (hit_valid[j]),
      .data       (link_data[32*j +: 32]),
      .valid      (link_valid[j])
    );
  end

  phase_toggle u_phase_toggle (
    .clk_link   (clk_link),
    .rst_link_n (link_reset_n),
    .toggle     (link_toggle)
  );

  logic strobe;
  logic link_active;

  phase_detector u_phase_detector (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .link_toggle  (link_toggle),
    .link_reset_n (link_reset_n),
    .strobe       (strobe),
    .link_active  (link_active)
  );

  // Decoder
  logic [1:0]   free_valid;
  logic [7:0]   free_region;
  logic         late_full;
  logic         late_push;
  logic [4:0]   late_epoch;
  logic [3:0]   late_region;
  logic [7:0]   late_count;
  logic [3:0]   decoded_valid;
  logic [3:0]   decoded_in_window;
  logic [127:0] decoded_data;
  logic [15:0]  decoded_region;
  logic         mark_valid;
  logic [5:0]   mark_slice;
  logic [3:0]   mark_region;
  logic [15:0]  region_closed;
  logic [79:0]  region_epoch;

  hit_decoder u_hit_decoder (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .link_data         (link_data),
    .link_valid        (link_valid),
    .strobe            (strobe),
    .link_active       (link_active),
    .cfg_current_slice (cfg_current_slice),
    .cfg_current_epoch (cfg_current_epoch),
    .cfg_open_base     (cfg_open_base),
    .cfg_region_offset (cfg_region_offset),
    .cfg_close_valid   (cfg_close_valid),
    .cfg_close_slice   (cfg_close_slice),
    .cfg_close_epoch   (cfg_close_epoch),
    .cfg_close_region  (cfg_close_region),
    .cfg_link_enable   (cfg_link_enable),
    .free_valid        (free_valid),
    .free_region       (free_region),
    .late_full         (late_full),
    .late_push         (late_push),
    .late_epoch        (late_epoch),
    .late_region       (late_region),
    .late_count        (late_count),
    .hit_valid         (decoded_valid),
    .hit_in_window     (decoded_in_window),
    .hit_data          (decoded_data),
    .hit_region        (decoded_region),
    .mark_valid        (mark_valid),
    .mark_slice        (mark_slice),
    .mark_region       (mark_region),
    .region_closed     (region_closed),
    .region_epoch      (region_epoch)
  );

  // Mask
  logic [3:0]   stage_full;
  logic [3:0]   stage_push;
  logic [3:0]   stage_drop;
  logic [127:0] fill_count;
  logic [2:0]   recent_count;
  logic [127:0] throttled_count;
  logic [31:0]  group_count;

  throttle_mask u_throttle_mask (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .throttle_mask   (throttle_mask),
    .hit_valid       (decoded_valid),
    .hit_in_window   (decoded_in_window),
    .hit_group       ({decoded_data[127:125], decoded_data[95:93], decoded_data[63:61], decoded_data[31:29]}),
    .hit_region      (decoded_region),
    .mark_valid      (mark_valid),
    .mark_region     (mark_region),
    .free_valid      (free_valid),
    .free_region     (free_region),
    .stage_full      (stage_full),
    .push            (stage_push),
    .stage_drop      (stage_drop),
    .fill_count      (fill_count),
    .recent_count    (recent_count),
    .throttled_count (throttled_count),
    .group_hit       (group_count)
  );

  // Staging FIFOs
  logic [3:0]   head_valid;
  logic [15:0]  head_region;
  logic [127:0] head_hit;
  logic [15:0]  marks_passed;
  logic [3:0]   stage_pop;

  for (genvar j = 0; j < 4; j++) begin : g_stage
    stage_fifo u_stage_fifo (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .push         (stage_push[j]),
      .push_hit     (decoded_data[32*j +: 32]),
      .push_region  (decoded_region[4*j +: 4]),
      .mark         (mark_valid),
      .pop          (stage_pop[j]),
      .head_valid   (head_valid[j]),
      .head_region  (head_region[4*j +: 4]),
      .head_hit     (head_hit[32*j +: 32]),
      .marks_passed (marks_passed[4*j +: 4]),
      .full         (stage_full[j])
    );
  end

  // Sort writer
  logic         even_write_enable;
  logic [8:0]   even_write_address;
  logic [31:0]  even_write_data;
  logic         odd_write_enable;
  logic [8:0]   odd_write_address;
  logic [31:0]  odd_write_data;
  logic         spill_mark_ready;
  logic         spill_hit_valid;
  logic [31:0]  spill_hit;
  logic [3:0]   spill_hit_region;
  logic         spill_mark_valid;
  logic [5:0]   spill_mark_slice;
  logic [3:0]   spill_mark_region;
  logic [111:0] slot_count;

  sort_writer u_sort_writer (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_region        (head_region),
    .head_hit           (head_hit),
    .marks_passed       (marks_passed),
    .pop                (stage_pop),
    .mark_push          (mark_valid),
    .mark_push_slice    (mark_slice),
    .mark_push_region   (mark_region),
    .free_valid         (free_valid),
    .free_region        (free_region),
    .even_write_enable  (even_write_enable),
    .even_write_address (even_write_address),
    .even_write_data    (even_write_data),
    .odd_write_enable   (odd_write_enable),
    .odd_write_address  (odd_write_address),
    .odd_write_data     (odd_write_data),
    .spill_mark_ready   (spill_mark_ready),
    .spill_hit_valid    (spill_hit_valid),
    .spill_hit          (spill_hit),
    .spill_hit_region   (spill_hit_region),
    .spill_mark_valid   (spill_mark_valid),
    .spill_mark_slice   (spill_mark_slice),
    .spill_mark_region  (spill_mark_region),
    .slot_count         (slot_count)
  );

  // Spill requester
  logic       mark_done;
  logic       spill_drop;
  logic [3:0] spill_drop_region;
  logic [3:0] spill_count;

  spill_requester u_spill_requester (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .hit_valid    (spill_hit_valid),
    .hit          (spill_hit),
    .hit_region   (spill_hit_region),
    .mark_valid   (spill_mark_valid),
    .mark_slice   (spill_mark_slice),
    .mark_region  (spill_mark_region),
    .mark_ready   (spill_mark_ready),
    .region_epoch (region_epoch),
    .mark_done    (mark_done),
    .drop_valid   (spill_drop),
    .drop_region  (spill_drop_region),
    .fill         (spill_count),
    .spill_valid  (spill_valid),
    .spill_mark   (spill_mark),
    .spill_pair   (spill_pair),
    .spill_data   (spill_data),
    .spill_slice  (spill_slice),
    .spill_epoch  (spill_epoch),
    .spill_region (spill_region),
    .spill_credit (spill_credit)
  );

  // Banks
  logic        even_read_enable;
  logic [8:0]  even_read_address;
  logic [31:0] even_read_data;
  logic        odd_read_enable;
  logic [8:0]  odd_read_address;
  logic [31:0] odd_read_data;

  sram_2p_512x32 u_bank_even (
    .clk           (clk_core),
    .write_enable  (even_write_enable),
    .write_address (even_write_address),
    .write_data    (even_write_data),
    .read_enable   (even_read_enable),
    .read_address  (even_read_address),
    .read_data     (even_read_data)
  );

  sram_2p_512x32 u_bank_odd (
    .clk           (clk_core),
    .write_enable  (odd_write_enable),
    .write_address (odd_write_address),
    .write_data    (odd_write_data),
    .read_enable   (odd_read_enable),
    .read_address  (odd_read_address),
    .read_data     (odd_read_data)
  );

  // Slice reader
  slice_reader u_slice_reader (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .slice_req_valid     (slice_req_valid),
    .slice_req_epoch     (slice_req_epoch),
    .slice_req_region    (slice_req_region),
    .slice_credit        (slice_credit),
    .region_closed       (region_closed),
    .region_epoch        (region_epoch),
    .slot_count          (slot_count),
    .throttled_count     (throttled_count),
    .stage_drop          (stage_drop),
    .stage_drop_region   (decoded_region),
    .spill_drop          (spill_drop),
    .spill_drop_region   (spill_drop_region),
    .late_push           (late_push),
    .late_epoch          (late_epoch),
    .late_region         (late_region),
    .late_count          (late_count),
    .late_full           (late_full),
    .mark_done           (mark_done),
    .even_read_enable    (even_read_enable),
    .even_read_address   (even_read_address),
    .even_read_data      (even_read_data),
    .odd_read_enable     (odd_read_enable),
    .odd_read_address    (odd_read_address),
    .odd_read_data       (odd_read_data),
    .slice_rsp_valid     (slice_rsp_valid),
    .slice_rsp_hits      (slice_rsp_hits),
    .slice_rsp_throttled (slice_rsp_throttled),
    .slice_rsp_dropped   (slice_rsp_dropped),
    .slice_data_valid    (slice_data_valid),
    .slice_data_pair     (slice_data_pair),
    .slice_data_last     (slice_data_last),
    .slice_data          (slice_data),
    .free_valid          (free_valid),
    .free_region         (free_region)
  );

  // Occupancy report
  occupancy_report u_occupancy_report (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .fill_count   (fill_count),
    .recent_count (recent_count),
    .spill_count  (spill_count),
    .group_count  (group_count),
    .fill_region  (fill_region),
    .fill_recent  (fill_recent),
    .fill_spill   (fill_spill),
    .group_hit    (group_hit)
  );

  // Check that no region is written and read in the same cycle
  assert property (@(posedge clk_core) disable iff (!core_reset_n)
    !(even_write_enable && even_read_enable && (even_write_address[8:5] == even_read_address[8:5])));
  assert property (@(posedge clk_core) disable iff (!core_reset_n)
    !(odd_write_enable && odd_read_enable && (odd_write_address[8:5] == odd_read_address[8:5])));

endmodule
