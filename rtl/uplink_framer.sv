// Uplink framer

module uplink_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Words from the merger
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_marker,
  output logic        word_accept,

  // Uplink port
  input  logic        uplink_ready,
  output logic [63:0] uplink_data,
  output logic        uplink_valid,
  output logic        uplink_marker
);

  localparam int SKID_DEPTH = 2;

  logic        ready_sampled;
  logic        valid_sampled;
  logic        offered_sampled;
  logic        retired;
  logic [64:0] skid [SKID_DEPTH];
  logic        skid_head;
  logic [1:0]  skid_count;
  logic        head_now;
  logic [1:0]  count_now;
  logic        push;
  logic        output_enable;
  logic        output_clock;

  // Retire the word the output register took at the last edge
  // Only the registered copy of ready steers this pipeline, so the ready pin
  // reaches the clock gate alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      valid_sampled <= 1'b0;
    end else begin
      ready_sampled <= uplink_ready;
      valid_sampled <= uplink_valid;
    end
  end

  assign retired = offered_sampled && (ready_sampled || !valid_sampled);
  assign head_now = skid_head ^ retired;
  assign count_now = skid_count - {1'b0, retired};
  assign word_accept = (count_now < 2'd2);
  assign push = word_valid && word_accept;

  // Hold the words not yet taken by the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
      offered_sampled <= 1'b0;
    end else begin
      skid_head <= head_now;
      skid_count <= count_now + {1'b0, push};
      offered_sampled <= (count_now != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid[head_now ^ count_now[0]] <= {word_marker, word_data};
    end
  end

  // Load the output register while ready, empty or in reset
  assign output_enable = uplink_ready || !uplink_valid || !rst_n;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      uplink_valid <= 1'b0;
      uplink_marker <= 1'b0;
    end else begin
      uplink_valid <= (count_now != 2'd0);
      uplink_marker <= (count_now != 2'd0) && skid[head_now][64];
    end
  end

  always_ff @(posedge output_clock) begin
    uplink_data <= skid[head_now][63:0];
  end

endmodule
