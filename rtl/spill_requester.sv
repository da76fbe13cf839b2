// Spill requester

module spill_requester
  import toa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Spill items from the sort writer
  input  logic        hit_valid,
  input  logic [31:0] hit,
  input  logic [3:0]  hit_region,
  input  logic        mark_valid,
  input  logic [5:0]  mark_slice,
  input  logic [3:0]  mark_region,
  output logic        mark_ready,

  // Epochs of the region table
  input  logic [79:0] region_epoch,

  // Progress and losses
  output logic        mark_done,
  output logic        drop_valid,
  output logic [3:0]  drop_region,
  output logic [3:0]  fill,

  // Spill port to the arbiter
  output logic        spill_valid,
  output logic        spill_mark,
  output logic        spill_pair,
  output logic [63:0] spill_data,
  output logic [5:0]  spill_slice,
  output logic [4:0]  spill_epoch,
  output logic [3:0]  spill_region,
  input  logic        spill_credit
);

  localparam int WIDTH = 77;
  localparam int COUNT_WIDTH = $clog2(SPILL_DEPTH + 1);

  // Pending half word
  logic        half_valid;
  logic [31:0] half_hit;
  logic [3:0]  half_region;
  logic [5:0]  half_slice;
  logic [5:0]  hit_slice;

  assign half_slice = half_hit[7:2];
  assign hit_slice = hit[7:2];

  // Queue entry: word, slice, region, pair, word valid, mark
  logic                   push;
  logic [WIDTH-1:0]       push_data;
  logic                   pop;
  logic [WIDTH-1:0]       head;
  logic                   empty;
  logic                   full;
  logic [COUNT_WIDTH-1:0] count;

  register_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (SPILL_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (head),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  // Pair hits of one slice into words
  // A half word is flushed when a hit of another slice arrives or with the
  // slice's mark, which then rides on the same entry.
  logic half_same;
  logic half_clear;
  logic half_load;

  assign half_same = half_valid && (half_slice == (mark_valid ? mark_slice : hit_slice));

  always_comb begin
    push = 1'b0;
    push_data = {half_hit, 32'd0, half_slice, half_region, 1'b0, 1'b1, 1'b0};
    half_clear = 1'b0;
    half_load = 1'b0;
    drop_valid = 1'b0;
    if (mark_valid) begin
      push = 1'b1;
      push_data = {half_hit, 32'd0, mark_slice, mark_region, 1'b0, half_same, 1'b1};
      half_clear = half_same;
    end else if (hit_valid) begin
      if (!half_valid) begin
        half_load = 1'b1;
      end else if (full) begin
        drop_valid = 1'b1;
      end else if (half_same) begin
        push = 1'b1;
        push_data = {half_hit, hit, half_slice, half_region, 1'b1, 1'b1, 1'b0};
        half_clear = 1'b1;
      end else begin
        push = 1'b1;
        half_load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (half_load) begin
      half_valid <= 1'b1;
    end else if (half_clear) begin
      half_valid <= 1'b0;
    end
    if (half_load) begin
      half_hit <= hit;
      half_region <= hit_region;
    end
  end

  assign drop_region = hit_region;
  assign mark_done = mark_valid;
  assign fill = 4'(count);

  // Send with credits
  // An entry holding a word and a mark goes out in two cycles, word first.
  logic [2:0] credits;
  logic       credit_return;
  logic       word_sent;
  logic       send;
  logic       send_word;
  logic       head_word;
  logic       head_mark;

  assign head_word = head[1];
  assign head_mark = head[0];
  assign send = (credits != '0) && !empty;
  assign send_word = head_word && !word_sent;
  assign pop = send && (!send_word || !head_mark);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'(SPILL_QUEUE_DEPTH);
      word_sent <= 1'b0;
    end else begin
      credit_return <= spill_credit;
      credits <= credits - 3'(send) + 3'(credit_return);
      if (send) begin
        word_sent <= send_word && head_mark;
      end
    end
  end

  // Register the mark-ready flag
  // The flag is computed from the next count, so it equals a compare on the
  // count in every cycle. The sort writer's slot logic hangs off it, and the
  // compare on the count's outputs was 2 ns of the partition's worst path.
  logic [COUNT_WIDTH-1:0] count_next;

  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_ready <= 1'b1;
    end else begin
      mark_ready <= (count_next <= COUNT_WIDTH'(SPILL_DEPTH - 2));
    end
  end

  // Register the port
  // A word takes its epoch from the region table as it leaves. A word spills
  // only from a full region, which is not freed before the merger streams
  // the slice, and the merger waits for the close mark behind the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_mark <= 1'b0;
      spill_pair <= 1'b0;
      spill_data <= '0;
      spill_slice <= '0;
      spill_epoch <= '0;
      spill_region <= '0;
    end else begin
      spill_valid <= send;
      spill_mark <= send && !send_word;
      if (send) begin
        spill_pair <= send_word && head[2];
        spill_data <= head[76:13];
        spill_slice <= head[12:7];
        spill_epoch <= region_epoch[5*head[6:3] +: 5];
        spill_region <= head[6:3];
      end
    end
  end

  // Check that marks always find room and credits stay in range
  assert property (@(posedge clk) disable iff (!rst_n) !(mark_valid && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(mark_valid && hit_valid));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 3'(SPILL_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) mark_ready == (count <= COUNT_WIDTH'(SPILL_DEPTH - 2)));

endmodule
