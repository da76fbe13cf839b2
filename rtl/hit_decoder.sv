// Hit decoder

module hit_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // Link input registers and phase
  input  logic [127:0] link_data,
  input  logic [3:0]   link_valid,
  input  logic         strobe,
  input  logic         link_active,

  // Window and close commands from the top
  input  logic [5:0]   cfg_current_slice,
  input  logic [4:0]   cfg_current_epoch,
  input  logic [5:0]   cfg_open_base,
  input  logic [3:0]   cfg_region_offset,
  input  logic         cfg_close_valid,
  input  logic [5:0]   cfg_close_slice,
  input  logic [4:0]   cfg_close_epoch,
  input  logic [3:0]   cfg_close_region,
  input  logic [3:0]   cfg_link_enable,

  // Region release from the slice reader, two per cycle
  input  logic [1:0]   free_valid,
  input  logic [7:0]   free_region,

  // Late count store in the slice reader
  input  logic         late_full,
  output logic         late_push,
  output logic [4:0]   late_epoch,
  output logic [3:0]   late_region,
  output logic [7:0]   late_count,

  // Decoded hits and close mark, mask stage
  output logic [3:0]   hit_valid,
  output logic [3:0]   hit_in_window,
  output logic [127:0] hit_data,
  output logic [15:0]  hit_region,
  output logic         mark_valid,
  output logic [5:0]   mark_slice,
  output logic [3:0]   mark_region,

  // Region table
  output logic [15:0]  region_closed,
  output logic [79:0]  region_epoch
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  // Input registers
  logic [5:0] current_slice;
  logic [4:0] current_epoch;
  logic [5:0] open_base;
  logic [3:0] region_offset;
  logic       close_valid;
  logic [5:0] close_slice;
  logic [4:0] close_epoch;
  logic [3:0] close_region;
  logic [3:0] link_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slice <= '0;
      current_epoch <= '0;
      open_base <= '0;
      region_offset <= '0;
      close_valid <= 1'b0;
      close_slice <= '0;
      close_epoch <= '0;
      close_region <= '0;
      link_enable <= '0;
    end else begin
      current_slice <= cfg_current_slice;
      current_epoch <= cfg_current_epoch;
      open_base <= cfg_open_base;
      region_offset <= cfg_region_offset;
      close_valid <= cfg_close_valid;
      close_slice <= cfg_close_slice;
      close_epoch <= cfg_close_epoch;
      close_region <= cfg_close_region;
      link_enable <= cfg_link_enable;
    end
  end

  // Window stage, in the strobe cycle
  logic [5:0] open_span;
  logic [3:0] window_valid;
  logic [3:0] window_in;
  logic [15:0] window_region;
  logic [3:0] window_current_region;
  logic [4:0] window_current_epoch;

  assign open_span = current_slice - open_base;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [5:0] slice;
      logic [5:0] distance;
      slice = link_data[32*j+2 +: 6];
      distance = slice - open_base;
      if (!rst_n) begin
        window_valid[j] <= 1'b0;
        window_in[j] <= 1'b0;
      end else begin
        window_valid[j] <= link_valid[j] && strobe && link_active && link_enable[j];
        window_in[j] <= (distance <= open_span);
      end
      window_region[4*j +: 4] <= slice[3:0] + region_offset;
    end
    window_current_region <= current_slice[3:0] + region_offset;
    window_current_epoch <= current_epoch;
  end

  // Region table
  logic [1:0] state [16];
  logic [4:0] epoch [16];

  // Name the epoch of each region's slice in the window
  // The open slices lie at most eight regions behind the current slice, so a
  // region above the current slice's region holds a slice of the previous
  // epoch. Each slice in the window has its own region, so an open region
  // with the window's epoch holds the hit's slice.
  logic [4:0]  previous_epoch;
  logic [4:0]  window_epoch [16];
  logic [15:0] region_takes;

  assign previous_epoch = window_current_epoch - 5'd1;

  for (genvar r = 0; r < 16; r++) begin : g_window_epoch
    assign window_epoch[r] = (4'(r) > window_current_region) ? previous_epoch : window_current_epoch;
    assign region_takes[r] = (state[r] == FREE) || ((state[r] == OPEN) && (epoch[r] == window_epoch[r]));
  end

  // Judge the hits against the region table
  // The link registers still hold the hits in this cycle. A close in the same
  // cycle is applied first, so a hit on the closing region is refused.
  logic [3:0] accept;
  logic [3:0] late;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] region;
      logic       closing;
      region = window_region[4*j +: 4];
      closing = close_valid && (close_region == region);
      accept[j] = window_valid[j] && window_in[j] && !closing && region_takes[region];
      late[j] = window_valid[j] && !accept[j];
    end
  end

  // Open, close and free regions
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      logic opening;
      logic freeing;
      logic closing;
      opening = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (accept[j] && (window_region[4*j +: 4] == 4'(r))) begin
          opening = 1'b1;
        end
      end
      freeing = (free_valid[0] && (free_region[3:0] == 4'(r))) || (free_valid[1] && (free_region[7:4] == 4'(r)));
      closing = close_valid && (close_region == 4'(r)) && (epoch[r] == close_epoch);
      if (!rst_n) begin
        state[r] <= FREE;
      end else if (freeing && (state[r] == CLOSED)) begin
        state[r] <= FREE;
      end else if (closing && (state[r] == OPEN)) begin
        state[r] <= CLOSED;
      end else if (opening && (state[r] == FREE)) begin
        state[r] <= OPEN;
      end
      if (opening && (state[r] == FREE)) begin
        epoch[r] <= window_epoch[r];
      end
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_table
    assign region_closed[r] = (state[r] == CLOSED);
    assign region_epoch[5*r +: 5] = epoch[r];
  end

  // Mask stage registers
  logic [3:0] late_flag;
  logic [4:0] mark_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= '0;
      hit_in_window <= '0;
      late_flag <= '0;
      mark_valid <= 1'b0;
    end else begin
      hit_valid <= accept;
      hit_in_window <= window_valid & window_in;
      late_flag <= late;
      mark_valid <= close_valid;
    end
    hit_data <= link_data;
    hit_region <= window_region;
    mark_slice <= close_slice;
    mark_epoch <= close_epoch;
    mark_region <= close_region;
  end

  // Late counter, one cycle behind the judgement
  // A mark takes the count of hits judged before its close, and the count
  // restarts with the hits judged in the close cycle. When the store is full
  // the count carries on to the next close, so no late hit goes uncounted.
  logic [7:0] late_counter;
  logic [2:0] late_amount;
  logic [8:0] late_sum;

  assign late_amount = 3'(late_flag[0]) + 3'(late_flag[1]) + 3'(late_flag[2]) + 3'(late_flag[3]);
  assign late_sum = {1'b0, late_counter} + 9'(late_amount);
  assign late_push = mark_valid && (late_counter != '0) && !late_full;
  assign late_epoch = mark_epoch;
  assign late_region = mark_region;
  assign late_count = late_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_counter <= '0;
    end else if (late_push) begin
      late_counter <= 8'(late_amount);
    end else if (late_sum[8]) begin
      late_counter <= 8'hFF;
    end else begin
      late_counter <= late_sum[7:0];
    end
  end

endmodule
