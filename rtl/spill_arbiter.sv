// Spill arbiter

module spill_arbiter
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Spill words of the partitions
  input  logic [3:0]   spill_valid,
  input  logic [3:0]   spill_mark,
  input  logic [3:0]   spill_pair,
  input  logic [255:0] spill_data,
  input  logic [23:0]  spill_slice,
  input  logic [15:0]  spill_region,
  output logic [3:0]   spill_credit,

  // Pool region state and the merger's read
  input  logic [15:0]  region_busy,
  input  logic [95:0]  region_tag,
  input  logic [15:0]  region_full,
  input  logic [111:0] region_count,
  input  logic         read_valid,
  input  logic         read_bank,

  // Granted action
  output logic         grant_valid,
  output logic [1:0]   grant_kind,
  output logic [1:0]   grant_partition,
  output logic [3:0]   grant_region,
  output logic [5:0]   grant_slice,
  output logic         grant_pair,
  output logic         grant_bank,
  output logic [8:0]   grant_address,
  output logic [63:0]  grant_data
);

  localparam int ENTRY_WIDTH = 1 + 1 + 6 + 4 + 64;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;

  logic [3:0]   valid_in;
  logic [3:0]   mark_in;
  logic [3:0]   pair_in;
  logic [255:0] data_in;
  logic [23:0]  slice_in;
  logic [15:0]  region_in;

  logic [ENTRY_WIDTH-1:0] head [PARTITIONS];
  logic [3:0]   head_valid;
  logic [3:0]   pop;
  logic [2:0]   queue_count [PARTITIONS];

  logic         head_mark [PARTITIONS];
  logic         head_pair [PARTITIONS];
  logic [5:0]   head_slice [PARTITIONS];
  logic [3:0]   head_region [PARTITIONS];
  logic [63:0]  head_data [PARTITIONS];
  logic [6:0]   head_count [PARTITIONS];
  logic [1:0]   head_kind [PARTITIONS];
  logic [3:0]   eligible;

  logic [1:0]   last_grant;
  logic [3:0]   rotated;
  logic [1:0]   rotated_pick;
  logic [1:0]   pick;
  logic         any_eligible;

  // Register the spill ports at the top input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= '0;
      mark_in <= '0;
      pair_in <= '0;
      slice_in <= '0;
      region_in <= '0;
    end else begin
      valid_in <= spill_valid;
      mark_in <= spill_mark;
      pair_in <= spill_pair;
      slice_in <= spill_slice;
      region_in <= spill_region;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= spill_data;
  end

  // Queue each partition's words, one credit per entry
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    logic queue_empty;

    register_fifo #(
      .WIDTH (ENTRY_WIDTH),
      .DEPTH (SPILL_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (valid_in[p]),
      .push_data  ({mark_in[p], pair_in[p], slice_in[6 * p +: 6], region_in[4 * p +: 4], data_in[64 * p +: 64]}),
      .pop        (pop[p]),
      .head_data  (head[p]),
      .empty      (queue_empty),
      .full       (),
      .count      (queue_count[p])
    );

    assign head_valid[p] = !queue_empty;
  end

  // Judge each head against its pool region
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      {head_mark[p], head_pair[p], head_slice[p], head_region[p], head_data[p]} = head[p];
      head_count[p] = region_count[7 * head_region[p] +: 7];

      if (head_mark[p]) begin
        head_kind[p] = KIND_MARK;
      end else if (region_full[head_region[p]]) begin
        head_kind[p] = KIND_DROP;
      end else begin
        head_kind[p] = KIND_WRITE;
      end

      eligible[p] = head_valid[p]
        && (!region_busy[head_region[p]] || region_tag[6 * head_region[p] +: 6] == head_slice[p])
        && !(head_kind[p] == KIND_WRITE && read_valid && read_bank == head_count[p][0]);
    end
  end

  // Pick round robin, starting after the last grant
  assign rotated = (eligible >> (last_grant + 2'd1)) | (eligible << (2'd3 - last_grant));
  assign any_eligible = |rotated;

  always_comb begin
    if (rotated[0]) begin
      rotated_pick = 2'd0;
    end else if (rotated[1]) begin
      rotated_pick = 2'd1;
    end else if (rotated[2]) begin
      rotated_pick = 2'd2;
    end else begin
      rotated_pick = 2'd3;
    end
  end

  assign pick = rotated_pick + last_grant + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (any_eligible) begin
      last_grant <= pick;
    end
  end

  always_comb begin
    pop = '0;
    pop[pick] = any_eligible;
  end

  // Drive the granted action
  assign grant_valid = any_eligible;
  assign grant_kind = head_kind[pick];
  assign grant_partition = pick;
  assign grant_region = head_region[pick];
  assign grant_slice = head_slice[pick];
  assign grant_pair = head_pair[pick];
  assign grant_bank = head_count[pick][0];
  assign grant_address = {head_region[pick], head_count[pick][5:1]};

  // Write a filler into an empty lower half
  assign grant_data = head_pair[pick]
    ? head_data[pick]
    : {head_data[pick][63:32], 24'd0, ~head_slice[pick], 2'b00};

  // Check that no partition spends more credits than it holds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert ({1'b0, queue_count[p]} + {3'd0, valid_in[p]} <= 4'(SPILL_QUEUE_DEPTH) + {3'd0, pop[p]})
          else $error("partition %0d spill word beyond its credits", p);
      end
    end
  end

  // Return one credit per entry taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_credit <= '0;
    end else begin
      spill_credit <= pop;
    end
  end

endmodule
