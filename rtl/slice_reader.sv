// Slice reader

module slice_reader
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Requests from the merger
  input  logic         slice_req_valid,
  input  logic [4:0]   slice_req_epoch,
  input  logic [3:0]   slice_req_region,
  input  logic         slice_credit,

  // Region state and counts
  input  logic [15:0]  region_closed,
  input  logic [79:0]  region_epoch,
  input  logic [111:0] slot_count,
  input  logic [127:0] throttled_count,

  // Losses counted per region
  input  logic [3:0]   stage_drop,
  input  logic [15:0]  stage_drop_region,
  input  logic         spill_drop,
  input  logic [3:0]   spill_drop_region,

  // Late counts attached to closes
  input  logic         late_push,
  input  logic [4:0]   late_epoch,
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

  // Region release, two per cycle
  output logic [1:0]   free_valid,
  output logic [7:0]   free_region
);

  localparam int REQUEST_WIDTH = 5 + 4;
  localparam int LATE_WIDTH = 5 + 4 + 8;
  localparam int JOB_DEPTH = 3;
  localparam int JOB_WIDTH = 4 + 7;

  // Input registers
  logic       request_valid;
  logic [4:0] request_epoch;
  logic [3:0] request_region;
  logic       credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_epoch <= '0;
      request_region <= '0;
      credit_return <= 1'b0;
    end else begin
      request_valid <= slice_req_valid;
      request_epoch <= slice_req_epoch;
      request_region <= slice_req_region;
      credit_return <= slice_credit;
    end
  end

  // Queue the requests that wait for their marks
  // A request that finds the queue empty is answered from the input register
  // in the cycle that it arrives.
  logic                     answer;
  logic                     queue_empty;
  logic                     queue_full;
  logic                     queue_push;
  logic [REQUEST_WIDTH-1:0] queue_head;
  logic [REQUEST_WIDTH-1:0] next_request;
  logic                     next_valid;

  assign queue_push = request_valid && !(queue_empty && answer);

  register_fifo #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (REQUEST_DEPTH)
  ) u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({request_epoch, request_region}),
    .pop       (answer && !queue_empty),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  assign next_valid = request_valid || !queue_empty;
  assign next_request = queue_empty ? {request_epoch, request_region} : queue_head;

  // Keep late counts of closed slices that are not yet answered
  logic [LATE_WIDTH-1:0] late_head;
  logic                  late_empty;
  logic                  late_match;

  register_fifo #(
    .WIDTH (LATE_WIDTH),
    .DEPTH (LATE_DEPTH)
  ) u_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (late_push),
    .push_data ({late_epoch, late_region, late_count}),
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
    assign dropped_clear[r] = (free_valid[0] && free_region[3:0] == 4'(r))
      || (free_valid[1] && free_region[7:4] == 4'(r));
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
  // Up to 240 closed slices can wait for the uplink, so the count needs 9 bits.
  logic [8:0] marks_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_ready <= '0;
    end else begin
      marks_ready <= marks_ready + 9'(mark_done) - 9'(answer);
    end
  end

  // Note whether any region is closed
  // The flag gates the lookup so that an answer is a known miss while no
  // region is closed, even for an unknown region index after reset. It is a
  // cycle late, which no answer sees, because a mark leaves the spill
  // requester cycles after its close.
  logic any_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_closed <= 1'b0;
    end else begin
      any_closed <= region_closed != '0;
    end
  end

  // Look up the next request, one per cycle
  // An answer waits while the stream queue could not take its slice.
  logic [4:0] lookup_epoch;
  logic [3:0] lookup_region;
  logic       lookup_owned;
  logic [7:0] lookup_late;
  logic [8:0] dropped_sum;
  logic [7:0] lookup_dropped;
  logic       response_owned;
  logic [3:0] response_region;
  logic       job_push;
  logic [1:0] job_count;
  logic       job_room;

  assign {lookup_epoch, lookup_region} = next_request;
  assign job_room = ({1'b0, job_count} + {2'b00, job_push}) < 3'(JOB_DEPTH);
  assign answer = next_valid && (marks_ready != '0) && job_room;

  assign lookup_owned = any_closed
    && region_closed[lookup_region]
    && (region_epoch[5 * lookup_region +: 5] == lookup_epoch);
  assign late_match = answer && !late_empty
    && (late_head[LATE_WIDTH-1 -: 9] == {lookup_epoch, lookup_region});
  assign lookup_late = late_match ? late_head[7:0] : 8'd0;
  assign dropped_sum = {1'b0, dropped_count[8 * lookup_region +: 8]} + {1'b0, lookup_late};
  assign lookup_dropped = dropped_sum[8] ? 8'hFF : dropped_sum[7:0];

  // Register the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_valid <= 1'b0;
      slice_rsp_hits <= '0;
      slice_rsp_throttled <= '0;
      slice_rsp_dropped <= '0;
      response_owned <= 1'b0;
      response_region <= '0;
    end else begin
      slice_rsp_valid <= answer;
      if (answer) begin
        slice_rsp_hits <= lookup_owned ? slot_count[7 * lookup_region +: 7] : 7'd0;
        slice_rsp_throttled <= lookup_owned ? throttled_count[8 * lookup_region +: 8] : 8'd0;
        slice_rsp_dropped <= lookup_owned ? lookup_dropped : lookup_late;
        response_owned <= lookup_owned;
        response_region <= lookup_region;
      end
    end
  end

  // Queue the answered slices that hold hits
  logic [JOB_WIDTH-1:0] job_head;
  logic                 job_empty;
  logic [3:0]           job_region;
  logic [6:0]           job_hits;
  logic [5:0]           job_words;
  logic [4:0]           word_index;
  logic [3:0]           credits;
  logic                 issue;
  logic                 issue_last;

  assign job_push = slice_rsp_valid && (slice_rsp_hits != '0);

  register_fifo #(
    .WIDTH (JOB_WIDTH),
    .DEPTH (JOB_DEPTH)
  ) u_jobs (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (job_push),
    .push_data ({response_region, slice_rsp_hits}),
    .pop       (issue_last),
    .head_data (job_head),
    .empty     (job_empty),
    .full      (),
    .count     (job_count)
  );

  // Stream the queued slices back to back, one word per credit
  assign {job_region, job_hits} = job_head;
  assign job_words = 6'((7'(job_hits) + 7'd1) >> 1);
  assign issue = !job_empty && (credits != '0);
  assign issue_last = issue && ({1'b0, word_index} == (job_words - 6'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (issue_last) begin
      word_index <= '0;
    end else if (issue) begin
      word_index <= word_index + 5'd1;
    end
  end

  // Free a region after its last read, or at its answer when it holds no hit
  assign free_valid[0] = issue_last;
  assign free_region[3:0] = job_region;
  assign free_valid[1] = slice_rsp_valid && response_owned && (slice_rsp_hits == '0);
  assign free_region[7:4] = response_region;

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
    even_read_address <= {job_region, word_index};
    odd_read_address <= {job_region, word_index};
  end

  // Carry the pair and last flags beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flags <= '0;
      access_flags <= '0;
      capture_flags <= '0;
    end else begin
      read_flags <= {!(issue_last && job_hits[0]), issue_last};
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

  // Check request flow, credits and frees
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && queue_full));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'(SLICE_FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(free_valid == 2'b11 && free_region[3:0] == free_region[7:4]));

endmodule
