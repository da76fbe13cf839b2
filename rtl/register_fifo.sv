// Register FIFO with gated entries

module register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic [DEPTH-1:0]         entry_clock;

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{($clog2(DEPTH+1)-1){1'b0}}, push} - {{($clog2(DEPTH+1)-1){1'b0}}, pop};
    end
  end

  assign head_data = entry[read_pointer];
  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));

  // Check flow control
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
