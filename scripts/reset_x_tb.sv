// Four-state reset testbench

`timescale 1ns/100fs

module reset_x_tb;

  localparam int RESET_LINK_CYCLES = 8;
  localparam int CORE_AFTER_LINK = 4;
  localparam int CHECK_CORE_CYCLES = 400;

  // Clocks start high, so the first rising edges of both fall at 8.333 ns and 24.999 ns
  logic clk_core = 1'b1;
  logic clk_link = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #12.4995 clk_link = ~clk_link;

`ifdef TOP_LEVEL
  wire [127:0] throttle_mask;
  wire [63:0] uplink_data;
  wire uplink_valid;
  wire uplink_marker;
  wire [71:0] scan_out;

  // Functional mode, idle links, framer always ready, every data input unknown
  toa_top dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_scan      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .hit_data      ({512{1'bx}}),
    .hit_valid     (16'd0),
    .cfg_data      ({16{1'bx}}),
    .cfg_valid     (1'b0),
    .throttle_mask (throttle_mask),
    .uplink_data   (uplink_data),
    .uplink_valid  (uplink_valid),
    .uplink_marker (uplink_marker),
    .uplink_ready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({72{1'bx}}),
    .scan_out      (scan_out)
  );

  // Sample the data inputs
  task automatic sample_inputs();
    check_input("hit_data", $countbits(dut.hit_data, 1'bx), $bits(dut.hit_data));
    check_input("cfg_data", $countbits(dut.cfg_data, 1'bx), $bits(dut.cfg_data));
    check_input("scan_in", $countbits(dut.scan_in, 1'bx), $bits(dut.scan_in));
  endtask

  // Sample the control outputs
  task automatic sample();
    check("uplink_valid", uplink_valid);
    check("uplink_marker", uplink_marker);
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      check($sformatf("throttle_mask[%0d]", bit_index), throttle_mask[bit_index]);
    end
  endtask
`else
  wire [127:0] fill_region;
  wire [2:0] fill_recent;
  wire [3:0] fill_spill;
  wire [31:0] group_hit;
  wire spill_valid;
  wire spill_mark;
  wire spill_pair;
  wire [63:0] spill_data;
  wire [5:0] spill_slice;
  wire [4:0] spill_epoch;
  wire [3:0] spill_region;
  wire slice_rsp_valid;
  wire [6:0] slice_rsp_hits;
  wire [7:0] slice_rsp_throttled;
  wire [7:0] slice_rsp_dropped;
  wire slice_data_valid;
  wire slice_data_pair;
  wire slice_data_last;
  wire [63:0] slice_data;
  wire [11:0] scan_out;
  logic close_valid = 1'b0;
  logic request_valid = 1'b0;

  // Functional mode, idle links, one slice closed and requested, every data input unknown
  toa_partition dut (
    .clk_core            (clk_core),
    .clk_link            (clk_link),
    .rst_core_n          (rst_core_n),
    .rst_link_n          (rst_link_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ({12{1'bx}}),
    .scan_out            (scan_out),
    .hit_data            ({128{1'bx}}),
    .hit_valid           (4'd0),
    .cfg_current_slice   ({6{1'bx}}),
    .cfg_current_epoch   ({5{1'bx}}),
    .cfg_open_base       ({6{1'bx}}),
    .cfg_region_offset   ({4{1'bx}}),
    .cfg_close_valid     (close_valid),
    .cfg_close_slice     ({6{1'bx}}),
    .cfg_close_epoch     ({5{1'bx}}),
    .cfg_close_region    ({4{1'bx}}),
    .cfg_link_enable     ({4{1'bx}}),
    .throttle_mask       ({32{1'bx}}),
    .fill_region         (fill_region),
    .fill_recent         (fill_recent),
    .fill_spill          (fill_spill),
    .group_hit           (group_hit),
    .spill_valid         (spill_valid),
    .spill_mark          (spill_mark),
    .spill_pair          (spill_pair),
    .spill_data          (spill_data),
    .spill_slice         (spill_slice),
    .spill_epoch         (spill_epoch),
    .spill_region        (spill_region),
    .spill_credit        (1'b0),
    .slice_req_valid     (request_valid),
    .slice_req_epoch     ({5{1'bx}}),
    .slice_req_region    ({4{1'bx}}),
    .slice_rsp_valid     (slice_rsp_valid),
    .slice_rsp_hits      (slice_rsp_hits),
    .slice_rsp_throttled (slice_rsp_throttled),
    .slice_rsp_dropped   (slice_rsp_dropped),
    .slice_data_valid    (slice_data_valid),
    .slice_data_pair     (slice_data_pair),
    .slice_data_last     (slice_data_last),
    .slice_data          (slice_data),
    .slice_credit        (1'b0)
  );

  // Close a slice and ask for it, so that the answer path runs after reset
  // The slice and region stay unknown in both commands, because the spill mark
  // and the answer are given in closing order and must not depend on them.
  initial begin
    @(posedge rst_core_n);
    repeat (20) @(negedge clk_core);
    close_valid = 1'b1;
    @(negedge clk_core);
    close_valid = 1'b0;
    repeat (20) @(negedge clk_core);
    request_valid = 1'b1;
    @(negedge clk_core);
    request_valid = 1'b0;
  end

  // Sample the data inputs
  task automatic sample_inputs();
    check_input("scan_in", $countbits(dut.scan_in, 1'bx), $bits(dut.scan_in));
    check_input("hit_data", $countbits(dut.hit_data, 1'bx), $bits(dut.hit_data));
    check_input("cfg_current_slice", $countbits(dut.cfg_current_slice, 1'bx), $bits(dut.cfg_current_slice));
    check_input("cfg_current_epoch", $countbits(dut.cfg_current_epoch, 1'bx), $bits(dut.cfg_current_epoch));
    check_input("cfg_open_base", $countbits(dut.cfg_open_base, 1'bx), $bits(dut.cfg_open_base));
    check_input("cfg_region_offset", $countbits(dut.cfg_region_offset, 1'bx), $bits(dut.cfg_region_offset));
    check_input("cfg_close_slice", $countbits(dut.cfg_close_slice, 1'bx), $bits(dut.cfg_close_slice));
    check_input("cfg_close_epoch", $countbits(dut.cfg_close_epoch, 1'bx), $bits(dut.cfg_close_epoch));
    check_input("cfg_close_region", $countbits(dut.cfg_close_region, 1'bx), $bits(dut.cfg_close_region));
    check_input("cfg_link_enable", $countbits(dut.cfg_link_enable, 1'bx), $bits(dut.cfg_link_enable));
    check_input("throttle_mask", $countbits(dut.throttle_mask, 1'bx), $bits(dut.throttle_mask));
    check_input("slice_req_epoch", $countbits(dut.slice_req_epoch, 1'bx), $bits(dut.slice_req_epoch));
    check_input("slice_req_region", $countbits(dut.slice_req_region, 1'bx), $bits(dut.slice_req_region));
  endtask

  // Sample the control outputs
  task automatic sample();
    check("spill_valid", spill_valid);
    check("spill_mark", spill_mark);
    check("spill_pair", spill_pair);
    check("slice_rsp_valid", slice_rsp_valid);
    check("slice_data_valid", slice_data_valid);
    check("slice_data_pair", slice_data_pair);
    check("slice_data_last", slice_data_last);
  endtask
`endif

  localparam int MAX_OUTPUTS = 256;
  string names [MAX_OUTPUTS];
  int samples [MAX_OUTPUTS];
  int unknown [MAX_OUTPUTS];
  int ones [MAX_OUTPUTS];
  real first_unknown [MAX_OUTPUTS];
  int outputs = 0;
  int slot = 0;
  string input_names [MAX_OUTPUTS];
  int input_widths [MAX_OUTPUTS];
  int input_samples [MAX_OUTPUTS];
  int input_unknown [MAX_OUTPUTS];
  int inputs = 0;
  int input_slot = 0;

  // Count a sample and note the first unknown one
  // Outputs are sampled in the same order every cycle, so a slot is one output.
  task automatic check(string name, logic value);
    if (slot == outputs) begin
      names[slot] = name;
      samples[slot] = 0;
      unknown[slot] = 0;
      ones[slot] = 0;
      outputs++;
    end
    samples[slot]++;
    if (value === 1'b1) begin
      ones[slot]++;
    end
    if ($isunknown(value)) begin
      if (unknown[slot] == 0) begin
        first_unknown[slot] = $realtime;
      end
      unknown[slot]++;
    end
    slot++;
  endtask

  // Count the cycles in which every bit of a data input is unknown
  task automatic check_input(string name, int unknown_bits, int width);
    if (input_slot == inputs) begin
      input_names[input_slot] = name;
      input_widths[input_slot] = width;
      input_samples[input_slot] = 0;
      input_unknown[input_slot] = 0;
      inputs++;
    end
    input_samples[input_slot]++;
    if (unknown_bits == width) begin
      input_unknown[input_slot]++;
    end
    input_slot++;
  endtask

  // Hold both resets, release the link first, then sample every core cycle
  // The data inputs are sampled in every cycle, reset included, to show that
  // they stayed unknown throughout.
  initial begin
    $display("reset_x_tb: resets asserted, clocks running, every register and data input unknown");
    repeat (RESET_LINK_CYCLES) begin
      @(negedge clk_link);
      input_slot = 0;
      sample_inputs();
    end
    rst_link_n = 1'b1;
    $display("reset_x_tb: rst_link_n released at %0.3f ns", $realtime);
    repeat (CORE_AFTER_LINK) begin
      @(negedge clk_link);
      input_slot = 0;
      sample_inputs();
    end
    rst_core_n = 1'b1;
    $display("reset_x_tb: rst_core_n released at %0.3f ns", $realtime);
    for (int cycle = 0; cycle < CHECK_CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      slot = 0;
      sample();
      input_slot = 0;
      sample_inputs();
      if (cycle % 100 == 0) begin
        $display("reset_x_tb: core cycle %0d of %0d after release", cycle, CHECK_CORE_CYCLES);
      end
    end
    for (int index = 0; index < inputs; index++) begin
      $display("input %s width %0d samples %0d unknown %0d", input_names[index], input_widths[index],
               input_samples[index], input_unknown[index]);
    end
    for (int index = 0; index < outputs; index++) begin
      if (unknown[index] == 0) begin
        $display("output %s samples %0d ones %0d unknown 0", names[index], samples[index], ones[index]);
      end else begin
        $display("output %s samples %0d ones %0d unknown %0d first %0.3f", names[index], samples[index], ones[index],
                 unknown[index], first_unknown[index]);
      end
    end
    $finish;
  end

endmodule
