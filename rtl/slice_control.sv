// Slice control

module slice_control
  import toa_pkg::*;
#(
  parameter int OUTPUT_DELAY = 0
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  // Configuration
  input  logic [3:0]  window_staged,
  input  logic        counter_reset_pending,
  input  logic [7:0]  counter_reset_value,
  input  logic [15:0] link_enable_active,
  output logic        counter_reset_taken,
  output logic        capture,
  output logic        apply,

  // Window state and closes to the partitions
  output logic [5:0]  cfg_current_slice,
  output logic [4:0]  cfg_current_epoch,
  output logic [5:0]  cfg_open_base,
  output logic [3:0]  cfg_region_offset,
  output logic [15:0] cfg_link_enable,
  output logic        cfg_close_valid,
  output logic [5:0]  cfg_close_slice,
  output logic [3:0]  cfg_close_region,
  output logic [4:0]  cfg_close_epoch,
  output logic        cfg_close_run_first,
  output logic        cfg_close_burst,

  // Regions of open slices
  output logic [15:0] open_regions
);

  localparam int DRAINS = 2;
  localparam int OUTPUT_WIDTH = 6 + 5 + 6 + 4 + 16 + 1 + 6 + 4 + 5 + 1 + 1 + 16;

  logic        release_first;
  logic        release_second;
  logic        run_active;
  logic        prepare;
  logic        prepared;
  logic        step;

  logic [7:0]  crossing;
  logic [3:0]  age;
  logic [5:0]  open_base;
  logic [3:0]  region_offset;
  logic [4:0]  epoch;

  logic [7:0]  crossing_increment;
  logic [3:0]  age_grown;
  logic [7:0]  next_crossing;
  logic [3:0]  next_age;
  logic [3:0]  next_offset;
  logic        next_boundary;
  logic        next_run_start;
  logic [5:0]  next_open_base;
  logic [3:0]  current_region;
  logic [3:0]  next_region;

  logic [5:0]  close_next;
  logic        close_first;
  logic [5:0]  close_next_after;
  logic        close_first_after;

  logic [1:0]  drain_count;
  logic [5:0]  drain_next [DRAINS];
  logic [5:0]  drain_end [DRAINS];
  logic [3:0]  drain_offset [DRAINS];
  logic        drain_first [DRAINS];

  logic        issue_drain;
  logic        issue_current;
  logic        issue_valid;
  logic [5:0]  issue_slice;
  logic [3:0]  issue_region;
  logic        issue_first;
  logic        drain_head_done;
  logic [1:0]  drain_count_after;
  logic        edge_closes;
  logic        edge_first;
  logic [4:0]  close_epoch;
  logic        issue_burst;

  logic [3:0]  open_start;
  logic [15:0] open_mask;
  logic [OUTPUT_WIDTH-1:0] output_word;
  logic [OUTPUT_WIDTH-1:0] output_stage [OUTPUT_DELAY + 1];

  // Track the partitions' own reset release, two stages behind this one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
      run_active <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
      if (phase == 2'd2 && release_second) begin
        run_active <= 1'b1;
      end
    end
  end

  // Prepare the next crossing in phase 2, step it in phase 0
  // Edge n's window is stepped at core edge 3n-2, one core cycle after the
  // configuration word of edge n-2 is decoded.
  assign prepare = (phase == 2'd2) && release_second;
  assign step = (phase == 2'd0) && run_active && prepared;
  assign capture = (phase == 2'd0) && run_active;
  assign counter_reset_taken = prepare && counter_reset_pending;
  assign apply = step && next_boundary;

  assign crossing_increment = crossing + 8'd1;
  assign age_grown = (age >= window_staged) ? window_staged : age + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      next_crossing <= 8'd0;
      next_age <= 4'd0;
      next_offset <= 4'd0;
      next_boundary <= 1'b0;
      next_run_start <= 1'b0;
    end else if (prepare) begin
      prepared <= 1'b1;
      if (counter_reset_pending) begin
        next_crossing <= counter_reset_value;
        next_age <= 4'd0;
        next_offset <= crossing[5:2] + region_offset + 4'd1 - counter_reset_value[5:2];
        next_boundary <= 1'b1;
        next_run_start <= 1'b1;
      end else begin
        next_crossing <= crossing_increment;
        next_age <= (crossing_increment[1:0] == 2'd0) ? age_grown : age;
        next_offset <= region_offset;
        next_boundary <= (crossing_increment[1:0] == 2'd0);
        next_run_start <= 1'b0;
      end
    end else if (step) begin
      prepared <= 1'b0;
    end
  end

  // Step the crossing state
  assign next_open_base = next_crossing[7:2] - {2'b00, next_age};
  assign current_region = crossing[5:2] + region_offset;
  assign next_region = next_crossing[5:2] + next_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing <= 8'd0;
      age <= 4'd0;
      open_base <= 6'd0;
      region_offset <= 4'd0;
      epoch <= 5'd0;
    end else if (step) begin
      crossing <= next_crossing;
      age <= next_age;
      open_base <= next_open_base;
      region_offset <= next_offset;
      if (current_region == 4'd15 && next_region == 4'd0) begin
        epoch <= epoch + 5'd1;
      end
    end
  end

  // Select the next close, old runs first
  assign issue_drain = (drain_count != 2'd0);
  assign issue_current = !issue_drain && (close_next != open_base);
  assign issue_valid = issue_drain || issue_current;
  assign issue_slice = issue_drain ? drain_next[0] : close_next;
  assign issue_region = issue_drain ? drain_next[0][3:0] + drain_offset[0] : close_next[3:0] + region_offset;
  assign issue_first = issue_drain ? drain_first[0] : close_first;

  assign close_next_after = close_next + {5'd0, issue_current};
  assign close_first_after = close_first && !issue_current;
  assign drain_head_done = issue_drain && (drain_next[0] + 6'd1 == drain_end[0]);
  assign drain_count_after = drain_count - {1'b0, drain_head_done};
  assign issue_burst = !edge_first;

  // Queue the rest of a run that ends at a counter reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_next <= 6'd0;
      close_first <= 1'b1;
      drain_count <= 2'd0;
      for (int i = 0; i < DRAINS; i++) begin
        drain_next[i] <= 6'd0;
        drain_end[i] <= 6'd0;
        drain_offset[i] <= 4'd0;
        drain_first[i] <= 1'b0;
      end
    end else begin
      if (drain_head_done) begin
        drain_next[0] <= drain_next[1];
        drain_end[0] <= drain_end[1];
        drain_offset[0] <= drain_offset[1];
        drain_first[0] <= drain_first[1];
      end else if (issue_drain) begin
        drain_next[0] <= drain_next[0] + 6'd1;
        drain_first[0] <= 1'b0;
      end

      if (step && next_run_start) begin
        drain_next[drain_count_after[0]] <= close_next_after;
        drain_end[drain_count_after[0]] <= crossing[7:2] + 6'd1;
        drain_offset[drain_count_after[0]] <= region_offset;
        drain_first[drain_count_after[0]] <= close_first_after;
        drain_count <= drain_count_after + 2'd1;
        close_next <= next_crossing[7:2];
        close_first <= 1'b1;
      end else begin
        drain_count <= drain_count_after;
        close_next <= close_next_after;
        close_first <= close_first_after;
      end
    end
  end

  // Count the close sequence and mark the first close of each edge
  // A step moves the open base only when it closes slices, and a counter
  // reset always closes at least the old run's current slice.
  assign edge_closes = next_run_start || (next_open_base != open_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_epoch <= 5'd0;
      edge_first <= 1'b0;
    end else begin
      if (issue_valid && issue_region == 4'd15) begin
        close_epoch <= close_epoch + 5'd1;
      end

      if (step && edge_closes) begin
        edge_first <= 1'b1;
      end else if (issue_valid) begin
        edge_first <= 1'b0;
      end
    end
  end

  // Mark the regions of open slices
  assign open_start = open_base[3:0] + region_offset;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      open_mask[r] = ({1'b0, 4'(r) - open_start} <= {1'b0, age});
    end
  end

  // Register the outputs, with optional extra alignment stages
  assign output_word = {
    crossing[7:2],
    epoch,
    open_base,
    region_offset,
    link_enable_active,
    issue_valid,
    issue_slice,
    issue_region,
    close_epoch,
    issue_first,
    issue_burst,
    open_mask
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i <= OUTPUT_DELAY; i++) begin
        output_stage[i] <= {6'd0, 5'd0, 6'd0, 4'd0, 16'hFFFF, 1'b0, 6'd0, 4'd0, 5'd0, 1'b0, 1'b0, 16'h0001};
      end
    end else begin
      output_stage[0] <= output_word;
      for (int i = 1; i <= OUTPUT_DELAY; i++) begin
        output_stage[i] <= output_stage[i - 1];
      end
    end
  end

  assign {
    cfg_current_slice,
    cfg_current_epoch,
    cfg_open_base,
    cfg_region_offset,
    cfg_link_enable,
    cfg_close_valid,
    cfg_close_slice,
    cfg_close_region,
    cfg_close_epoch,
    cfg_close_run_first,
    cfg_close_burst,
    open_regions
  } = output_stage[OUTPUT_DELAY];

  // Check the close queue
  always_ff @(posedge clk) begin
    if (rst_n && step && next_run_start) begin
      assert (drain_count_after < 2'd2)
        else $error("counter reset while two runs still drain their closes");
    end
  end

  // Check that closes take consecutive regions, across runs too
  logic [3:0] close_region_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_region_before <= 4'd15;
    end else if (issue_valid) begin
      close_region_before <= issue_region;
      assert (issue_region == close_region_before + 4'd1)
        else $error("close of region %0d follows a close of region %0d", issue_region, close_region_before);
    end
  end

endmodule
