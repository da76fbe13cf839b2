// Overflow pool

module overflow_pool
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Granted spill action
  input  logic         grant_valid,
  input  logic [1:0]   grant_kind,
  input  logic [1:0]   grant_partition,
  input  logic [3:0]   grant_region,
  input  logic [4:0]   grant_epoch,
  input  logic         grant_pair,
  input  logic         grant_bank,
  input  logic [8:0]   grant_address,
  input  logic [63:0]  grant_data,

  // Merger read and region control
  input  logic         read_valid,
  input  logic         read_pair,
  input  logic [8:0]   read_address,
  input  logic         report_valid,
  input  logic [3:0]   report_region,
  input  logic         free_valid,
  input  logic [3:0]   free_region,

  // Region state
  output logic [15:0]  region_busy,
  output logic [79:0]  region_epoch,
  output logic [15:0]  region_full,
  output logic [111:0] region_count,
  output logic [127:0] region_hits,
  output logic [127:0] region_dropped,

  // Close marks of each partition not yet taken by the merger
  output logic [3:0]   marks_waiting,
  output logic [3:0]   marks_spare,
  input  logic         marks_taken,

  // Hits of refused words, added to the next slice built
  output logic [7:0]   refused_hits,
  input  logic         refused_taken,

  // Bank ports
  output logic         even_enable,
  output logic         even_write_enable,
  output logic [8:0]   even_address,
  output logic [63:0]  even_write_data,
  input  logic [63:0]  even_read_data,
  output logic         odd_enable,
  output logic         odd_write_enable,
  output logic [8:0]   odd_address,
  output logic [63:0]  odd_write_data,
  input  logic [63:0]  odd_read_data,

  // Read words to the merger, the even bank's word first
  output logic [1:0]   word_valid,
  output logic [127:0] word_data
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;
  localparam logic [1:0] KIND_REFUSE = 2'd3;

  logic        grant_write;
  logic        grant_held;
  logic        grant_refused;
  logic [15:0] region_reported;
  logic [7:0]  grant_amount;
  logic        read_even_issued;
  logic        read_odd_issued;
  logic [1:0]  read_valid_delay;
  logic [1:0]  read_pair_delay;
  logic [63:0] even_capture;
  logic [63:0] odd_capture;
  logic        capture_valid;
  logic        capture_pair;

  assign grant_write = grant_valid && grant_kind == KIND_WRITE;
  assign grant_held = grant_valid && (grant_kind == KIND_WRITE || grant_kind == KIND_DROP);
  assign grant_refused = grant_valid && grant_kind == KIND_REFUSE;
  assign grant_amount = grant_pair ? 8'd2 : 8'd1;

  // Track each pool region
  // A region is taken by its slice's first word, written or dropped. A close
  // mark or a refused word takes no region.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic granted;
    logic freed;
    logic [8:0] dropped_next;

    assign granted = grant_held && grant_region == 4'(r);
    assign freed = free_valid && free_region == 4'(r);
    assign dropped_next = {1'b0, region_dropped[8 * r +: 8]} + {1'b0, grant_amount};

    always_ff @(posedge clk) begin
      if (!rst_n || freed) begin
        region_busy[r] <= 1'b0;
        region_epoch[5 * r +: 5] <= 5'd0;
        region_count[7 * r +: 7] <= 7'd0;
        region_hits[8 * r +: 8] <= 8'd0;
        region_dropped[8 * r +: 8] <= 8'd0;
        region_reported[r] <= 1'b0;
      end else begin
        if (granted) begin
          region_busy[r] <= 1'b1;
          region_epoch[5 * r +: 5] <= grant_epoch;
        end

        if (granted && grant_kind == KIND_WRITE) begin
          region_count[7 * r +: 7] <= region_count[7 * r +: 7] + 7'd1;
          region_hits[8 * r +: 8] <= region_hits[8 * r +: 8] + grant_amount;
        end

        if (granted && grant_kind == KIND_DROP) begin
          region_dropped[8 * r +: 8] <= dropped_next[8] ? 8'hFF : dropped_next[7:0];
        end

        if (report_valid && report_region == 4'(r)) begin
          region_reported[r] <= 1'b1;
        end
      end
    end

    // Take the full flag from the count, which no write takes past 64
    assign region_full[r] = region_count[7 * r + 6];
  end

  // Count each partition's close marks until the merger takes their slice
  // A partition sends its marks in slice order, each after its last spill word
  // of the slice, and the merger takes slices in the same order. A count above
  // zero therefore means that the partition's mark for the merger's next slice
  // has arrived, and with it every spill word of that slice.
  logic [8:0] mark_count [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_marks
    logic arrived;

    assign arrived = grant_valid && grant_kind == KIND_MARK && grant_partition == 2'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark_count[p] <= 9'd0;
      end else begin
        mark_count[p] <= mark_count[p] + 9'(arrived) - 9'(marks_taken);
      end
    end

    assign marks_waiting[p] = mark_count[p] != 9'd0;
    assign marks_spare[p] = mark_count[p] > 9'd1;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(marks_taken && mark_count[p] == 9'd0))
          else $error("partition %0d mark taken before it arrived", p);
        assert (!(arrived && !marks_taken && mark_count[p] == 9'h1FF))
          else $error("partition %0d mark count overflow", p);
      end
    end
  end

  // Count the hits of refused words until the merger takes them
  // A refusal in the cycle of a take counts toward the next take.
  logic [8:0] refused_sum;

  assign refused_sum = {1'b0, refused_hits} + {1'b0, grant_amount};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_hits <= 8'd0;
    end else if (refused_taken) begin
      refused_hits <= grant_refused ? grant_amount : 8'd0;
    end else if (grant_refused) begin
      refused_hits <= refused_sum[8] ? 8'hFF : refused_sum[7:0];
    end
  end

  // Load the bank input registers, a read before a spill on the same bank
  // A read takes word 2k from the even bank and, for a pair, word 2k + 1 from
  // the odd bank at the same address.
  assign read_even_issued = read_valid;
  assign read_odd_issued = read_valid && read_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write_enable <= 1'b0;
      even_address <= 9'd0;
      odd_enable <= 1'b0;
      odd_write_enable <= 1'b0;
      odd_address <= 9'd0;
    end else begin
      even_enable <= read_even_issued || (grant_write && !grant_bank);
      even_write_enable <= !read_even_issued && grant_write && !grant_bank;
      even_address <= read_even_issued ? read_address : grant_address;
      odd_enable <= read_odd_issued || (grant_write && grant_bank);
      odd_write_enable <= !read_odd_issued && grant_write && grant_bank;
      odd_address <= read_odd_issued ? read_address : grant_address;
    end
  end

  // Share one write data register between the banks
  always_ff @(posedge clk) begin
    even_write_data <= grant_data;
  end

  assign odd_write_data = even_write_data;

  // Capture the read data at the macros every cycle
  always_ff @(posedge clk) begin
    even_capture <= even_read_data;
    odd_capture <= odd_read_data;
  end

  // Follow each read to its capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_delay <= '0;
      read_pair_delay <= '0;
      capture_valid <= 1'b0;
      capture_pair <= 1'b0;
    end else begin
      read_valid_delay <= {read_valid_delay[0], read_valid};
      read_pair_delay <= {read_pair_delay[0], read_pair};
      capture_valid <= read_valid_delay[1];
      capture_pair <= read_pair_delay[1];
    end
  end

  assign word_valid = {capture_valid && capture_pair, capture_valid};
  assign word_data = {odd_capture, even_capture};

  // Check the read and write rules of the pool
  always_ff @(posedge clk) begin
    if (rst_n && grant_held) begin
      assert (!region_reported[grant_region])
        else $error("pool region %0d changed after its count was reported", grant_region);
      assert (!(read_valid && grant_write && (read_pair || !grant_bank)))
        else $error("pool read and spill write on one bank");
      assert (!(free_valid && free_region == grant_region))
        else $error("pool region %0d freed and granted together", grant_region);
      assert (!region_busy[grant_region] || region_epoch[5 * grant_region +: 5] == grant_epoch)
        else $error("pool region %0d holds another slice", grant_region);
    end
  end

endmodule
