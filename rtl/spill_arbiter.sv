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
  input  logic [19:0]  spill_epoch,
  input  logic [15:0]  spill_region,
  output logic [3:0]   spill_credit,

  // Pool region state and the merger's read
  input  logic [15:0]  region_busy,
  input  logic [79:0]  region_epoch,
  input  logic [15:0]  region_full,
  input  logic [111:0] region_count,
  input  logic [15:0]  claim_open,
  input  logic [79:0]  claim_epoch,
  input  logic         read_valid,
  input  logic         read_pair,

  // Granted action
  output logic         grant_valid,
  output logic [1:0]   grant_kind,
  output logic [1:0]   grant_partition,
  output logic [3:0]   grant_region,
  output logic [4:0]   grant_epoch,
  output logic         grant_pair,
  output logic         grant_bank,
  output logic [8:0]   grant_address,
  output logic [63:0]  grant_data
);

  localparam int ENTRY_WIDTH = 1 + 1 + 6 + 5 + 4 + 64;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;
  localparam logic [1:0] KIND_REFUSE = 2'd3;

  logic [3:0]   valid_in;
  logic [3:0]   mark_in;
  logic [3:0]   pair_in;
  logic [255:0] data_in;
  logic [23:0]  slice_in;
  logic [19:0]  epoch_in;
  logic [15:0]  region_in;

  logic [ENTRY_WIDTH-1:0] head [PARTITIONS];
  logic [3:0]   head_valid;
  logic [3:0]   pop;
  logic [2:0]   queue_count [PARTITIONS];

  logic         head_mark [PARTITIONS];
  logic         head_pair [PARTITIONS];
  logic [5:0]   head_slice [PARTITIONS];
  logic [4:0]   head_epoch [PARTITIONS];
  logic [3:0]   head_region [PARTITIONS];
  logic [63:0]  head_data [PARTITIONS];
  logic [3:0]   head_held;
  logic [3:0]   head_refused;
  logic [3:0]   head_hazard;
  logic [3:0]   eligible;

  logic [1:0]   last_grant;
  logic [3:0]   select;
  logic [1:0]   pick;
  logic         any_eligible;
  logic         accept;

  // Granted entry, applied to the pool one cycle after the pick
  logic         stage_valid;
  logic [1:0]   stage_partition;
  logic         stage_mark;
  logic         stage_refused;
  logic         stage_pair;
  logic [4:0]   stage_epoch;
  logic [3:0]   stage_region;
  logic [63:0]  stage_data;
  logic [5:0]   stage_count;
  logic         stage_write;
  logic         stage_wait;

  // Register the spill ports at the top input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= '0;
      mark_in <= '0;
      pair_in <= '0;
      slice_in <= '0;
      epoch_in <= '0;
      region_in <= '0;
    end else begin
      valid_in <= spill_valid;
      mark_in <= spill_mark;
      pair_in <= spill_pair;
      slice_in <= spill_slice;
      epoch_in <= spill_epoch;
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
      .push_data  ({mark_in[p], pair_in[p], slice_in[6 * p +: 6], epoch_in[5 * p +: 5], region_in[4 * p +: 4], data_in[64 * p +: 64]}),
      .pop        (pop[p]),
      .head_data  (head[p]),
      .empty      (queue_empty),
      .full       (),
      .count      (queue_count[p])
    );

    assign head_valid[p] = !queue_empty;
  end

  // Judge each head against its pool region
  // A word that its region cannot take at once is refused and only counted,
  // so no word waits for the uplink. The word in the grant stage has not
  // reached the region state yet, so a head of another slice for its region
  // is held for that cycle.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [3:0] region;
      {head_mark[p], head_pair[p], head_slice[p], head_epoch[p], head_region[p], head_data[p]} = head[p];
      region = head_region[p];

      head_held[p] = region_busy[region]
        ? region_epoch[5 * region +: 5] == head_epoch[p]
        : claim_open[region] || (claim_epoch[5 * region +: 5] == head_epoch[p]);
      head_refused[p] = !head_mark[p] && !head_held[p];
      head_hazard[p] = !head_mark[p] && stage_valid && !stage_mark && !stage_refused && (stage_region == region)
        && stage_epoch != head_epoch[p];
      eligible[p] = head_valid[p] && !head_hazard[p];
    end
  end

  // Pick round robin, starting after the last grant
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      select[p] = eligible[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q != p && 2'(q - 1 - last_grant) < 2'(p - 1 - last_grant) && eligible[q]) begin
          select[p] = 1'b0;
        end
      end
    end
  end

  assign any_eligible = |eligible;
  assign pick = {select[3] || select[2], select[3] || select[1]};

  // Hold the grant stage while a merger read takes its bank
  // A read always takes the even bank, and the odd bank too for a pair of words.
  assign stage_count = region_count[7 * stage_region +: 6];
  assign stage_write = !stage_mark && !stage_refused && !region_full[stage_region];
  assign stage_wait = stage_valid && stage_write && read_valid && (read_pair || !stage_count[0]);
  assign accept = !stage_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (any_eligible && accept) begin
      last_grant <= pick;
    end
  end

  assign pop = select & {4{accept}};

  // Register the granted head, with a filler in an empty lower half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (accept) begin
      stage_valid <= any_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_partition <= pick;
      stage_mark <= head_mark[pick];
      stage_refused <= head_refused[pick];
      stage_pair <= head_pair[pick];
      stage_epoch <= head_epoch[pick];
      stage_region <= head_region[pick];
      stage_data <= head_pair[pick]
        ? head_data[pick]
        : {head_data[pick][63:32], 24'd0, ~head_slice[pick], 2'b00};
    end
  end

  // Drive the granted action from the up-to-date region state
  assign grant_valid = stage_valid && !stage_wait;
  assign grant_kind = stage_mark ? KIND_MARK : (stage_refused ? KIND_REFUSE : (stage_write ? KIND_WRITE : KIND_DROP));
  assign grant_partition = stage_partition;
  assign grant_region = stage_region;
  assign grant_epoch = stage_epoch;
  assign grant_pair = stage_pair;
  assign grant_bank = stage_count[0];
  assign grant_address = {stage_region, stage_count[5:1]};
  assign grant_data = stage_data;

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
