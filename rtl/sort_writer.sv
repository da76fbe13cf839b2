// Sort writer

module sort_writer
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Staging FIFO heads
  input  logic [3:0]   head_valid,
  input  logic [15:0]  head_region,
  input  logic [127:0] head_hit,
  input  logic [15:0]  marks_passed,
  output logic [3:0]   pop,

  // Close marks from the mask stage
  input  logic         mark_push,
  input  logic [5:0]   mark_push_slice,
  input  logic [3:0]   mark_push_region,

  // Region release from the slice reader, two per cycle
  input  logic [1:0]   free_valid,
  input  logic [7:0]   free_region,

  // Bank write ports
  output logic         even_write_enable,
  output logic [8:0]   even_write_address,
  output logic [31:0]  even_write_data,
  output logic         odd_write_enable,
  output logic [8:0]   odd_write_address,
  output logic [31:0]  odd_write_data,

  // Spill requester
  input  logic         spill_mark_ready,
  output logic         spill_hit_valid,
  output logic [31:0]  spill_hit,
  output logic [3:0]   spill_hit_region,
  output logic         spill_mark_valid,
  output logic [5:0]   spill_mark_slice,
  output logic [3:0]   spill_mark_region,

  // Hits stored per region
  output logic [111:0] slot_count
);

  // Slots used per region, 64 means full
  logic [6:0] slots [16];

  for (genvar r = 0; r < 16; r++) begin : g_slots
    assign slot_count[7*r +: 7] = slots[r];
  end

  // Close marks waiting for every staging FIFO
  logic [9:0] mark_head;
  logic       mark_empty;
  logic       mark_full;
  logic [4:0] pending [4];
  logic [3:0] pending_any;
  logic       complete;

  register_fifo #(
    .WIDTH (10),
    .DEPTH (MARK_DEPTH)
  ) u_marks (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mark_push),
    .push_data ({mark_push_slice, mark_push_region}),
    .pop       (complete),
    .head_data (mark_head),
    .empty     (mark_empty),
    .full      (mark_full),
    .count     ()
  );

  // Forward a mark once it has left all four FIFOs
  // No spill hit is sent in that cycle, so the spill requester takes one
  // item per cycle.
  // Keep a flag per FIFO that its mark count is nonzero, to keep the count's
  // compare out of the slot allocation path.
  assign complete = (&pending_any) && !mark_empty && spill_mark_ready;

  for (genvar j = 0; j < 4; j++) begin : g_pending
    logic [4:0] pending_next;

    assign pending_next = pending[j] + 5'(marks_passed[4*j +: 4]) - 5'(complete);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[j] <= '0;
        pending_any[j] <= 1'b0;
      end else begin
        pending[j] <= pending_next;
        pending_any[j] <= (pending_next != '0);
      end
    end
  end

  // Look up the slot of each head
  logic       spill_allowed;
  logic [3:0] eligible;
  logic [6:0] head_slots [4];
  logic [3:0] head_full;
  logic [3:0] head_parity;

  assign spill_allowed = !complete;

  for (genvar j = 0; j < 4; j++) begin : g_head
    assign head_slots[j] = slots[head_region[4*j +: 4]];
    assign head_full[j] = head_slots[j][6];
    assign head_parity[j] = head_slots[j][0];
    assign eligible[j] = head_valid[j] && (!head_full[j] || spill_allowed);
  end

  // Pick two heads in round-robin order
  logic [1:0] pointer;
  logic [3:0] select_first;
  logic [3:0] select_second;
  logic       take_first;
  logic       found_second;

  always_comb begin
    select_first = '0;
    select_second = '0;
    take_first = 1'b0;
    found_second = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] j;
      j = pointer + 2'(k);
      if (eligible[j]) begin
        if (!take_first) begin
          take_first = 1'b1;
          select_first[j] = 1'b1;
        end else if (!found_second) begin
          found_second = 1'b1;
          select_second[j] = 1'b1;
        end
      end
    end
  end

  // Describe the first pick
  logic [3:0]  first_region;
  logic [6:0]  first_slots;
  logic [31:0] first_hit;
  logic        first_full;
  logic        first_parity;
  logic        first_last;
  logic [3:0]  second_region;
  logic [6:0]  second_slots_own;
  logic [31:0] second_hit;
  logic        second_full;
  logic        second_same;

  always_comb begin
    first_region = '0;
    first_slots = '0;
    first_hit = '0;
    second_region = '0;
    second_slots_own = '0;
    second_hit = '0;
    for (int j = 0; j < 4; j++) begin
      first_region = first_region | ({4{select_first[j]}} & head_region[4*j +: 4]);
      first_slots = first_slots | ({7{select_first[j]}} & head_slots[j]);
      first_hit = first_hit | ({32{select_first[j]}} & head_hit[32*j +: 32]);
      second_region = second_region | ({4{select_second[j]}} & head_region[4*j +: 4]);
      second_slots_own = second_slots_own | ({7{select_second[j]}} & head_slots[j]);
      second_hit = second_hit | ({32{select_second[j]}} & head_hit[32*j +: 32]);
    end
  end

  assign first_full = first_slots[6];
  assign first_parity = first_slots[0];
  assign first_last = (first_slots == 7'd63);
  assign second_full = second_slots_own[6];

  // Decide whether the second pick can share the cycle
  // Two hits of one region take consecutive slots in opposite banks. Hits of
  // two regions need opposite banks. Only one hit per cycle goes to spill.
  logic       take_second;

  // Judge every ordered pair of heads ahead of the pick, so the pick only
  // selects the pair's result.
  logic [3:0]  head_last;
  logic [15:0] head_decode [4];
  logic [3:0]  pair_ok [4];
  logic [15:0] first_write [4];
  logic [15:0] second_write [4][4];
  logic [3:0]  pair_taken [4];

  for (genvar a = 0; a < 4; a++) begin : g_first
    assign head_last[a] = (head_slots[a] == 7'd63);

    for (genvar r = 0; r < 16; r++) begin : g_decode
      assign head_decode[a][r] = (head_region[4*a +: 4] == 4'(r));
      assign first_write[a][r] = !head_full[a] && head_decode[a][r];
    end

    for (genvar b = 0; b < 4; b++) begin : g_second
      logic pair_same;
      logic pair_spill;

      assign pair_same = (head_region[4*a +: 4] == head_region[4*b +: 4]);
      assign pair_spill = pair_same ? head_last[a] : head_full[b];
      assign pair_ok[a][b] = (a != b) && (pair_same
        ? (!head_full[a] && (!head_last[a] || spill_allowed))
        : (!(head_full[a] && head_full[b]) && (head_full[a] || head_full[b] || (head_parity[a] != head_parity[b]))));
      assign pair_taken[a][b] = select_first[a] && select_second[b] && pair_ok[a][b];

      for (genvar r = 0; r < 16; r++) begin : g_decode
        assign second_write[a][b][r] = pair_ok[a][b] && !pair_spill && head_decode[b][r];
      end
    end
  end

  assign take_second = (pair_taken[0] | pair_taken[1] | pair_taken[2] | pair_taken[3]) != '0;
  assign second_same = (second_region == first_region);
  assign pop = select_first | (select_second & {4{take_second}});

  // Place both picks
  logic       first_to_spill;
  logic       first_bank;
  logic [4:0] first_address;
  logic       second_to_spill;
  logic       second_bank;
  logic [4:0] second_address;

  assign first_to_spill = first_full;
  assign first_bank = first_parity;
  assign first_address = first_slots[5:1];
  assign second_to_spill = second_same ? first_last : second_full;
  assign second_bank = second_same ? !first_parity : second_slots_own[0];
  assign second_address = second_same ? (first_slots[5:1] + 5'(first_slots[0])) : second_slots_own[5:1];

  logic first_even;
  logic first_odd;
  logic second_even;
  logic second_odd;
  logic second_spill;

  assign first_even = take_first && !first_to_spill && !first_bank;
  assign first_odd = take_first && !first_to_spill && first_bank;
  assign second_even = take_second && !second_to_spill && !second_bank;
  assign second_odd = take_second && !second_to_spill && second_bank;
  assign second_spill = take_second && second_to_spill;

  // Register the bank writes and the spill item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_write_enable <= 1'b0;
      odd_write_enable <= 1'b0;
      spill_hit_valid <= 1'b0;
      spill_mark_valid <= 1'b0;
    end else begin
      even_write_enable <= first_even || second_even;
      odd_write_enable <= first_odd || second_odd;
      spill_hit_valid <= (take_first && first_to_spill) || second_spill;
      spill_mark_valid <= complete;
    end
    even_write_address <= first_even ? {first_region, first_address} : {second_region, second_address};
    even_write_data <= first_even ? first_hit : second_hit;
    odd_write_address <= first_odd ? {first_region, first_address} : {second_region, second_address};
    odd_write_data <= first_odd ? first_hit : second_hit;
    spill_hit <= second_spill ? second_hit : first_hit;
    spill_hit_region <= second_spill ? second_region : first_region;
    spill_mark_slice <= mark_head[9:4];
    spill_mark_region <= mark_head[3:0];
  end

  // Count the slots written per region
  // Both sums are formed ahead of the pick, so the pick only selects one.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      logic first_here;
      logic second_here;
      first_here = 1'b0;
      second_here = 1'b0;
      for (int a = 0; a < 4; a++) begin
        first_here = first_here || (select_first[a] && first_write[a][r]);
        for (int b = 0; b < 4; b++) begin
          second_here = second_here || (select_first[a] && select_second[b] && second_write[a][b][r]);
        end
      end
      if (!rst_n || (free_valid[0] && (free_region[3:0] == 4'(r))) || (free_valid[1] && (free_region[7:4] == 4'(r)))) begin
        slots[r] <= '0;
      end else if (first_here && second_here) begin
        slots[r] <= slots[r] + 7'd2;
      end else if (first_here || second_here) begin
        slots[r] <= slots[r] + 7'd1;
      end
    end
  end

  // Move the round-robin pointer past the last pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take_first) begin
      for (int j = 0; j < 4; j++) begin
        if ((take_second ? select_second[j] : select_first[j])) begin
          pointer <= 2'(j + 1);
        end
      end
    end
  end

  // Check the mark queue and the slot range
  assert property (@(posedge clk) disable iff (!rst_n) !(mark_push && mark_full && !complete));
  for (genvar r = 0; r < 16; r++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) slot_count[7*r +: 7] <= 7'd64);
  end

endmodule
