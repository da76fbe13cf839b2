// Dandelion-TOA block

module toa_top
  import toa_pkg::*;
(
  // Clocks and resets, north edge
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_link_n,

  // Hit links, south edge, clk_link
  input  logic [511:0] hit_data,
  input  logic [15:0]  hit_valid,

  // Configuration and throttle masks, west edge, clk_link
  input  logic [15:0]  cfg_data,
  input  logic         cfg_valid,
  output logic [127:0] throttle_mask,

  // Uplink, north edge, clk_core
  output logic [63:0]  uplink_data,
  output logic         uplink_valid,
  output logic         uplink_marker,
  input  logic         uplink_ready,

  // Test, east edge
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // Clocks and resets
  logic         core_clock;
  logic         link_clock;
  logic         core_reset_n;
  logic         link_reset_n;

  // Slice control and configuration
  logic [1:0]   phase;
  logic         link_reset_active;
  logic         capture;
  logic         apply;
  logic [3:0]   window_staged;
  logic         counter_reset_pending;
  logic [7:0]   counter_reset_value;
  logic         counter_reset_taken;
  logic [6:0]   headroom;
  logic [7:0]   release_level;
  logic [7:0]   pool_share;
  logic [3:0]   backlog_limit;
  logic [3:0]   spill_limit;
  logic [15:0]  link_enable;
  logic [127:0] forced_mask;
  logic [5:0]   cfg_current_slice;
  logic [4:0]   cfg_current_epoch;
  logic [5:0]   cfg_open_base;
  logic [3:0]   cfg_region_offset;
  logic [15:0]  cfg_link_enable;
  logic         cfg_close_valid;
  logic [5:0]   cfg_close_slice;
  logic [4:0]   cfg_close_epoch;
  logic [3:0]   cfg_close_region;
  logic         cfg_close_run_first;
  logic         cfg_close_burst;
  logic [15:0]  open_regions;

  // Occupancy and throttle
  logic [511:0] fill_region;
  logic [11:0]  fill_recent;
  logic [15:0]  fill_spill;
  logic [127:0] group_hit;
  logic [127:0] throttle_bits;
  logic [7:0]   backlog;

  // Spill path
  logic [3:0]   spill_valid;
  logic [3:0]   spill_mark;
  logic [3:0]   spill_pair;
  logic [255:0] spill_data;
  logic [23:0]  spill_slice;
  logic [19:0]  spill_epoch;
  logic [15:0]  spill_region;
  logic [3:0]   spill_credit;
  logic         grant_valid;
  logic [1:0]   grant_kind;
  logic [1:0]   grant_partition;
  logic [3:0]   grant_region;
  logic [4:0]   grant_epoch;
  logic         grant_pair;
  logic         grant_bank;
  logic [8:0]   grant_address;
  logic [63:0]  grant_data;

  // Pool
  logic [15:0]  region_busy;
  logic [79:0]  region_epoch;
  logic [15:0]  region_full;
  logic [111:0] region_count;
  logic [127:0] region_hits;
  logic [127:0] region_dropped;
  logic [3:0]   marks_waiting;
  logic [3:0]   marks_spare;
  logic         marks_taken;
  logic [7:0]   refused_hits;
  logic         refused_taken;
  logic [15:0]  claim_open;
  logic [79:0]  claim_epoch;
  logic         report_valid;
  logic [3:0]   report_region;
  logic         free_valid;
  logic [3:0]   free_region;
  logic         read_valid;
  logic         read_pair;
  logic [8:0]   read_address;
  logic [1:0]   pool_word_valid;
  logic [127:0] pool_word;
  logic         even_enable;
  logic         even_write_enable;
  logic [8:0]   even_address;
  logic [63:0]  even_write_data;
  logic [63:0]  even_read_data;
  logic         odd_enable;
  logic         odd_write_enable;
  logic [8:0]   odd_address;
  logic [63:0]  odd_write_data;
  logic [63:0]  odd_read_data;

  // Slice read-out
  logic         slice_req_valid;
  logic [4:0]   slice_req_epoch;
  logic [3:0]   slice_req_region;
  logic [3:0]   slice_rsp_valid;
  logic [27:0]  slice_rsp_hits;
  logic [31:0]  slice_rsp_throttled;
  logic [31:0]  slice_rsp_dropped;
  logic [3:0]   slice_data_valid;
  logic [3:0]   slice_data_pair;
  logic [3:0]   slice_data_last;
  logic [255:0] slice_data;
  logic [3:0]   slice_credit;
  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_marker;
  logic         word_accept;

  // Select the clocks beside the clock pins
  clock_mux u_clock_mux_core (
    .clk_functional (clk_core),
    .clk_test       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_clock_mux_link (
    .clk_functional (clk_link),
    .clk_test       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (link_clock)
  );

  // Synchronize each domain's reset
  reset_sync u_reset_core (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_reset_link (
    .clk       (link_clock),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  // Follow the link phase
  link_phase u_link_phase (
    .clk_core          (core_clock),
    .clk_link          (link_clock),
    .rst_core_n        (core_reset_n),
    .rst_link_n        (link_reset_n),
    .phase             (phase),
    .link_reset_active (link_reset_active)
  );

  // Decode configuration packets
  config_decoder u_config_decoder (
    .clk_core              (core_clock),
    .clk_link              (link_clock),
    .rst_core_n            (core_reset_n),
    .rst_link_n            (link_reset_n),
    .cfg_data              (cfg_data),
    .cfg_valid             (cfg_valid),
    .capture               (capture),
    .apply                 (apply),
    .link_reset_active     (link_reset_active),
    .counter_reset_taken   (counter_reset_taken),
    .window_staged         (window_staged),
    .counter_reset_pending (counter_reset_pending),
    .counter_reset_value   (counter_reset_value),
    .headroom              (headroom),
    .release_level         (release_level),
    .pool_share            (pool_share),
    .backlog_limit         (backlog_limit),
    .spill_limit           (spill_limit),
    .link_enable           (link_enable),
    .forced_mask           (forced_mask)
  );

  // Count crossings, open and close slices
  slice_control u_slice_control (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .phase                 (phase),
    .window_staged         (window_staged),
    .counter_reset_pending (counter_reset_pending),
    .counter_reset_value   (counter_reset_value),
    .link_enable_active    (link_enable),
    .counter_reset_taken   (counter_reset_taken),
    .capture               (capture),
    .apply                 (apply),
    .cfg_current_slice     (cfg_current_slice),
    .cfg_current_epoch     (cfg_current_epoch),
    .cfg_open_base         (cfg_open_base),
    .cfg_region_offset     (cfg_region_offset),
    .cfg_link_enable       (cfg_link_enable),
    .cfg_close_valid       (cfg_close_valid),
    .cfg_close_slice       (cfg_close_slice),
    .cfg_close_region      (cfg_close_region),
    .cfg_close_epoch       (cfg_close_epoch),
    .cfg_close_run_first   (cfg_close_run_first),
    .cfg_close_burst       (cfg_close_burst),
    .open_regions          (open_regions)
  );

  // Predict region fill and set the throttle bits
  occupancy_predictor u_occupancy_predictor (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .fill_region   (fill_region),
    .fill_recent   (fill_recent),
    .fill_spill    (fill_spill),
    .group_hit     (group_hit),
    .open_regions  (open_regions),
    .backlog       (backlog),
    .close_valid   (cfg_close_valid),
    .close_burst   (cfg_close_burst),
    .headroom      (headroom),
    .release_level (release_level),
    .pool_share    (pool_share),
    .backlog_limit (backlog_limit),
    .spill_limit   (spill_limit),
    .forced_mask   (forced_mask),
    .throttle_bits (throttle_bits)
  );

  throttle_output u_throttle_output (
    .clk_link      (link_clock),
    .rst_link_n    (link_reset_n),
    .rst_core_n    (core_reset_n),
    .throttle_bits (throttle_bits),
    .throttle_mask (throttle_mask)
  );

  // Arbitrate spill words into the pool
  spill_arbiter u_spill_arbiter (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .spill_valid     (spill_valid),
    .spill_mark      (spill_mark),
    .spill_pair      (spill_pair),
    .spill_data      (spill_data),
    .spill_slice     (spill_slice),
    .spill_epoch     (spill_epoch),
    .spill_region    (spill_region),
    .spill_credit    (spill_credit),
    .region_busy     (region_busy),
    .region_epoch    (region_epoch),
    .region_full     (region_full),
    .region_count    (region_count),
    .claim_open      (claim_open),
    .claim_epoch     (claim_epoch),
    .read_valid      (read_valid),
    .read_pair       (read_pair),
    .grant_valid     (grant_valid),
    .grant_kind      (grant_kind),
    .grant_partition (grant_partition),
    .grant_region    (grant_region),
    .grant_epoch     (grant_epoch),
    .grant_pair      (grant_pair),
    .grant_bank      (grant_bank),
    .grant_address   (grant_address),
    .grant_data      (grant_data)
  );

  overflow_pool u_overflow_pool (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .grant_valid       (grant_valid),
    .grant_kind        (grant_kind),
    .grant_partition   (grant_partition),
    .grant_region      (grant_region),
    .grant_epoch       (grant_epoch),
    .grant_pair        (grant_pair),
    .grant_bank        (grant_bank),
    .grant_address     (grant_address),
    .grant_data        (grant_data),
    .read_valid        (read_valid),
    .read_pair         (read_pair),
    .read_address      (read_address),
    .report_valid      (report_valid),
    .report_region     (report_region),
    .free_valid        (free_valid),
    .free_region       (free_region),
    .region_busy       (region_busy),
    .region_epoch      (region_epoch),
    .region_full       (region_full),
    .region_count      (region_count),
    .region_hits       (region_hits),
    .region_dropped    (region_dropped),
    .marks_waiting     (marks_waiting),
    .marks_spare       (marks_spare),
    .marks_taken       (marks_taken),
    .refused_hits      (refused_hits),
    .refused_taken     (refused_taken),
    .even_enable       (even_enable),
    .even_write_enable (even_write_enable),
    .even_address      (even_address),
    .even_write_data   (even_write_data),
    .even_read_data    (even_read_data),
    .odd_enable        (odd_enable),
    .odd_write_enable  (odd_write_enable),
    .odd_address       (odd_address),
    .odd_write_data    (odd_write_data),
    .odd_read_data     (odd_read_data),
    .word_valid        (pool_word_valid),
    .word_data         (pool_word)
  );

  sram_1p_512x64 u_pool_even (
    .clk          (core_clock),
    .enable       (even_enable),
    .write_enable (even_write_enable),
    .address      (even_address),
    .write_data   (even_write_data),
    .read_data    (even_read_data)
  );

  sram_1p_512x64 u_pool_odd (
    .clk          (core_clock),
    .enable       (odd_enable),
    .write_enable (odd_write_enable),
    .address      (odd_address),
    .write_data   (odd_write_data),
    .read_data    (odd_read_data)
  );

  // Merge the slices and frame the uplink
  slice_merger u_slice_merger (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .close_valid         (cfg_close_valid),
    .close_slice         (cfg_close_slice),
    .close_epoch         (cfg_close_epoch),
    .close_region        (cfg_close_region),
    .close_run_first     (cfg_close_run_first),
    .slice_req_valid     (slice_req_valid),
    .slice_req_epoch     (slice_req_epoch),
    .slice_req_region    (slice_req_region),
    .slice_rsp_valid     (slice_rsp_valid),
    .slice_rsp_hits      (slice_rsp_hits),
    .slice_rsp_throttled (slice_rsp_throttled),
    .slice_rsp_dropped   (slice_rsp_dropped),
    .slice_data_valid    (slice_data_valid),
    .slice_data_pair     (slice_data_pair),
    .slice_data_last     (slice_data_last),
    .slice_data          (slice_data),
    .slice_credit        (slice_credit),
    .region_busy         (region_busy),
    .region_epoch        (region_epoch),
    .marks_waiting       (marks_waiting),
    .marks_spare         (marks_spare),
    .marks_taken         (marks_taken),
    .refused_hits        (refused_hits),
    .refused_taken       (refused_taken),
    .claim_open          (claim_open),
    .claim_epoch         (claim_epoch),
    .region_count        (region_count),
    .region_hits         (region_hits),
    .region_dropped      (region_dropped),
    .report_valid        (report_valid),
    .report_region       (report_region),
    .free_valid          (free_valid),
    .free_region         (free_region),
    .read_valid          (read_valid),
    .read_pair           (read_pair),
    .read_address        (read_address),
    .pool_word_valid     (pool_word_valid),
    .pool_word           (pool_word),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_marker         (word_marker),
    .word_accept         (word_accept),
    .backlog             (backlog)
  );

  uplink_framer u_uplink_framer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_marker   (word_marker),
    .word_accept   (word_accept),
    .uplink_ready  (uplink_ready),
    .uplink_data   (uplink_data),
    .uplink_valid  (uplink_valid),
    .uplink_marker (uplink_marker)
  );

  // Place the four partitions, west to east
  toa_partition u_partition_0 (
    .clk_core            (core_clock),
    .clk_link            (link_clock),
    .rst_core_n          (core_reset_n),
    .rst_link_n          (link_reset_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:0]),
    .scan_out            (scan_out[11:0]),
    .hit_data            (hit_data[127:0]),
    .hit_valid           (hit_valid[3:0]),
    .cfg_current_slice   (cfg_current_slice),
    .cfg_current_epoch   (cfg_current_epoch),
    .cfg_open_base       (cfg_open_base),
    .cfg_region_offset   (cfg_region_offset),
    .cfg_close_valid     (cfg_close_valid),
    .cfg_close_slice     (cfg_close_slice),
    .cfg_close_epoch     (cfg_close_epoch),
    .cfg_close_region    (cfg_close_region),
    .cfg_link_enable     (cfg_link_enable[3:0]),
    .throttle_mask       (throttle_bits[31:0]),
    .fill_region         (fill_region[127:0]),
    .fill_recent         (fill_recent[2:0]),
    .fill_spill          (fill_spill[3:0]),
    .group_hit           (group_hit[31:0]),
    .spill_valid         (spill_valid[0]),
    .spill_mark          (spill_mark[0]),
    .spill_pair          (spill_pair[0]),
    .spill_data          (spill_data[63:0]),
    .spill_slice         (spill_slice[5:0]),
    .spill_epoch         (spill_epoch[4:0]),
    .spill_region        (spill_region[3:0]),
    .spill_credit        (spill_credit[0]),
    .slice_req_valid     (slice_req_valid),
    .slice_req_epoch     (slice_req_epoch),
    .slice_req_region    (slice_req_region),
    .slice_rsp_valid     (slice_rsp_valid[0]),
    .slice_rsp_hits      (slice_rsp_hits[6:0]),
    .slice_rsp_throttled (slice_rsp_throttled[7:0]),
    .slice_rsp_dropped   (slice_rsp_dropped[7:0]),
    .slice_data_valid    (slice_data_valid[0]),
    .slice_data_pair     (slice_data_pair[0]),
    .slice_data_last     (slice_data_last[0]),
    .slice_data          (slice_data[63:0]),
    .slice_credit        (slice_credit[0])
  );

  toa_partition u_partition_1 (
    .clk_core            (core_clock),
    .clk_link            (link_clock),
    .rst_core_n          (core_reset_n),
    .rst_link_n          (link_reset_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:12]),
    .scan_out            (scan_out[23:12]),
    .hit_data            (hit_data[255:128]),
    .hit_valid           (hit_valid[7:4]),
    .cfg_current_slice   (cfg_current_slice),
    .cfg_current_epoch   (cfg_current_epoch),
    .cfg_open_base       (cfg_open_base),
    .cfg_region_offset   (cfg_region_offset),
    .cfg_close_valid     (cfg_close_valid),
    .cfg_close_slice     (cfg_close_slice),
    .cfg_close_epoch     (cfg_close_epoch),
    .cfg_close_region    (cfg_close_region),
    .cfg_link_enable     (cfg_link_enable[7:4]),
    .throttle_mask       (throttle_bits[63:32]),
    .fill_region         (fill_region[255:128]),
    .fill_recent         (fill_recent[5:3]),
    .fill_spill          (fill_spill[7:4]),
    .group_hit           (group_hit[63:32]),
    .spill_valid         (spill_valid[1]),
    .spill_mark          (spill_mark[1]),
    .spill_pair          (spill_pair[1]),
    .spill_data          (spill_data[127:64]),
    .spill_slice         (spill_slice[11:6]),
    .spill_epoch         (spill_epoch[9:5]),
    .spill_region        (spill_region[7:4]),
    .spill_credit        (spill_credit[1]),
    .slice_req_valid     (slice_req_valid),
    .slice_req_epoch     (slice_req_epoch),
    .slice_req_region    (slice_req_region),
    .slice_rsp_valid     (slice_rsp_valid[1]),
    .slice_rsp_hits      (slice_rsp_hits[13:7]),
    .slice_rsp_throttled (slice_rsp_throttled[15:8]),
    .slice_rsp_dropped   (slice_rsp_dropped[15:8]),
    .slice_data_valid    (slice_data_valid[1]),
    .slice_data_pair     (slice_data_pair[1]),
    .slice_data_last     (slice_data_last[1]),
    .slice_data          (slice_data[127:64]),
    .slice_credit        (slice_credit[1])
  );

  toa_partition u_partition_2 (
    .clk_core            (core_clock),
    .clk_link            (link_clock),
    .rst_core_n          (core_reset_n),
    .rst_link_n          (link_reset_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[35:24]),
    .scan_out            (scan_out[35:24]),
    .hit_data            (hit_data[383:256]),
    .hit_valid           (hit_valid[11:8]),
    .cfg_current_slice   (cfg_current_slice),
    .cfg_current_epoch   (cfg_current_epoch),
    .cfg_open_base       (cfg_open_base),
    .cfg_region_offset   (cfg_region_offset),
    .cfg_close_valid     (cfg_close_valid),
    .cfg_close_slice     (cfg_close_slice),
    .cfg_close_epoch     (cfg_close_epoch),
    .cfg_close_region    (cfg_close_region),
    .cfg_link_enable     (cfg_link_enable[11:8]),
    .throttle_mask       (throttle_bits[95:64]),
    .fill_region         (fill_region[383:256]),
    .fill_recent         (fill_recent[8:6]),
    .fill_spill          (fill_spill[11:8]),
    .group_hit           (group_hit[95:64]),
    .spill_valid         (spill_valid[2]),
    .spill_mark          (spill_mark[2]),
    .spill_pair          (spill_pair[2]),
    .spill_data          (spill_data[191:128]),
    .spill_slice         (spill_slice[17:12]),
    .spill_epoch         (spill_epoch[14:10]),
    .spill_region        (spill_region[11:8]),
    .spill_credit        (spill_credit[2]),
    .slice_req_valid     (slice_req_valid),
    .slice_req_epoch     (slice_req_epoch),
    .slice_req_region    (slice_req_region),
    .slice_rsp_valid     (slice_rsp_valid[2]),
    .slice_rsp_hits      (slice_rsp_hits[20:14]),
    .slice_rsp_throttled (slice_rsp_throttled[23:16]),
    .slice_rsp_dropped   (slice_rsp_dropped[23:16]),
    .slice_data_valid    (slice_data_valid[2]),
    .slice_data_pair     (slice_data_pair[2]),
    .slice_data_last     (slice_data_last[2]),
    .slice_data          (slice_data[191:128]),
    .slice_credit        (slice_credit[2])
  );

  toa_partition u_partition_3 (
    .clk_core            (core_clock),
    .clk_link            (link_clock),
    .rst_core_n          (core_reset_n),
    .rst_link_n          (link_reset_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:36]),
    .scan_out            (scan_out[47:36]),
    .hit_data            (hit_data[511:384]),
    .hit_valid           (hit_valid[15:12]),
    .cfg_current_slice   (cfg_current_slice),
    .cfg_current_epoch   (cfg_current_epoch),
    .cfg_open_base       (cfg_open_base),
    .cfg_region_offset   (cfg_region_offset),
    .cfg_close_valid     (cfg_close_valid),
    .cfg_close_slice     (cfg_close_slice),
    .cfg_close_epoch     (cfg_close_epoch),
    .cfg_close_region    (cfg_close_region),
    .cfg_link_enable     (cfg_link_enable[15:12]),
    .throttle_mask       (throttle_bits[127:96]),
    .fill_region         (fill_region[511:384]),
    .fill_recent         (fill_recent[11:9]),
    .fill_spill          (fill_spill[15:12]),
    .group_hit           (group_hit[127:96]),
    .spill_valid         (spill_valid[3]),
    .spill_mark          (spill_mark[3]),
    .spill_pair          (spill_pair[3]),
    .spill_data          (spill_data[255:192]),
    .spill_slice         (spill_slice[23:18]),
    .spill_epoch         (spill_epoch[19:15]),
    .spill_region        (spill_region[15:12]),
    .spill_credit        (spill_credit[3]),
    .slice_req_valid     (slice_req_valid),
    .slice_req_epoch     (slice_req_epoch),
    .slice_req_region    (slice_req_region),
    .slice_rsp_valid     (slice_rsp_valid[3]),
    .slice_rsp_hits      (slice_rsp_hits[27:21]),
    .slice_rsp_throttled (slice_rsp_throttled[31:24]),
    .slice_rsp_dropped   (slice_rsp_dropped[31:24]),
    .slice_data_valid    (slice_data_valid[3]),
    .slice_data_pair     (slice_data_pair[3]),
    .slice_data_last     (slice_data_last[3]),
    .slice_data          (slice_data[255:192]),
    .slice_credit        (slice_credit[3])
  );

  // Leave the top's own chains to the flow
  assign scan_out[71:48] = 24'd0;

endmodule
