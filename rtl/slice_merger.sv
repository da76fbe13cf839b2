// Slice merger

module slice_merger
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Closes from slice control
  input  logic         close_valid,
  input  logic [5:0]   close_slice,
  input  logic [4:0]   close_epoch,
  input  logic [3:0]   close_region,
  input  logic         close_run_first,

  // Requests to the partitions
  output logic         slice_req_valid,
  output logic [4:0]   slice_req_epoch,
  output logic [3:0]   slice_req_region,

  // Responses and words of the partitions
  input  logic [3:0]   slice_rsp_valid,
  input  logic [27:0]  slice_rsp_hits,
  input  logic [31:0]  slice_rsp_throttled,
  input  logic [31:0]  slice_rsp_dropped,
  input  logic [3:0]   slice_data_valid,
  input  logic [3:0]   slice_data_pair,
  input  logic [3:0]   slice_data_last,
  input  logic [255:0] slice_data,
  output logic [3:0]   slice_credit,

  // Pool regions
  input  logic [15:0]  region_busy,
  input  logic [79:0]  region_epoch,
  input  logic [111:0] region_count,
  input  logic [127:0] region_hits,
  input  logic [127:0] region_dropped,
  input  logic [3:0]   marks_waiting,
  input  logic [3:0]   marks_spare,
  output logic         marks_taken,
  input  logic [7:0]   refused_hits,
  output logic         refused_taken,
  output logic [15:0]  claim_open,
  output logic [79:0]  claim_epoch,
  output logic         report_valid,
  output logic [3:0]   report_region,
  output logic         free_valid,
  output logic [3:0]   free_region,
  output logic         read_valid,
  output logic         read_pair,
  output logic [8:0]   read_address,
  input  logic [1:0]   pool_word_valid,
  input  logic [127:0] pool_word,

  // Words to the framer
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_marker,
  input  logic         word_accept,

  // Closed slices not yet sent
  output logic [7:0]   backlog
);

  localparam int SEGMENTS = 4;
  localparam int POOL_BUFFER_DEPTH = 14;
  localparam int POOL_COUNT_WIDTH = $clog2(POOL_BUFFER_DEPTH + 1);
  localparam int POOL_POINTER_WIDTH = $clog2(POOL_BUFFER_DEPTH);
  localparam int INFO_WIDTH = 32 + 5 + 7;
  localparam int INFO_DEPTH = 7;
  localparam int INFO_COUNT_WIDTH = $clog2(INFO_DEPTH + 1);
  localparam int JOB_WIDTH = 4 + 7;
  localparam int JOB_DEPTH = 3;
  localparam int ANSWER_WIDTH = 7 + 8 + 8;
  localparam int SOURCES = PARTITIONS + 1;
  localparam int POOL_SOURCE = PARTITIONS;

  // Close, request and build sequence numbers
  // A slice's sequence number is {epoch, region}. Closes take consecutive
  // numbers, so each counter names the region and epoch of its next slice.
  logic [8:0]  close_sequence;
  logic [8:0]  request_sequence;
  logic [8:0]  build_sequence;
  logic [8:0]  outstanding;
  logic [8:0]  waiting;
  logic [8:0]  waiting_closed;

  // Close segments
  logic [5:0]  segment_slice [SEGMENTS];
  logic [7:0]  segment_count [SEGMENTS];
  (* keep *) logic [7:0] segment_closed [SEGMENTS];
  (* keep *) logic [7:0] segment_issued [SEGMENTS];
  logic        segment_run [SEGMENTS];
  logic [1:0]  segment_head;
  logic [2:0]  segment_used;
  logic [1:0]  segment_tail;
  logic [1:0]  segment_new;
  logic        segment_pop;
  logic        request_issue;

  // Requested slices and their answers
  logic [6:0]  request_head;
  logic        request_empty;
  logic [3:0]  rsp_valid_in;
  logic [27:0] rsp_hits_in;
  logic [31:0] rsp_throttled_in;
  logic [31:0] rsp_dropped_in;
  logic [3:0]  answer_valid;
  logic [6:0]  answer_hits [PARTITIONS];
  logic [7:0]  answer_throttled [PARTITIONS];
  logic [7:0]  answer_dropped [PARTITIONS];
  logic [$clog2(REQUEST_DEPTH+1)-1:0] answer_count [PARTITIONS];

  // Pool part
  logic [3:0]  marks_waiting_in;
  logic [3:0]  marks_spare_in;
  logic        pool_complete;
  logic [5:0]  next_slice;
  logic        next_run;
  logic [3:0]  next_region;
  logic [4:0]  next_epoch;
  logic        pool_owned;
  logic        build_trigger;

  // Pool region claims
  logic [15:0] claim_free;
  logic [15:0] claim_free_built;
  logic [31:0] claim_rotated_built;
  logic [3:0]  build_sequence_after;
  logic [31:0] claim_rotated;
  logic [4:0]  following_epoch;

  // Header build
  logic        build_valid;
  logic [5:0]  build_slice;
  logic [3:0]  build_region;
  logic        build_run;
  logic [4:0]  build_mask;
  logic [6:0]  build_pool_words;
  logic [7:0]  build_hits_low;
  logic [7:0]  build_hits_high;
  logic [7:0]  build_pool_hits;
  logic [8:0]  build_throttled_low;
  logic [8:0]  build_throttled_high;
  logic [8:0]  build_dropped_low;
  logic [8:0]  build_dropped_high;
  logic [7:0]  build_pool_dropped;
  logic [7:0]  build_refused;
  logic [8:0]  header_hits;
  logic [9:0]  throttled_total;
  logic [10:0] dropped_total;
  logic [31:0] header;
  logic [INFO_WIDTH-1:0] info_push_data;
  logic [INFO_WIDTH-1:0] info_head;
  logic [INFO_WIDTH-1:0] info_second;
  logic [INFO_WIDTH-1:0] info_head_next;
  logic        info_valid;
  logic [INFO_COUNT_WIDTH-1:0] info_count;
  logic [INFO_COUNT_WIDTH-1:0] info_count_kept;
  logic        info_later_empty;
  logic        info_pop;
  logic [JOB_WIDTH-1:0] job_head;
  logic        job_valid;
  logic        job_empty;
  logic [1:0]  job_count;
  logic        job_pop;

  // Partition words
  logic [3:0]  data_valid_in;
  logic [3:0]  data_pair_in;
  logic [3:0]  data_last_in;
  logic [255:0] data_in;
  logic [65:0] slice_head [PARTITIONS];
  logic [3:0]  slice_head_valid;
  logic [3:0]  slice_fifo_count [PARTITIONS];

  // Pool reader
  logic [6:0]  read_index;
  logic [6:0]  read_left;
  logic        read_two;
  logic [POOL_COUNT_WIDTH-1:0] read_outstanding;
  logic [1:0]  read_arrived;
  logic        read_issue;
  logic        job_done;
  logic [3:0]  job_region;
  logic [6:0]  job_words;
  logic [8:0]  read_sequence;
  logic [8:0]  stream_sequence;
  logic [8:0]  stream_lead;
  logic        head_sent;
  logic        slice_pool;
  logic        sent_pool;
  logic        sent_pool_held;
  logic        free_read;
  logic        free_sent;

  // Pool buffer
  logic [64:0] pool_arrived [2];
  logic [64:0] pool_entry [POOL_BUFFER_DEPTH];
  logic [POOL_COUNT_WIDTH-1:0] pool_count;
  logic [POOL_COUNT_WIDTH-1:0] pool_kept;
  logic [POOL_POINTER_WIDTH-1:0] pool_read;
  logic [POOL_POINTER_WIDTH-1:0] pool_read_second;
  logic [POOL_POINTER_WIDTH-1:0] pool_write;
  logic [POOL_POINTER_WIDTH-1:0] pool_write_second;
  logic [1:0]  pool_pops;
  logic        second_valid;
  logic        second_pair;
  logic        second_last;
  logic [63:0] second_data;

  // Stream
  logic        active;
  logic [4:0]  remaining;
  logic        leftover_valid;
  logic [31:0] leftover;
  logic [6:0]  pool_left;
  logic [31:0] info_header;
  logic [4:0]  next_mask;
  logic [6:0]  next_pool_words;
  logic [31:0] leftover_now;
  logic [4:0]  current;
  logic [4:0]  after;
  logic [4:0]  next;
  logic [4:0]  source_valid;
  logic [4:0]  source_pair;
  logic [4:0]  source_last;
  logic [63:0] source_data [SOURCES];
  logic        a_valid;
  logic        a_pair;
  logic        a_last;
  logic [63:0] a_data;
  logic        b_valid;
  logic        b_pair;
  logic        b_last;
  logic [63:0] b_data;
  logic        more_after;
  logic        can_step;
  logic        step_allowed;
  logic        emit;
  logic [63:0] emit_data;
  logic        pop_current;
  logic        pop_next;
  logic        pop_second;
  logic        leftover_valid_next;
  logic [31:0] leftover_next;
  logic [4:0]  remaining_next;
  logic        starting;
  logic        stepping;
  logic        slice_done;
  logic        slice_sent;
  logic [4:0]  source_pop;

  // Backlog
  logic [7:0]  backlog_held;

  // Track closes as runs of consecutive slices
  // Both next counts of a segment are formed ahead and kept through logic
  // optimization, so that request_issue, which follows build_trigger, only
  // selects between them at the register.
  for (genvar i = 0; i < SEGMENTS; i++) begin : g_segment_count
    assign segment_closed[i] = segment_count[i]
      + ((close_valid && !close_run_first && segment_tail == 2'(i)) ? 8'd1 : 8'd0);
    assign segment_issued[i] = segment_closed[i] - 8'd1;
  end

  assign segment_tail = segment_head + segment_used[1:0] - 2'd1;
  assign segment_new = (segment_used == 3'd0) ? segment_head : segment_tail + 2'd1;

  // Step to the next run with the last request of a run
  // A run boundary would otherwise cost a request cycle, and requests have
  // no spare cycle while empty slices leave one per cycle.
  assign segment_pop = (segment_used > 3'd1) && ((segment_count[segment_head] == 8'd0)
    || (request_issue && segment_count[segment_head] == 8'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_head <= 2'd0;
      segment_used <= 3'd0;
      for (int i = 0; i < SEGMENTS; i++) begin
        segment_slice[i] <= 6'd0;
        segment_count[i] <= 8'd0;
        segment_run[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < SEGMENTS; i++) begin
        if (close_valid && close_run_first && segment_new == 2'(i)) begin
          segment_slice[i] <= close_slice;
          segment_count[i] <= 8'd1;
          segment_run[i] <= 1'b1;
        end else begin
          segment_count[i] <= (request_issue && segment_head == 2'(i)) ? segment_issued[i] : segment_closed[i];
          if (request_issue && segment_head == 2'(i)) begin
            segment_slice[i] <= segment_slice[i] + 6'd1;
            segment_run[i] <= 1'b0;
          end
        end
      end
      if (segment_pop) begin
        segment_head <= segment_head + 2'd1;
      end
      segment_used <= segment_used
        + ((close_valid && close_run_first) ? 3'd1 : 3'd0)
        - (segment_pop ? 3'd1 : 3'd0);
    end
  end

  // Count closes, requests and builds
  assign outstanding = request_sequence - build_sequence;
  assign waiting = close_sequence - build_sequence;
  assign waiting_closed = waiting + 9'(close_valid);
  assign request_issue = (segment_used != 3'd0) && (segment_count[segment_head] != 8'd0)
    && ((outstanding < 9'(REQUEST_DEPTH)) || build_trigger);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_sequence <= 9'd0;
      request_sequence <= 9'd0;
      build_sequence <= 9'd0;
    end else begin
      close_sequence <= close_sequence + 9'(close_valid);
      request_sequence <= request_sequence + 9'(request_issue);
      build_sequence <= build_sequence + 9'(build_trigger);
    end
  end

  // Request each closed slice from every partition, up to REQUEST_DEPTH ahead
  // A build frees its request's place in the same cycle, so REQUEST_DEPTH
  // covers the four register stages between a request and its answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_valid <= 1'b0;
      slice_req_epoch <= 5'd0;
      slice_req_region <= 4'd0;
    end else begin
      slice_req_valid <= request_issue;
      if (request_issue) begin
        slice_req_epoch <= request_sequence[8:4];
        slice_req_region <= request_sequence[3:0];
      end
    end
  end

  register_fifo #(
    .WIDTH (7),
    .DEPTH (REQUEST_DEPTH)
  ) u_requests (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (request_issue),
    .push_data  ({segment_slice[segment_head], segment_run[segment_head]}),
    .pop        (build_trigger),
    .head_data  (request_head),
    .empty      (request_empty),
    .full       (),
    .count      ()
  );

  // Queue each partition's answers in request order
  // An answer that finds its queue empty goes straight to the build.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_in <= '0;
    end else begin
      rsp_valid_in <= slice_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_hits_in <= slice_rsp_hits;
    rsp_throttled_in <= slice_rsp_throttled;
    rsp_dropped_in <= slice_rsp_dropped;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_answer
    logic                    answer_empty;
    logic [ANSWER_WIDTH-1:0] answer_arrived;
    logic [ANSWER_WIDTH-1:0] answer_queued;

    assign answer_arrived = {rsp_hits_in[7 * p +: 7], rsp_throttled_in[8 * p +: 8], rsp_dropped_in[8 * p +: 8]};

    register_fifo #(
      .WIDTH (ANSWER_WIDTH),
      .DEPTH (REQUEST_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rsp_valid_in[p] && !(answer_empty && build_trigger)),
      .push_data  (answer_arrived),
      .pop        (build_trigger && !answer_empty),
      .head_data  (answer_queued),
      .empty      (answer_empty),
      .full       (),
      .count      (answer_count[p])
    );

    assign answer_valid[p] = !answer_empty || rsp_valid_in[p];
    assign {answer_hits[p], answer_throttled[p], answer_dropped[p]} = answer_empty ? answer_arrived : answer_queued;
  end

  // Judge the pool part from the registered mark counts
  // The counts are a cycle old, so right after a build the next slice needs
  // a second mark of every partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_waiting_in <= '0;
      marks_spare_in <= '0;
    end else begin
      marks_waiting_in <= marks_waiting;
      marks_spare_in <= marks_spare;
    end
  end

  assign pool_complete = build_valid ? (&marks_spare_in) : (&marks_waiting_in);

  // Build one header per cycle once the answers and the pool part are in
  // The slice has a pool part only if its pool region holds it, because a
  // slice that spilled nothing leaves its region free.
  assign {next_slice, next_run} = request_head;
  assign next_region = build_sequence[3:0];
  assign next_epoch = build_sequence[8:4];
  assign build_trigger = (&answer_valid) && pool_complete
    && ({1'b0, info_count} + {2'b00, build_valid} < 3'(INFO_DEPTH))
    && ({1'b0, job_count} + {2'b00, build_valid} < 3'(JOB_DEPTH));
  assign marks_taken = build_trigger;
  assign refused_taken = build_trigger;
  assign pool_owned = region_busy[next_region] && region_epoch[5 * next_region +: 5] == next_epoch;
  assign report_valid = build_trigger && pool_owned;
  assign report_region = next_region;

  // Name the oldest close still to build in each pool region
  // Region r has such a close when it lies fewer than waiting regions past
  // the next slice to build, and that close is in the next epoch when r lies
  // below the next slice's region. The registered claims count this cycle's
  // close and build. Both outcomes of the build are formed ahead, so that
  // build_trigger only selects at the register.
  for (genvar d = 0; d < REGIONS; d++) begin : g_distance
    assign claim_free[d] = (waiting_closed <= 9'(d));
    assign claim_free_built[d] = (waiting_closed <= 9'(d + 1));
  end

  // Turn distances from the next slice's region into regions
  assign build_sequence_after = build_sequence[3:0] + 4'd1;
  assign claim_rotated = {claim_free, claim_free} << build_sequence[3:0];
  assign claim_rotated_built = {claim_free_built, claim_free_built} << build_sequence_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_open <= '1;
    end else begin
      claim_open <= build_trigger ? claim_rotated_built[31:16] : claim_rotated[31:16];
    end
  end

  // Decode the claim epochs from the build count
  // The build count register already holds the count after this cycle's
  // build, so the epochs need no register of their own.
  assign following_epoch = build_sequence[8:4] + 5'd1;

  for (genvar r = 0; r < REGIONS; r++) begin : g_claim_epoch
    assign claim_epoch[5 * r +: 5] = (4'(r) < build_sequence[3:0]) ? following_epoch : build_sequence[8:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      build_slice <= 6'd0;
      build_region <= 4'd0;
      build_run <= 1'b0;
      build_mask <= 5'd0;
      build_pool_words <= 7'd0;
      build_hits_low <= 8'd0;
      build_hits_high <= 8'd0;
      build_pool_hits <= 8'd0;
      build_throttled_low <= 9'd0;
      build_throttled_high <= 9'd0;
      build_dropped_low <= 9'd0;
      build_dropped_high <= 9'd0;
      build_pool_dropped <= 8'd0;
      build_refused <= 8'd0;
    end else begin
      build_valid <= build_trigger;
      if (build_trigger) begin
        build_slice <= next_slice;
        build_region <= next_region;
        build_run <= next_run;
        build_mask <= {
          pool_owned,
          answer_hits[3] != 7'd0,
          answer_hits[2] != 7'd0,
          answer_hits[1] != 7'd0,
          answer_hits[0] != 7'd0
        };
        build_pool_words <= pool_owned ? region_count[7 * next_region +: 7] : 7'd0;
        build_hits_low <= {1'b0, answer_hits[0]} + {1'b0, answer_hits[1]};
        build_hits_high <= {1'b0, answer_hits[2]} + {1'b0, answer_hits[3]};
        build_pool_hits <= pool_owned ? region_hits[8 * next_region +: 8] : 8'd0;
        build_throttled_low <= {1'b0, answer_throttled[0]} + {1'b0, answer_throttled[1]};
        build_throttled_high <= {1'b0, answer_throttled[2]} + {1'b0, answer_throttled[3]};
        build_dropped_low <= {1'b0, answer_dropped[0]} + {1'b0, answer_dropped[1]};
        build_dropped_high <= {1'b0, answer_dropped[2]} + {1'b0, answer_dropped[3]};
        build_pool_dropped <= pool_owned ? region_dropped[8 * next_region +: 8] : 8'd0;
        build_refused <= refused_hits;
      end
    end
  end

  assign header_hits = {1'b0, build_hits_low} + {1'b0, build_hits_high} + {1'b0, build_pool_hits};
  assign throttled_total = {1'b0, build_throttled_low} + {1'b0, build_throttled_high};
  assign dropped_total = {2'b00, build_dropped_low} + {2'b00, build_dropped_high}
    + {3'b000, build_pool_dropped} + {3'b000, build_refused};
  assign header = {
    build_slice,
    header_hits,
    (throttled_total > 10'd255) ? 8'hFF : throttled_total[7:0],
    (dropped_total > 11'd255) ? 8'hFF : dropped_total[7:0],
    build_run
  };

  // Queue the built headers
  // The head is a register, not a read multiplexer, and the stream state
  // below loads the head's next value at the edge that ends a slice.
  // INFO_DEPTH is 7 so that requests run ten slices ahead of the stream,
  // four outstanding, one in the build register and five queued. A
  // partition's first word reaches its FIFO ten cycles after the request,
  // so a slice with hits after a run of one-word empty slices finds it there.
  assign info_push_data = {header, build_mask, build_pool_words};
  assign info_count_kept = info_count - INFO_COUNT_WIDTH'(info_pop);

  always_comb begin
    info_head_next = info_head;
    if (info_pop && !info_later_empty) begin
      info_head_next = info_second;
    end else if (build_valid && info_count_kept == '0) begin
      info_head_next = info_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_count <= '0;
      info_head <= '0;
    end else begin
      info_count <= info_count_kept + INFO_COUNT_WIDTH'(build_valid);
      info_head <= info_head_next;
    end
  end

  register_fifo #(
    .WIDTH (INFO_WIDTH),
    .DEPTH (INFO_DEPTH - 1)
  ) u_info (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (build_valid && info_count_kept != '0),
    .push_data  (info_push_data),
    .pop        (info_pop && !info_later_empty),
    .head_data  (info_second),
    .empty      (info_later_empty),
    .full       (),
    .count      ()
  );

  register_fifo #(
    .WIDTH (JOB_WIDTH),
    .DEPTH (JOB_DEPTH)
  ) u_job (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (build_valid),
    .push_data  ({build_region, build_pool_words}),
    .pop        (job_pop),
    .head_data  (job_head),
    .empty      (job_empty),
    .full       (),
    .count      (job_count)
  );

  assign info_valid = (info_count != '0);
  assign job_valid = !job_empty;

  // Queue the partition words, one credit per entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_in <= '0;
      data_pair_in <= '0;
      data_last_in <= '0;
    end else begin
      data_valid_in <= slice_data_valid;
      data_pair_in <= slice_data_pair;
      data_last_in <= slice_data_last;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= slice_data;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_slice_fifo
    logic slice_fifo_empty;

    register_fifo #(
      .WIDTH (66),
      .DEPTH (SLICE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (data_valid_in[p]),
      .push_data  ({data_pair_in[p], data_last_in[p], data_in[64 * p +: 64]}),
      .pop        (source_pop[p]),
      .head_data  (slice_head[p]),
      .empty      (slice_fifo_empty),
      .full       (),
      .count      (slice_fifo_count[p])
    );

    assign slice_head_valid[p] = !slice_fifo_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= source_pop[3:0];
    end
  end

  // Read the pool region of each built slice, two words per cycle
  // Both banks are read at one address, so the stream can take two
  // single-hit words per cycle. A read waits for room for two words.
  assign {job_region, job_words} = job_head;
  assign read_left = job_words - read_index;
  assign read_two = (read_left > 7'd1);
  assign read_issue = job_valid && (job_words != 7'd0)
    && ({1'b0, read_outstanding} + {1'b0, pool_count} + (POOL_COUNT_WIDTH + 1)'(2)
        <= (POOL_COUNT_WIDTH + 1)'(POOL_BUFFER_DEPTH));
  assign job_done = job_valid && ((job_words == 7'd0) || (read_issue && read_left <= 7'd2));
  assign job_pop = job_done;

  // Free a pool region once it is read and its slice has left the merger
  // The buffer reads a region well ahead of the stream, and the region stays
  // held until the slice is sent, so that a later slice's spill still finds
  // it taken while the uplink lags. A sent slice counts from the registered
  // slice_sent, which keeps the step logic out of the pool's region state.
  // Only a region that the slice holds is freed, and it then has at least
  // one word.
  assign stream_lead = stream_sequence - read_sequence;
  assign head_sent = (stream_lead != 9'd0 && !stream_lead[8]) || (stream_lead == 9'd0 && slice_sent);
  assign sent_pool = active ? slice_pool : remaining[POOL_SOURCE];
  assign free_read = job_done && (job_words != 7'd0) && head_sent;
  assign free_sent = slice_sent && sent_pool_held && stream_lead[8];
  assign free_valid = free_read || free_sent;
  assign free_region = free_sent ? stream_sequence[3:0] : job_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sequence <= 9'd0;
      stream_sequence <= 9'd0;
      slice_pool <= 1'b0;
      sent_pool_held <= 1'b0;
    end else begin
      read_sequence <= read_sequence + 9'(job_pop);
      stream_sequence <= stream_sequence + 9'(slice_sent);
      if (starting) begin
        slice_pool <= remaining[POOL_SOURCE];
      end
      if (slice_done) begin
        sent_pool_held <= sent_pool;
      end
    end
  end

  assign read_arrived = {1'b0, pool_word_valid[1]} + {1'b0, pool_word_valid[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 7'd0;
      read_outstanding <= '0;
      read_valid <= 1'b0;
      read_pair <= 1'b0;
      read_address <= 9'd0;
    end else begin
      if (job_done) begin
        read_index <= 7'd0;
      end else if (read_issue) begin
        read_index <= read_index + 7'd2;
      end
      read_outstanding <= read_outstanding
        + (read_issue ? (read_two ? POOL_COUNT_WIDTH'(2) : POOL_COUNT_WIDTH'(1)) : '0)
        - POOL_COUNT_WIDTH'(read_arrived);
      read_valid <= read_issue;
      read_pair <= read_issue && read_two;
      read_address <= {job_region, read_index[5:1]};
    end
  end

  // Mark a lower half that holds the filler of the upper half's slice
  for (genvar w = 0; w < 2; w++) begin : g_pool_arrived
    logic [63:0] word;

    assign word = pool_word[64 * w +: 64];
    assign pool_arrived[w] = {
      !(word[31:8] == 24'd0 && word[1:0] == 2'b00 && word[7:2] == ~word[39:34]),
      word
    };
  end

  // Queue the pool words, two in and two out per cycle
  // Each entry has its own clock gate, as in register_fifo, and the head and
  // the word behind it are read through their own pointers.
  assign pool_kept = pool_count - POOL_COUNT_WIDTH'(pool_pops);

  for (genvar e = 0; e < POOL_BUFFER_DEPTH; e++) begin : g_pool_entry
    logic        take_first;
    logic        take_second;
    logic        entry_clock;
    logic [64:0] stored;

    assign take_first = pool_word_valid[0] && (pool_write == POOL_POINTER_WIDTH'(e));
    assign take_second = pool_word_valid[1] && (pool_write_second == POOL_POINTER_WIDTH'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= take_first ? pool_arrived[0] : pool_arrived[1];
    end

    assign pool_entry[e] = stored;
  end

  // Advance the pointers by the words taken and read
  function automatic logic [POOL_POINTER_WIDTH-1:0] pool_step(
    input logic [POOL_POINTER_WIDTH-1:0] pointer,
    input logic [1:0]                    words
  );
    logic [POOL_POINTER_WIDTH:0] sum;
    sum = {1'b0, pointer} + (POOL_POINTER_WIDTH + 1)'(words);
    return (sum >= (POOL_POINTER_WIDTH + 1)'(POOL_BUFFER_DEPTH))
      ? POOL_POINTER_WIDTH'(sum - (POOL_POINTER_WIDTH + 1)'(POOL_BUFFER_DEPTH))
      : POOL_POINTER_WIDTH'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_count <= '0;
      pool_read <= '0;
      pool_read_second <= POOL_POINTER_WIDTH'(1);
      pool_write <= '0;
      pool_write_second <= POOL_POINTER_WIDTH'(1);
    end else begin
      pool_count <= pool_kept + POOL_COUNT_WIDTH'(read_arrived);
      pool_read <= pool_step(pool_read, pool_pops);
      pool_read_second <= pool_step(pool_read_second, pool_pops);
      pool_write <= pool_step(pool_write, read_arrived);
      pool_write_second <= pool_step(pool_write_second, read_arrived);
    end
  end

  // Select the sources of this step
  assign info_header = info_head[INFO_WIDTH-1 -: 32];
  assign next_mask = info_head_next[11:7];
  assign next_pool_words = info_head_next[6:0];
  assign leftover_now = active ? leftover : info_header;

  assign current = remaining & (~remaining + 5'd1);
  assign after = remaining & ~current;
  assign next = after & (~after + 5'd1);
  assign more_after = (after != 5'd0);

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      source_valid[p] = slice_head_valid[p];
      source_pair[p] = slice_head[p][65];
      source_last[p] = slice_head[p][64];
      source_data[p] = slice_head[p][63:0];
    end
    source_valid[POOL_SOURCE] = (pool_count != '0);
    source_pair[POOL_SOURCE] = pool_entry[pool_read][64];
    source_last[POOL_SOURCE] = (pool_left == 7'd1);
    source_data[POOL_SOURCE] = pool_entry[pool_read][63:0];

    a_data = '0;
    b_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      a_data = a_data | (current[s] ? source_data[s] : 64'd0);
      b_data = b_data | (next[s] ? source_data[s] : 64'd0);
    end
  end

  assign a_valid = |(current & source_valid);
  assign a_pair = |(current & source_pair);
  assign a_last = |(current & source_last);
  assign b_valid = |(next & source_valid);
  assign b_pair = |(next & source_pair);
  assign b_last = |(next & source_last);

  assign second_valid = (pool_count > POOL_COUNT_WIDTH'(1));
  assign second_pair = pool_entry[pool_read_second][64];
  assign second_last = (pool_left == 7'd2);
  assign second_data = pool_entry[pool_read_second][63:0];

  // Join the items of this step into one word
  // The header waits as the leftover item, so it takes no input cycle, and the last
  // single of one source is joined with the first item of the next. A single
  // pool word inside the pool part is joined with the pool word behind it.
  assign can_step = !word_valid || word_accept;
  assign step_allowed = can_step && (active || info_valid);

  always_comb begin
    emit = 1'b0;
    emit_data = 64'd0;
    pop_current = 1'b0;
    pop_next = 1'b0;
    pop_second = 1'b0;
    leftover_valid_next = leftover_valid;
    leftover_next = leftover_now;

    if (remaining == 5'd0) begin
      if (leftover_valid) begin
        emit = 1'b1;
        emit_data = {leftover_now, 32'd0};
        leftover_valid_next = 1'b0;
      end
    end else if (a_valid) begin
      pop_current = 1'b1;
      if (leftover_valid) begin
        emit = 1'b1;
        emit_data = {leftover_now, a_data[63:32]};
        leftover_valid_next = a_pair;
        leftover_next = a_data[31:0];
      end else if (a_pair) begin
        emit = 1'b1;
        emit_data = a_data;
      end else if (a_last && !more_after) begin
        emit = 1'b1;
        emit_data = {a_data[63:32], 32'd0};
      end else if (a_last && b_valid) begin
        emit = 1'b1;
        pop_next = 1'b1;
        emit_data = {a_data[63:32], b_data[63:32]};
        leftover_valid_next = b_pair;
        leftover_next = b_data[31:0];
      end else if (current[POOL_SOURCE] && second_valid) begin
        emit = 1'b1;
        pop_second = 1'b1;
        emit_data = {a_data[63:32], second_data[63:32]};
        leftover_valid_next = second_pair;
        leftover_next = second_data[31:0];
      end else begin
        leftover_valid_next = 1'b1;
        leftover_next = a_data[63:32];
      end
    end

    remaining_next = remaining
      & ~((pop_current && a_last) ? current : 5'd0)
      & ~((pop_next && b_last) ? next : 5'd0)
      & ~((pop_second && second_last) ? current : 5'd0);
  end

  assign starting = step_allowed && !active && emit;
  assign stepping = step_allowed && (active || emit);
  assign slice_done = step_allowed && emit && (remaining_next == 5'd0) && !leftover_valid_next;
  assign info_pop = starting;
  assign source_pop = step_allowed
    ? (((pop_current && (active || emit)) ? current : 5'd0) | (pop_next ? next : 5'd0))
    : 5'd0;
  assign pool_pops = {1'b0, source_pop[POOL_SOURCE]} + {1'b0, step_allowed && pop_second};

  // Advance the stream state
  // Between slices, remaining, leftover_valid and pool_left hold the queue
  // head's fields, loaded a cycle ahead. The step then starts from registers
  // alone, without the head and active multiplexers in its path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= 5'd0;
      leftover_valid <= 1'b1;
      pool_left <= 7'd0;
    end else if (stepping && !slice_done) begin
      active <= 1'b1;
      remaining <= remaining_next;
      leftover_valid <= leftover_valid_next;
      pool_left <= pool_left - 7'(pool_pops);
    end else if (stepping || !active) begin
      active <= 1'b0;
      remaining <= next_mask;
      leftover_valid <= 1'b1;
      pool_left <= next_pool_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leftover <= 32'd0;
    end else if (stepping) begin
      leftover <= leftover_next;
    end
  end

  // Register the word for the framer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      word_data <= 64'd0;
    end else if (can_step) begin
      word_valid <= step_allowed && emit;
      word_marker <= starting;
      word_data <= emit_data;
    end
  end

  // Count closed slices not yet sent
  // The backlog counter takes a sent slice one cycle late and the output
  // subtracts it again, so the step logic ends at one local flag instead of
  // a counter that placement pulls toward the predictor.
  assign backlog = backlog_held - {7'd0, slice_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_sent <= 1'b0;
      backlog_held <= 8'd0;
    end else begin
      slice_sent <= slice_done;
      backlog_held <= backlog_held + (close_valid ? 8'd1 : 8'd0) - (slice_sent ? 8'd1 : 8'd0);
    end
  end

  // Check the close sequence, the answers and the partitions' credits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert ({1'b0, slice_fifo_count[p]} + {4'd0, data_valid_in[p]} <= 5'(SLICE_FIFO_DEPTH) + {4'd0, source_pop[p]})
          else $error("partition %0d slice word beyond its credits", p);
        assert (9'(answer_count[p]) + 9'(rsp_valid_in[p]) <= outstanding)
          else $error("partition %0d answered a slice that was not requested", p);
      end
      assert (!(close_valid && {close_epoch, close_region} != close_sequence))
        else $error("close of region %0d epoch %0d out of sequence", close_region, close_epoch);
      assert (!(close_valid && close_run_first && segment_used == 3'(SEGMENTS)))
        else $error("more runs waiting than close segments");
      assert (!(close_valid && !close_run_first && segment_used == 3'd0))
        else $error("close outside a run");
      assert (!(close_valid && !slice_done && backlog == 8'hFF))
        else $error("backlog counter overflow");
      assert ({1'b0, pool_kept} + {1'b0, POOL_COUNT_WIDTH'(read_arrived)} <= (POOL_COUNT_WIDTH + 1)'(POOL_BUFFER_DEPTH))
        else $error("pool word beyond the pool buffer");
      assert (POOL_COUNT_WIDTH'(pool_pops) <= pool_count)
        else $error("pool word taken from an empty pool buffer");
    end
  end

  // Check the pool region order and ownership at each build
  always_ff @(posedge clk) begin
    if (rst_n && build_trigger) begin
      assert (!request_empty && waiting != 9'd0)
        else $error("slice built before its close and request");
      assert (!claim_open[next_region] && claim_epoch[5 * next_region +: 5] == next_epoch)
        else $error("pool region %0d built out of close order", next_region);
      assert (!(region_busy[next_region] && !pool_owned))
        else $error("pool region %0d held by another slice at its build", next_region);
    end
  end

endmodule
