// Configuration decoder

module config_decoder
  import toa_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,

  // Downlink words, clk_link
  input  logic [15:0]  cfg_data,
  input  logic         cfg_valid,

  // Slice control
  input  logic         capture,
  input  logic         apply,
  input  logic         link_reset_active,
  input  logic         counter_reset_taken,
  output logic [3:0]   window_staged,
  output logic         counter_reset_pending,
  output logic [7:0]   counter_reset_value,

  // Registers in effect since the last slice boundary
  output logic [6:0]   headroom,
  output logic [7:0]   release_level,
  output logic [7:0]   pool_share,
  output logic [3:0]   backlog_limit,
  output logic [3:0]   spill_limit,
  output logic [15:0]  link_enable,
  output logic [127:0] forced_mask
);

  localparam logic [7:0] PACKET_TAG = 8'hC5;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h01;
  localparam logic [7:0] ADDRESS_HEADROOM = 8'h02;
  localparam logic [7:0] ADDRESS_RELEASE = 8'h03;
  localparam logic [7:0] ADDRESS_POOL_SHARE = 8'h04;
  localparam logic [7:0] ADDRESS_BACKLOG_LIMIT = 8'h05;
  localparam logic [7:0] ADDRESS_SPILL_LIMIT = 8'h06;
  localparam logic [7:0] ADDRESS_LINK_ENABLE = 8'h08;
  localparam logic [4:0] ADDRESS_FORCED_MASK = 5'b0001_0;
  localparam logic [7:0] ADDRESS_COUNTER_RESET = 8'h20;

  logic [15:0]  word_link;
  logic         valid_link;
  logic [15:0]  word_core;
  logic         valid_core;
  logic         expect_data;
  logic [7:0]   address;

  logic [6:0]   headroom_staged;
  logic [7:0]   release_staged;
  logic [7:0]   pool_share_staged;
  logic [3:0]   backlog_limit_staged;
  logic [3:0]   spill_limit_staged;
  logic [15:0]  link_enable_staged;
  logic [127:0] forced_mask_staged;

  logic         forced_write;
  logic [2:0]   forced_write_delay;
  logic [2:0]   forced_write_index;
  logic [15:0]  forced_write_data;
  logic [2:0]   apply_delay;

  // Register the downlink word on the link clock
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      word_link <= 16'd0;
      valid_link <= 1'b0;
    end else begin
      word_link <= cfg_data;
      valid_link <= cfg_valid;
    end
  end

  // Take the word into the core domain in the first core cycle after its link edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      word_core <= 16'd0;
      valid_core <= 1'b0;
    end else begin
      if (capture) begin
        word_core <= word_link;
      end
      valid_core <= capture && valid_link && !link_reset_active;
    end
  end

  // Decode packets and write the staged registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      expect_data <= 1'b0;
      address <= 8'd0;
      window_staged <= 4'd4;
      headroom_staged <= 7'd12;
      release_staged <= 8'd64;
      pool_share_staged <= 8'd32;
      backlog_limit_staged <= 4'd5;
      spill_limit_staged <= 4'd6;
      link_enable_staged <= 16'hFFFF;
      counter_reset_pending <= 1'b0;
      counter_reset_value <= 8'd0;
    end else begin
      if (counter_reset_taken) begin
        counter_reset_pending <= 1'b0;
      end

      if (link_reset_active) begin
        expect_data <= 1'b0;
      end else if (valid_core && expect_data) begin
        expect_data <= 1'b0;
        case (address)
          ADDRESS_WINDOW: begin
            window_staged <= (word_core[3:0] > 4'd8) ? 4'd8 : word_core[3:0];
          end
          ADDRESS_HEADROOM: begin
            headroom_staged <= word_core[6:0];
          end
          ADDRESS_RELEASE: begin
            release_staged <= word_core[7:0];
          end
          ADDRESS_POOL_SHARE: begin
            pool_share_staged <= word_core[7:0];
          end
          ADDRESS_BACKLOG_LIMIT: begin
            backlog_limit_staged <= word_core[3:0];
          end
          ADDRESS_SPILL_LIMIT: begin
            spill_limit_staged <= word_core[3:0];
          end
          ADDRESS_LINK_ENABLE: begin
            link_enable_staged <= word_core;
          end
          ADDRESS_COUNTER_RESET: begin
            counter_reset_pending <= 1'b1;
            counter_reset_value <= word_core[7:0];
          end
          default: begin
          end
        endcase
      end else if (valid_core && word_core[15:8] == PACKET_TAG) begin
        expect_data <= 1'b1;
        address <= word_core[7:0];
      end
    end
  end

  // Apply the forced masks one link cycle after the other registers
  // Through the predictor's output register and the partition's mask
  // register, a mask loaded at the window step would act on the hits of the
  // edge before the boundary. Writes are held back as long, so that a write
  // keeps the same boundary as the other registers.
  assign forced_write = !link_reset_active && valid_core && expect_data && address[7:3] == ADDRESS_FORCED_MASK;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      forced_write_delay <= 3'd0;
      forced_write_index <= 3'd0;
      forced_write_data <= 16'd0;
      apply_delay <= 3'd0;
    end else begin
      forced_write_delay <= {forced_write_delay[1:0], forced_write};
      if (forced_write) begin
        forced_write_index <= address[2:0];
        forced_write_data <= word_core;
      end
      apply_delay <= {apply_delay[1:0], apply};
    end
  end

  // Stage the forced masks, one register per pair of links
  for (genvar i = 0; i < 8; i++) begin : g_forced_mask
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        forced_mask_staged[16 * i +: 16] <= 16'd0;
      end else if (forced_write_delay[2] && forced_write_index == 3'(i)) begin
        forced_mask_staged[16 * i +: 16] <= forced_write_data;
      end
    end
  end

  // Apply the staged registers at a slice boundary
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      headroom <= 7'd12;
      release_level <= 8'd64;
      pool_share <= 8'd32;
      backlog_limit <= 4'd5;
      spill_limit <= 4'd6;
      link_enable <= 16'hFFFF;
    end else if (apply) begin
      headroom <= headroom_staged;
      release_level <= release_staged;
      pool_share <= pool_share_staged;
      backlog_limit <= backlog_limit_staged;
      spill_limit <= spill_limit_staged;
      link_enable <= link_enable_staged;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      forced_mask <= 128'd0;
    end else if (apply_delay[2]) begin
      forced_mask <= forced_mask_staged;
    end
  end

endmodule
