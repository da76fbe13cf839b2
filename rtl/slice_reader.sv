// Slice reader

module slice_reader
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Requests from the merger
  input  logic         slice_req_valid,
  input  logic [5:0]   slice_req_slice,
  input  logic [3:0]   slice_req_region,
  input  logic         slice_credit,

  // Region state and counts
  input  logic [15:0]  region_closed,
  input  logic [95:0]  region_tag,
  input  logic [111:0] slot_count,
  input  logic [127:0] throttled_count,

  // Losses counted per region
  input  logic [3:0]   stage_drop,
  input  logic [15:0]  stage_drop_region,
  input  logic         spill_drop,
  input  logic [3:0]   spill_drop_region,

  // Late counts attached to closes
  input  logic         late_push,
  input  logic [5:0]   late_slice,
  input  logic [3:0]   late_region,
  input  logic [7:0]   late_count,
  output logic         late_full,

  // Close marks that have left the spill requester
  input  logic         mark_done,

  // Bank read ports
  output logic         even_read_enable,
  output logic [8:0]   even_read_address,
  input  logic [31:0]  even_read_data,
  output logic         odd_read_enable,
  output logic [8:0]   odd_read_address,
  input  logic [31:0]  odd_read_data,

  // Answer and read-out to the merger
  output logic         slice_rsp_valid,
  output logic [6:0]   slice_rsp_hits,
  output logic [7:0]   slice_rsp_throttled,
  output logic [7:0]   slice_rsp_dropped,
  output logic         slice_data_valid,
  output logic         slice_data_pair,
  output logic         slice_data_last,
  output logic [63:0]  slice_data,

  // Region release
  output logic         free_valid,
  output logic [3:0]   free_region
);

  // Input registers
  logic       request_valid;
  logic [5:0] request_slice;
  logic [3:0] request_region;
  logic       credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_slice <= '0;
      request_region <= '0;
      credit_return <= 1'b0;
    end else begin
      request_valid <= slice_req_valid;
      request_slice <= slice_req_slice;
      request_region <= slice_req_region;
      credit_return <= slice_credit;
    end
  end

  // Queue up to two requests
  logic       answer;
  logic [9:0] queue_head;
  logic       queue_empty;
  logic       queue_full;

  register_fifo #(
    .WIDTH (10),
    .DEPTH (2)
  ) u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (request_valid),
    .push_data ({request_slice, request_region}),
    .pop       (answer),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  // Keep late counts of closed slices that are not yet answered
  logic [17:0] late_head;
  logic        late_empty;
  logic        late_match;

  register_fifo #(
    .WIDTH (18),
    .DEPTH (LATE_DEPTH)
  ) u_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (late_push),
    .push_data ({late_slice, late_region, late_count}),
    .pop       (late_match),
    .head_data (late_head),
    .empty     (late_empty),
    .full      (late_full),
    .count     ()
  );

  // Count losses per region until the region is freed
  logic [15:0]  dropped_clear;
  logic [127:0] dropped_count;

  for (genvar r = 0; r < 16; r++) begin : g_clear
    assign dropped_clear[r] = free_valid && (free_region == 4'(r));
  end

  region_counters #(
    .PORTS (5)
  ) u_dropped (
    .clk              (clk),
    .rst_n            (rst_n),
    .increment        ({spill_drop, stage_drop}),
    .increment_region ({spill_drop_region, stage_drop_region}),
    .clear            (dropped_clear),
    .count            (dropped_count)
  );

  // Count marks that have passed and are not yet answered
  logic [6:0] marks_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_ready <= '0;
    end else begin
      marks_ready <= marks_ready + 7'(mark_done) - 7'(answer);
    end
  end

  // Answer and stream
  typedef enum logic [1:0] {
    IDLE,
    LOOKUP,
    RESPOND,
    STREAM
  } reader_state_t;

  reader_state_t state;
  logic [5:0]    slice;
  logic [3:0]    region;
  logic          owned;
  logic [6:0]    hits;
  logic [7:0]    throttled;
  logic [7:0]    dropped;
  logic [7:0]    late;
  logic [8:0]    dropped_sum;
  logic [5:0]    words;
  logic [4:0]    word_index;
  logic [3:0]    credits;
  logic          issue;
  logic          issue_last;

  assign answer = (state == IDLE) && !queue_empty && (marks_ready != '0);
  assign late_match = (state == LOOKUP) && !late_empty && (late_head[17:8] == {slice, region});
  assign dropped_sum = {1'b0, dropped} + {1'b0, late};
  assign words = 6'((7'(hits) + 7'd1) >> 1);
  assign issue = (state == STREAM) && (credits != '0);
  assign issue_last = issue && ({1'b0, word_index} == (words - 6'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slice <= '0;
      region <= '0;
      owned <= 1'b0;
      hits <= '0;
      throttled <= '0;
      dropped <= '0;
      late <= '0;
      word_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (answer) begin
            state <= LOOKUP;
            slice <= queue_head[9:4];
            region <= queue_head[3:0];
          end
        end
        LOOKUP: begin
          state <= RESPOND;
          owned <= region_closed[region] && (region_tag[6*region +: 6] == slice);
          hits <= slot_count[7*region +: 7];
          throttled <= throttled_count[8*region +: 8];
          dropped <= dropped_count[8*region +: 8];
          late <= late_match ? late_head[7:0] : 8'd0;
        end
        RESPOND: begin
          word_index <= '0;
          state <= (owned && (hits != '0)) ? STREAM : IDLE;
        end
        STREAM: begin
          if (issue) begin
            word_index <= word_index + 1'b1;
          end
          if (issue_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_valid <= 1'b0;
      slice_rsp_hits <= '0;
      slice_rsp_throttled <= '0;
      slice_rsp_dropped <= '0;
    end else begin
      slice_rsp_valid <= (state == RESPOND);
      if (state == RESPOND) begin
        slice_rsp_hits <= owned ? hits : 7'd0;
        slice_rsp_throttled <= owned ? throttled : 8'd0;
        slice_rsp_dropped <= (owned ? (dropped_sum[8] ? 8'hFF : dropped_sum[7:0]) : late);
      end
    end
  end

  // Free the region after its last read, or at once when it holds no hit
  assign free_valid = issue_last || ((state == RESPOND) && owned && (hits == '0));
  assign free_region = region;

  // Spend a credit per word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(SLICE_FIFO_DEPTH);
    end else begin
      credits <= credits - 4'(issue) + 4'(credit_return);
    end
  end

  // Read both banks at the macro
  logic [1:0] read_flags;
  logic [1:0] access_flags;
  logic [1:0] capture_flags;
  logic       read_valid;
  logic       access_valid;
  logic       capture_valid;
  logic [31:0] even_capture;
  logic [31:0] odd_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_read_enable <= 1'b0;
      odd_read_enable <= 1'b0;
      read_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      even_read_enable <= issue;
      odd_read_enable <= issue;
      read_valid <= issue;
      access_valid <= read_valid;
      capture_valid <= access_valid;
    end
    even_read_address <= {region, word_index};
    odd_read_address <= {region, word_index};
  end

  // Carry the pair and last flags beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flags <= '0;
      access_flags <= '0;
      capture_flags <= '0;
    end else begin
      read_flags <= {!(issue_last && hits[0]), issue_last};
      access_flags <= read_flags;
      capture_flags <= access_flags;
    end
  end

  // Capture the macro outputs right at the macro
  always_ff @(posedge clk) begin
    even_capture <= even_read_data;
    odd_capture <= odd_read_data;
  end

  // Register the read-out port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_data_valid <= 1'b0;
      slice_data_pair <= 1'b0;
      slice_data_last <= 1'b0;
      slice_data <= '0;
    end else begin
      slice_data_valid <= capture_valid;
      slice_data_pair <= capture_valid && capture_flags[1];
      slice_data_last <= capture_valid && capture_flags[0];
      if (capture_valid) begin
        slice_data <= {even_capture, odd_capture};
      end
    end
  end

  // Check request flow and credits
  assert property (@(posedge clk) disable iff (!rst_n) !(request_valid && queue_full));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'(SLICE_FIFO_DEPTH));

endmodule
