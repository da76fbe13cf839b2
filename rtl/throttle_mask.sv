// Column-group throttle mask

module throttle_mask (
  input  logic         clk,
  input  logic         rst_n,

  // Throttle bits from the predictor
  input  logic [31:0]  throttle_mask,

  // Decoded hits and close mark
  input  logic [3:0]   hit_valid,
  input  logic [3:0]   hit_in_window,
  input  logic [11:0]  hit_group,
  input  logic [15:0]  hit_region,
  input  logic         mark_valid,
  input  logic [3:0]   mark_region,

  // Region release and staging space
  input  logic [1:0]   free_valid,
  input  logic [7:0]   free_region,
  input  logic [3:0]   stage_full,

  // Staging pushes and losses
  output logic [3:0]   push,
  output logic [3:0]   stage_drop,

  // Counts
  output logic [127:0] fill_count,
  output logic [2:0]   recent_count,
  output logic [127:0] throttled_count,
  output logic [31:0]  group_hit
);

  // Input register
  logic [31:0] mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= throttle_mask;
    end
  end

  // Apply the mask
  logic [3:0] masked;
  logic [3:0] passed;
  logic [3:0] throttled;

  for (genvar j = 0; j < 4; j++) begin : g_link
    logic [2:0] group;
    assign group = hit_group[3*j +: 3];
    assign masked[j] = mask[8*j + group];
    assign passed[j] = hit_valid[j] && !masked[j];
    assign throttled[j] = hit_valid[j] && masked[j];
    assign push[j] = passed[j] && !stage_full[j];
    assign stage_drop[j] = passed[j] && stage_full[j];

    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group_hit[8*j + g] = hit_in_window[j] && (group == 3'(g));
    end
  end

  // Count passed hits into the fill of their region
  // A region's fill restarts when its close mark passes this stage, so a
  // closed or free region reads 0.
  logic [15:0] fill_clear;
  logic [15:0] throttled_clear;

  for (genvar r = 0; r < 16; r++) begin : g_clear
    assign fill_clear[r] = mark_valid && (mark_region == 4'(r));
    assign throttled_clear[r] = (free_valid[0] && (free_region[3:0] == 4'(r)))
      || (free_valid[1] && (free_region[7:4] == 4'(r)));
  end

  region_counters #(
    .PORTS (4)
  ) u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .increment        (passed),
    .increment_region (hit_region),
    .clear            (fill_clear),
    .count            (fill_count)
  );

  // Count throttled hits per region until the region is freed
  region_counters #(
    .PORTS (4)
  ) u_throttled (
    .clk              (clk),
    .rst_n            (rst_n),
    .increment        (throttled),
    .increment_region (hit_region),
    .clear            (throttled_clear),
    .count            (throttled_count)
  );

  // Keep the passed counts of the last two cycles
  // Hits arrive once per link cycle, so at most one of the three counts is
  // nonzero and their OR is their sum.
  logic [2:0] passed_amount;
  logic [2:0] passed_previous;
  logic [2:0] passed_before;

  assign passed_amount = 3'(passed[0]) + 3'(passed[1]) + 3'(passed[2]) + 3'(passed[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_previous <= '0;
      passed_before <= '0;
    end else begin
      passed_previous <= passed_amount;
      passed_before <= passed_previous;
    end
  end

  assign recent_count = passed_amount | passed_previous | passed_before;

  // Check the throttle loop share of this stage
  assert property (@(posedge clk) disable iff (!rst_n)
    (passed_amount == '0) || ((passed_previous == '0) && (passed_before == '0)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (mask == $past(throttle_mask)));
  for (genvar j = 0; j < 4; j++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      throttled[j] == (hit_valid[j] && mask[8*j + hit_group[3*j +: 3]]));
  end

endmodule
