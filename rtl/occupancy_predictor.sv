// Occupancy predictor

module occupancy_predictor
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Occupancy reports of the partitions
  input  logic [511:0] fill_region,
  input  logic [11:0]  fill_recent,
  input  logic [15:0]  fill_spill,
  input  logic [127:0] group_hit,

  // Window and merger state
  input  logic [15:0]  open_regions,
  input  logic         close_valid,
  input  logic         close_burst,
  input  logic [7:0]   backlog,

  // Configuration
  input  logic [6:0]   headroom,
  input  logic [7:0]   release_level,
  input  logic [7:0]   pool_share,
  input  logic [3:0]   backlog_limit,
  input  logic [3:0]   spill_limit,
  input  logic [127:0] forced_mask,

  // Throttle bits, link k group g is bit 8k+g
  output logic [127:0] throttle_bits
);

  localparam int STEPS = 5;
  localparam int BUSY_CYCLES = 12;

  logic [511:0] fill_region_in;
  logic [11:0]  fill_recent_in;
  logic [15:0]  fill_spill_in;
  logic [127:0] group_hit_in;

  logic signed [10:0] threshold;
  logic signed [10:0] threshold_step [STEPS];
  logic signed [10:0] release_step [STEPS];
  logic         over_always [STEPS];
  logic [7:0]   over_value [STEPS];
  logic [7:0]   under_value [STEPS];

  logic [2:0]   recent [PARTITIONS];
  logic [63:0]  over_region;
  logic [63:0]  under_region;
  logic [3:0]   spill_over;
  logic [7:0]   burst_credit;
  logic [7:0]   credit_held;
  logic [8:0]   backlog_allowed;
  logic         backlog_over;
  logic [3:0]   busy_count [128];
  logic [127:0] busy;

  logic [3:0]   partition_over;
  logic [3:0]   partition_clear;
  logic [3:0]   throttled_next;
  logic [3:0]   throttled;
  logic [3:0]   throttle_whole;

  // Register the reports at the top input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_region_in <= '0;
      fill_recent_in <= '0;
      fill_spill_in <= '0;
      group_hit_in <= '0;
    end else begin
      fill_region_in <= fill_region;
      fill_recent_in <= fill_recent;
      fill_spill_in <= fill_spill;
      group_hit_in <= group_hit;
    end
  end

  // Precompute the limits for each recent count
  // Comparing fill against threshold - 2*recent keeps the adder out of the
  // 64 region compares.
  assign threshold = 11'sd64 + $signed({3'b000, pool_share}) - $signed({4'b0000, headroom});

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      threshold_step[k] = threshold - 11'(2 * k);
      release_step[k] = $signed({3'b000, release_level}) - 11'(2 * k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < STEPS; k++) begin
        over_always[k] <= 1'b0;
        over_value[k] <= 8'hFF;
        under_value[k] <= 8'd0;
      end
    end else begin
      for (int k = 0; k < STEPS; k++) begin
        over_always[k] <= threshold_step[k] < 0;
        over_value[k] <= (threshold_step[k] > 11'sd255) ? 8'hFF : threshold_step[k][7:0];
        under_value[k] <= (release_step[k] < 0) ? 8'd0 : release_step[k][7:0];
      end
    end
  end

  // Credit the burst closes issued by the block itself
  // The credit is held down to the merger's count before a burst close adds
  // to it, so that only the count falling below it spends it. Slices queued
  // ahead of a burst and the closes that wait behind it while it drains are
  // then judged as the backlog that they are.
  assign credit_held = (burst_credit > backlog) ? backlog : burst_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_credit <= 8'd0;
    end else begin
      burst_credit <= credit_held + {7'd0, close_valid && close_burst};
    end
  end

  // Compare every open region against its limits
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      recent[p] = (fill_recent_in[3 * p +: 3] > 3'd4) ? 3'd4 : fill_recent_in[3 * p +: 3];
    end
  end

  // Raise the backlog limit by the credit rather than subtract it from the
  // backlog, so that the merger's counter reaches only the compare
  assign backlog_allowed = {5'd0, backlog_limit} + {1'b0, credit_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_region <= '0;
      under_region <= '1;
      spill_over <= '0;
      backlog_over <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          over_region[16 * p + r] <= open_regions[r]
            && (over_always[recent[p]] || fill_region_in[128 * p + 8 * r +: 8] > over_value[recent[p]]);
          under_region[16 * p + r] <= !open_regions[r]
            || fill_region_in[128 * p + 8 * r +: 8] < under_value[recent[p]];
        end
        spill_over[p] <= fill_spill_in[4 * p +: 4] > spill_limit;
      end
      backlog_over <= {1'b0, backlog} > backlog_allowed;
    end
  end

  // Age the column groups that delivered a hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 128; b++) begin
        busy_count[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < 128; b++) begin
        if (group_hit_in[b]) begin
          busy_count[b] <= 4'(BUSY_CYCLES);
        end else if (busy_count[b] != 4'd0) begin
          busy_count[b] <= busy_count[b] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      busy[b] = (busy_count[b] != 4'd0);
    end
  end

  // Decide the throttle state and register the bits
  // The spill and backlog conditions stop every link and group of the
  // partition, and a region prediction alone only its busy groups.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_over[p] = (|over_region[16 * p +: 16]) || spill_over[p] || backlog_over;
      partition_clear[p] = (&under_region[16 * p +: 16]) && !spill_over[p] && !backlog_over;
      throttled_next[p] = partition_over[p] || (throttled[p] && !partition_clear[p]);
      throttle_whole[p] = spill_over[p] || backlog_over;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttled <= '0;
      throttle_bits <= '0;
    end else begin
      throttled <= throttled_next;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (throttle_whole[p]) begin
          throttle_bits[32 * p +: 32] <= '1;
        end else begin
          throttle_bits[32 * p +: 32] <= (throttled_next[p] ? busy[32 * p +: 32] : 32'd0)
            | forced_mask[32 * p +: 32];
        end
      end
    end
  end

  // Check the loop share: input register to output register in two cycles
  logic signed [10:0] threshold_seen;
  logic [3:0]   crossing_seen;
  logic [3:0]   crossing_first;
  logic [3:0]   crossing_second;

  always_ff @(posedge clk) begin
    threshold_seen <= threshold;
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      crossing_seen[p] = 1'b0;
      for (int r = 0; r < REGIONS; r++) begin
        if (open_regions[r]
            && $signed({3'b000, fill_region_in[128 * p + 8 * r +: 8]}) + $signed({7'd0, recent[p], 1'b0}) > threshold_seen) begin
          crossing_seen[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_first <= '0;
      crossing_second <= '0;
    end else begin
      crossing_first <= crossing_seen;
      crossing_second <= crossing_first;
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!crossing_second[p] || throttled[p])
          else $error("partition %0d threshold crossing not throttled two cycles later", p);
      end
    end
  end

endmodule
