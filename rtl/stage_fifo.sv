// Per-link staging FIFO

module stage_fifo
  import toa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Write side, mask stage
  input  logic        push,
  input  logic [31:0] push_hit,
  input  logic [3:0]  push_region,
  input  logic        mark,

  // Read side, sort writer
  input  logic        pop,
  output logic        head_valid,
  output logic [3:0]  head_region,
  output logic [31:0] head_hit,
  output logic [3:0]  marks_passed,
  output logic        full
);

  localparam int POINTER_WIDTH = $clog2(STAGE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(STAGE_DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [COUNT_WIDTH-1:0]   count;
  logic [3:0]               pending_marks;
  logic                     empty;

  // Entries: hit, region, and the marks that go ahead of the hit
  logic [31:0]      entry_hit [STAGE_DEPTH];
  logic [3:0]       entry_region [STAGE_DEPTH];
  logic [3:0]       entry_marks [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] entry_clock;
  logic [3:0]       push_marks;

  // Attach waiting marks to the pushed hit
  // A close mark takes no entry. It rides on the next hit pushed behind it,
  // or passes once every entry ahead of it has been popped.
  assign empty = (count == '0);
  assign push_marks = (empty ? 4'd0 : pending_marks) + 4'(mark);

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [31:0] stored_hit;
    logic [3:0]  stored_region;
    logic [3:0]  stored_marks;

    always_ff @(posedge entry_clock[e]) begin
      stored_hit <= push_hit;
      stored_region <= push_region;
      stored_marks <= push_marks;
    end

    assign entry_hit[e] = stored_hit;
    assign entry_region[e] = stored_region;
    assign entry_marks[e] = stored_marks;
  end

  assign read_next = (read_pointer == POINTER_WIDTH'(STAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  // Advance pointers, count and marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pending_marks <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      pending_marks <= push ? 4'd0 : push_marks;
    end
  end

  // Keep a copy of the head region for the writer's slot lookup
  always_ff @(posedge clk) begin
    if (pop && (count > COUNT_WIDTH'(1))) begin
      head_region <= entry_region[read_next];
    end else if (pop || empty) begin
      head_region <= push_region;
    end
  end

  assign head_valid = !empty;
  assign head_hit = entry_hit[read_pointer];
  assign full = (count == COUNT_WIDTH'(STAGE_DEPTH));
  assign marks_passed = empty ? pending_marks : (pop ? entry_marks[read_pointer] : 4'd0);

  // Check flow control and the mark count range
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));
  assert property (@(posedge clk) disable iff (!rst_n) !((empty ? 5'd0 : {1'b0, pending_marks}) + 5'(mark) > 5'd15));

endmodule
