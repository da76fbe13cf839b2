// Dandelion-TOA testbench

`timescale 1ns/1ps

module toa_tb;

  localparam int STIM_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int STIM_MAGIC = 32'h70A55001;
  localparam int EXPECT_MAGIC = 32'h70A5E001;
  localparam int DRAIN_CYCLES = 6000;
  localparam int MAX_REPORTS = 30;

  // Throttled and dropped header fields stop at this value, which then reads
  // as at least that many
  localparam int COUNT_FULL = 255;

  // Core cycles from a close after which a slice's idle cycles are judged.
  // A close counts from the core edge of its boundary link edge plus its
  // place in a burst of closes. The marker comes after 19 cycles with no hit
  // queued, one more when the close mark waits behind a hit in a staging
  // FIFO, and the cases keep the staging FIFOs that short. The interface's
  // bound allows a longer wait behind queued hits.
  localparam int CLOSE_TO_MARKER = 20;

  // Hit states in the scoreboard
  localparam byte MANDATORY = 1;
  localparam byte OPTIONAL = 2;
  localparam byte IGNORED = 3;
  localparam byte SENT = 4;
  localparam byte STALE = 5;

  // Ports
  logic          clk_core = 1'b0;
  logic          clk_link = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_link_n = 1'b0;
  logic [511:0]  hit_data = '0;
  logic [15:0]   hit_valid = '0;
  logic [15:0]   cfg_data = '0;
  logic          cfg_valid = 1'b0;
  logic [127:0]  throttle_mask;
  logic [63:0]   uplink_data;
  logic          uplink_valid;
  logic          uplink_marker;
  logic          uplink_ready = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  toa_top dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .hit_data      (hit_data),
    .hit_valid     (hit_valid),
    .cfg_data      (cfg_data),
    .cfg_valid     (cfg_valid),
    .throttle_mask (throttle_mask),
    .uplink_data   (uplink_data),
    .uplink_valid  (uplink_valid),
    .uplink_marker (uplink_marker),
    .uplink_ready  (uplink_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Test files
  string test_name;
  logic [31:0] stim [STIM_WORDS];
  logic [31:0] expect_mem [EXPECT_WORDS];
  int edge_count;
  int phase_count;
  string phase_name [$];
  int edge_offset [$];

  // Expected slices, epochs and throttle mask segments
  int unsigned exp_flags [$];
  int unsigned exp_header [$];
  int unsigned exp_limits [$];
  int unsigned exp_drop_throttle [$];
  int unsigned exp_balance [$];
  int exp_hit_first [$];
  int exp_hit_count [$];
  int epoch_first [$];
  int epoch_size [$];
  bit epoch_cut [$];
  int mask_from [$];
  int mask_to [$];
  logic [127:0] mask_value [$];
  int deadline_slices [$];
  int deadline_from [$];
  int deadline_to [$];
  int close_cycle [int];
  int spill_wait [int];

  // Run state
  real period_ns;
  int unsigned ticks;
  int link_edge = -1;
  int core_edge = 0;
  int errors = 0;
  bit stimulus_done = 1'b0;
  int current_phase = -1;
  logic [1:0] ready_mode = 2'd0;
  int unsigned random_state = 32'h2545F491;
  bit valid_seen = 1'b0;

  // Reset tracking
  int core_rises = 0;
  int core_fall_edges = 0;
  int core_rise_edges = -1;
  bit core_reset_low = 1'b1;

  // Scoreboard
  byte unsigned hit_state [int unsigned];
  int epoch = 0;
  int exp_pointer = 0;
  int epoch_end = 0;
  bit in_slice = 1'b0;
  logic [31:0] slice_header;
  int hits_left;
  int unsigned slice_hits [$];
  int last_slice = -1;

  // Counters
  longint offered_mandatory = 0;
  longint offered_optional = 0;
  longint offered_ignored = 0;
  longint epoch_mandatory = 0;
  longint epoch_optional = 0;
  longint epoch_sent = 0;
  longint epoch_throttled = 0;
  longint epoch_dropped = 0;
  int epoch_saturated = 0;
  longint total_sent = 0;
  longint total_throttled = 0;
  longint total_dropped = 0;
  longint words_taken = 0;
  longint traffic_edges = 0;
  longint traffic_hits = 0;
  int slices_exact = 0;
  int slices_loose = 0;
  int slices_extra = 0;
  int slices_partial = 0;
  int saturated_counts = 0;
  int full_checks = 0;
  int largest_slice = 0;
  int mask_checks = 0;
  int deadline_checks = 0;
  int hold_checks = 0;
  int idle_checks = 0;
  int mask_pointer = 0;
  bit stall_before = 1'b0;
  logic [63:0] data_before;
  logic marker_before;

  // Uplink idle cycles and marker latency
  int gap_checks = 0;
  int last_word_cycle = -1;
  int ready_low_cycle = -1;
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int queued_latency_max = 0;
  real traffic_from_ns = 0.0;
  real traffic_to_ns = 0.0;

  // Report a failed check by name
  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s at %0t ps (link edge %0d): %s", check, $time, link_edge, message);
  endtask

  // Clocks from one timebase so the link edges fall on core edges
  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    ticks = 0;
    forever begin
      #(period_ns / 2.0);
      ticks++;
      clk_core = ~clk_core;
      if (ticks % 3 == 0)
        clk_link = ~clk_link;
    end
  end

  initial begin
    forever begin
      #20.0;
      clk_scan = ~clk_scan;
    end
  end

  // Count edges
  always @(posedge clk_link)
    link_edge++;

  always @(posedge clk_core) begin
    core_edge++;
    if (core_fall_edges >= 0)
      core_fall_edges++;
    if (core_rise_edges >= 0)
      core_rise_edges++;
  end

  // Load the stimulus and the expected slices
  task automatic load_files();
    int position;
    int records;
    int kind;
    int count;
    string stim_path;
    string expect_path;
    stim_path = {"tests/cases/", test_name, ".stim.hex"};
    expect_path = {"tests/cases/", test_name, ".expect.hex"};
    $display("bench: loading %s and %s", stim_path, expect_path);
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);
    if (stim[0] !== STIM_MAGIC || expect_mem[0] !== EXPECT_MAGIC) begin
      fail("test_files", $sformatf("missing or unknown test files for %s", test_name));
      finish_run();
    end

    // Index the stimulus
    edge_count = stim[1];
    phase_count = stim[2];
    position = 3;
    for (int p = 0; p < phase_count; p++) begin
      string name;
      name = "";
      for (int b = 0; b < 32; b++) begin
        logic [7:0] character;
        character = stim[position + b / 4][31 - 8 * (b % 4) -: 8];
        if (character != 0)
          name = {name, $sformatf("%c", character)};
      end
      phase_name.push_back(name);
      position += 8;
    end
    for (int e = 0; e < edge_count; e++) begin
      edge_offset.push_back(position);
      position += 2 + $countones(stim[position][31:16]);
    end

    // Index the expected records
    records = expect_mem[1];
    position = 2;
    for (int r = 0; r < records; r++) begin
      kind = expect_mem[position][31:24];
      if (kind == 1) begin
        epoch_cut.push_back(expect_mem[position][0]);
        epoch_first.push_back(exp_header.size());
        epoch_size.push_back(expect_mem[position + 1]);
        position += 2;
      end else if (kind == 2) begin
        count = expect_mem[position][15:0];
        exp_flags.push_back(expect_mem[position][23:16]);
        exp_header.push_back(expect_mem[position + 1]);
        exp_limits.push_back(expect_mem[position + 2]);
        exp_drop_throttle.push_back(expect_mem[position + 3]);
        exp_balance.push_back(expect_mem[position + 4]);
        exp_hit_first.push_back(position + 5);
        exp_hit_count.push_back(count);
        position += 5 + count;
      end else if (kind == 3) begin
        mask_from.push_back(expect_mem[position + 1]);
        mask_to.push_back(expect_mem[position + 2]);
        mask_value.push_back({expect_mem[position + 3], expect_mem[position + 4],
                              expect_mem[position + 5], expect_mem[position + 6]});
        position += 7;
      end else if (kind == 5) begin
        deadline_slices.push_back(expect_mem[position + 1]);
        deadline_from.push_back(expect_mem[position + 2]);
        deadline_to.push_back(expect_mem[position + 3]);
        position += 4;
      end else if (kind == 6) begin
        // Link edge n rises with core edge 3n + 2 of this clock generator
        close_cycle[expect_mem[position + 1]] = 3 * expect_mem[position + 2] + 2
                                                + expect_mem[position][7:0];
        spill_wait[expect_mem[position + 1]] = expect_mem[position][15:8];
        position += 3;
      end else begin
        break;
      end
    end
    epoch_end = epoch_first.size() > 0 ? epoch_first[0] + epoch_size[0] : 0;
    $display("bench: %0d link edges, %0d phases, %0d expected slices in %0d epochs, %0d mask segments, %0d send deadlines, %0d slices sent without idle cycles",
             edge_count, phase_count, exp_header.size(), epoch_first.size(), mask_from.size(),
             deadline_slices.size(), close_cycle.size());
  endtask

  // Drive one link-edge record, 1 ns after the previous link edge
  task automatic apply_record(input int e);
    int position;
    logic [31:0] first;
    logic [31:0] second;
    logic [15:0] valid;
    logic [15:0] offered;
    logic [9:0] control;
    int phase;
    position = edge_offset[e];
    first = stim[position];
    second = stim[position + 1];
    valid = first[31:16];
    offered = second[31:16];
    phase = second[15:10];
    control = second[9:0];
    position += 2;

    if (phase != current_phase) begin
      current_phase = phase;
      $display("[%0t ps] %s: phase %0d, %s (link edge %0d)", $time, test_name, phase,
               phase_name[phase], e);
    end

    // Configuration word, with other data on idle cycles
    cfg_valid = control[0];
    cfg_data = control[0] ? first[15:0] : 16'hA55A ^ e[15:0];

    // Resets
    if (control[9] && control[1] == 1'b1 && rst_core_n == 1'b0) begin
      core_reset_rise_late(first[1:0]);
    end else begin
      if (control[1] == 1'b0 && rst_core_n == 1'b1)
        core_reset_fall(control[8]);
      if (control[1] == 1'b1 && rst_core_n == 1'b0)
        core_reset_rise();
      rst_core_n = control[1];
    end
    if (control[2] == 1'b0 && control[3] == 1'b1 && rst_link_n == 1'b1)
      link_reset_late();
    else
      rst_link_n = control[2];
    ready_mode = control[5:4];

    // Hits, with unrelated data on links without valid
    for (int k = 0; k < 16; k++) begin
      if (valid[k]) begin
        int unsigned word;
        word = stim[position];
        position++;
        hit_data[32 * k +: 32] = word;
        if (hit_state.exists(word))
          fail("test_files", $sformatf("hit word %08h offered twice", word));
        if (!offered[k]) begin
          hit_state[word] = IGNORED;
          offered_ignored++;
        end else if (control[6]) begin
          hit_state[word] = OPTIONAL;
          offered_optional++;
          epoch_optional++;
        end else begin
          hit_state[word] = MANDATORY;
          offered_mandatory++;
          epoch_mandatory++;
        end
      end else begin
        hit_data[32 * k +: 32] = {8'hEE, 8'(k), e[15:0]};
      end
    end
    hit_valid = valid;

    // Workload interval
    if (control[7]) begin
      if (traffic_edges == 0)
        traffic_from_ns = $realtime;
      traffic_to_ns = $realtime;
      traffic_edges++;
      traffic_hits += $countones(valid & offered);
    end
  endtask

  task automatic link_reset_late();
    fork
      begin
        #(3.0 * period_ns - 1.2);
        rst_link_n = 1'b0;
      end
    join_none
  endtask

  // Release the core reset whole core cycles later, in another phase of the link period
  task automatic core_reset_rise_late(input int cycles);
    fork
      begin
        #(cycles * period_ns);
        $display("[%0t ps] %s: rst_core_n released %0d core cycles after the link edge",
                 $time, test_name, cycles);
        core_reset_rise();
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  // Core reset: check that a word is waiting when the test asks for it
  task automatic core_reset_fall(input bit expect_waiting);
    $display("[%0t ps] %s: rst_core_n asserted, uplink_valid=%0b uplink_ready=%0b",
             $time, test_name, uplink_valid, uplink_ready);
    if (expect_waiting && !(uplink_valid === 1'b1 && uplink_ready === 1'b0))
      fail("reset_word_waiting", "no uplink word waiting with ready low when the core reset began");
    core_fall_edges = 0;
    core_rise_edges = -1;
    core_reset_low = 1'b1;
  endtask

  task automatic core_reset_rise();
    core_rises++;
    core_rise_edges = 0;
    core_reset_low = 1'b0;
    if (core_rises > 1)
      next_epoch();
  endtask

  // Close an epoch cut by a core reset and start the next one
  task automatic next_epoch();
    if (in_slice) begin
      slices_partial++;
      $display("[%0t ps] %s: partial slice %0d discarded at the core reset", $time, test_name,
               slice_header[31:26]);
    end
    if (exp_pointer > epoch_end)
      fail("slice_order", "more slices than the model closed before the core reset");
    $display("[%0t ps] %s: epoch %0d cut by the core reset after %0d of %0d model slices",
             $time, test_name, epoch, exp_pointer - epoch_first[epoch], epoch_size[epoch]);
    if (epoch_sent + epoch_throttled + epoch_dropped > epoch_mandatory + epoch_optional)
      fail("conservation", "more hits sent or counted than offered before the core reset");
    foreach (hit_state[word])
      if (hit_state[word] != SENT && hit_state[word] != IGNORED)
        hit_state[word] = STALE;
    epoch++;
    if (epoch >= epoch_first.size()) begin
      fail("test_files", "no model epoch after the core reset");
      epoch = epoch_first.size() - 1;
    end
    exp_pointer = epoch_first[epoch];
    epoch_end = epoch_first[epoch] + epoch_size[epoch];
    in_slice = 1'b0;
    last_slice = -1;
    epoch_mandatory = 0;
    epoch_optional = 0;
    epoch_sent = 0;
    epoch_throttled = 0;
    epoch_dropped = 0;
    epoch_saturated = 0;
  endtask

  // Uplink receiver
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk_core) begin
    #1;
    case (ready_mode)
      2'd0: uplink_ready = 1'b1;
      2'd1: uplink_ready = next_random() [7];
      2'd2: uplink_ready = 1'b0;
      default: uplink_ready = valid_seen;
    endcase
  end

  // Sample the uplink in mid-cycle; a word moves at the next rising edge
  always @(negedge clk_core) begin
    if (core_edge > 4) begin
      if ($isunknown(uplink_valid) || $isunknown(uplink_marker))
        fail("uplink_x", "uplink_valid or uplink_marker unknown after reset");
      if (uplink_valid === 1'b1 && $isunknown(uplink_data))
        fail("uplink_x", "uplink_data unknown while valid");
    end
    valid_seen = uplink_valid === 1'b1;

    // Core reset: no word may be offered from the third edge until the domain is out of reset
    if (core_fall_edges >= 3 && (core_reset_low || core_rise_edges <= 4)) begin
      idle_checks++;
      if (uplink_valid !== 1'b0)
        fail("reset_uplink_idle", "uplink_valid not 0 during the core reset");
    end

    // A stalled word stays on the port
    if (stall_before && !core_reset_low && core_rise_edges > 4) begin
      hold_checks++;
      if (uplink_valid !== 1'b1 || uplink_data !== data_before || uplink_marker !== marker_before)
        fail("uplink_hold", $sformatf("word %016h changed while valid and not ready", data_before));
    end
    stall_before = uplink_valid === 1'b1 && uplink_ready === 1'b0;
    data_before = uplink_data;
    marker_before = uplink_marker;

    check_idle();

    // Words count from the end of the first reset, so random start values are not judged
    if (core_rises > 0 && uplink_valid === 1'b1 && uplink_ready === 1'b1)
      take_word(uplink_data, uplink_marker);
  end

  // A slice closed CLOSE_TO_MARKER cycles ago or more leaves with no idle cycle
  // Spill words that pass ahead of a slice's last close mark delay its data,
  // so the model gives such a slice extra cycles before it is judged.
  task automatic check_idle();
    logic [31:0] header;
    int age;
    string state;
    if (uplink_ready !== 1'b1)
      ready_low_cycle = core_edge;
    if (core_reset_low || exp_pointer >= epoch_end || !close_cycle.exists(exp_pointer))
      return;
    age = core_edge - close_cycle[exp_pointer];
    if (uplink_ready !== 1'b1 || age < CLOSE_TO_MARKER + spill_wait[exp_pointer])
      return;
    gap_checks++;
    header = exp_header[exp_pointer];
    if (in_slice)
      state = "is being sent";
    else
      state = "waits for its marker";
    if (uplink_valid !== 1'b1)
      fail("uplink_idle", $sformatf("no word in core cycle %0d: slice %0d (model slice %0d), closed %0d cycles ago, %s",
                                    core_edge, header[31:26], exp_pointer, age, state));
  endtask

  // Close to marker latency of a slice whose marker follows an idle cycle,
  // with the uplink ready since the close
  task automatic note_latency();
    int latency;
    if (exp_pointer >= epoch_end || !close_cycle.exists(exp_pointer))
      return;
    latency = core_edge - close_cycle[exp_pointer];
    if (last_word_cycle >= core_edge - 1 || ready_low_cycle >= close_cycle[exp_pointer]) begin
      if (latency > queued_latency_max)
        queued_latency_max = latency;
      return;
    end
    if (latency_count == 0 || latency < latency_min)
      latency_min = latency;
    if (latency_count == 0 || latency > latency_max)
      latency_max = latency;
    latency_count++;
  endtask

  // Split a word into the header and hits of the current slice
  task automatic take_word(input logic [63:0] data, input logic marker);
    words_taken++;
    if (!in_slice && marker === 1'b1)
      note_latency();
    last_word_cycle = core_edge;
    if (!in_slice) begin
      if (marker !== 1'b1) begin
        fail("uplink_format", $sformatf("word %016h without marker between slices", data));
        return;
      end
      in_slice = 1'b1;
      slice_header = data[63:32];
      hits_left = data[63:32][25:17];
      slice_hits.delete();
      if (hits_left > 0) begin
        take_hit(data[31:0]);
      end else if (data[31:0] != 0) begin
        fail("uplink_format", $sformatf("empty slice %0d marker word lower half %08h not zero",
                                        slice_header[31:26], data[31:0]));
      end
    end else begin
      if (marker !== 1'b0)
        fail("uplink_format", $sformatf("marker inside slice %0d with %0d hits still due",
                                        slice_header[31:26], hits_left));
      take_hit(data[63:32]);
      if (hits_left > 0) begin
        take_hit(data[31:0]);
      end else if (data[31:0] != 0) begin
        fail("uplink_format", $sformatf("padding %08h not zero at the end of slice %0d",
                                        data[31:0], slice_header[31:26]));
      end
    end
    if (hits_left == 0) begin
      in_slice = 1'b0;
      end_slice();
    end
  endtask

  task automatic take_hit(input logic [31:0] word);
    hits_left--;
    slice_hits.push_back(word);
    if (word[7:2] != slice_header[31:26])
      fail("hit_slice", $sformatf("hit %08h of slice %0d sent in slice %0d", word, word[7:2],
                                  slice_header[31:26]));
    if (!hit_state.exists(word)) begin
      fail("hit_origin", $sformatf("hit %08h in slice %0d was never offered", word,
                                   slice_header[31:26]));
    end else begin
      case (hit_state[word])
        MANDATORY, OPTIONAL: begin
          hit_state[word] = SENT;
          epoch_sent++;
          total_sent++;
        end
        IGNORED: fail("hit_origin", $sformatf("hit %08h sampled in reset or on a disabled link was sent", word));
        SENT: fail("hit_origin", $sformatf("hit %08h sent twice", word));
        default: fail("hit_origin", $sformatf("hit %08h from before the core reset sent after it", word));
      endcase
    end
  endtask

  // Compare a finished slice with the model
  task automatic end_slice();
    int number;
    int hits;
    int throttled;
    int dropped;
    bit run_flag;
    number = slice_header[31:26];
    hits = slice_header[25:17];
    throttled = slice_header[16:9];
    dropped = slice_header[8:1];
    run_flag = slice_header[0];
    epoch_throttled += throttled;
    epoch_dropped += dropped;
    total_throttled += throttled;
    total_dropped += dropped;
    if (hits > largest_slice)
      largest_slice = hits;
    if (throttled == COUNT_FULL || dropped == COUNT_FULL) begin
      epoch_saturated++;
      saturated_counts++;
      $display("[%0t ps] %s: slice %0d count saturated, throttled %0d dropped %0d taken as lower bounds",
               $time, test_name, number, throttled, dropped);
    end

    if (exp_pointer < epoch_end) begin
      int unsigned expected;
      int unsigned flags;
      expected = exp_header[exp_pointer];
      flags = exp_flags[exp_pointer];
      if (number != expected[31:26] || run_flag != expected[0]) begin
        fail("slice_order", $sformatf("got slice %0d run flag %0b, model expects slice %0d run flag %0b",
                                      number, run_flag, expected[31:26], expected[0]));
      end else begin
        if (flags[2])
          $display("[%0t ps] %s: slice %0d sent, hits %0d throttled %0d dropped %0d", $time,
                   test_name, number, hits, throttled, dropped);

        // A dropped count that the model puts at 255 or more reads exactly 255,
        // the value at which the header field saturates (Dandelion-TOA
        // specification, section Slice header)
        if (flags[3]) begin
          full_checks++;
          if (dropped != COUNT_FULL)
            fail("slice_saturation", $sformatf("slice %0d dropped %0d, the model counts %0d late hits",
                                               number, dropped, exp_balance[exp_pointer][15:0]));
        end
        if (flags[0])
          check_exact(expected);
        else
          check_loose(hits, throttled, dropped);
      end
      exp_pointer++;
      check_deadlines();
    end else begin
      // After the model's last close only empty slices can follow
      slices_extra++;
      if (last_slice >= 0 && number != (last_slice + 1) % 64)
        fail("slice_order", $sformatf("slice %0d follows slice %0d", number, last_slice));
      if (slice_header[25:0] != 0)
        fail("slice_exact", $sformatf("slice %0d after the traffic has header %08h", number,
                                      slice_header));
    end
    last_slice = number;
  endtask

  task automatic check_exact(input int unsigned expected);
    int first;
    int count;
    first = exp_hit_first[exp_pointer];
    count = exp_hit_count[exp_pointer];
    slices_exact++;
    if (slice_header != expected) begin
      fail("slice_exact", $sformatf("slice %0d header %08h (hits %0d throttled %0d dropped %0d), model %08h (hits %0d throttled %0d dropped %0d)",
                                    slice_header[31:26], slice_header, slice_header[25:17],
                                    slice_header[16:9], slice_header[8:1], expected,
                                    expected[25:17], expected[16:9], expected[8:1]));
      return;
    end
    slice_hits.sort();
    for (int i = 0; i < count; i++) begin
      if (slice_hits[i] != expect_mem[first + i]) begin
        fail("slice_exact", $sformatf("slice %0d hit %0d is %08h, model %08h", slice_header[31:26],
                                      i, slice_hits[i], expect_mem[first + i]));
        return;
      end
    end
  endtask

  task automatic check_loose(input int hits, input int throttled, input int dropped);
    int unsigned limits;
    int unsigned drop_throttle;
    int unsigned balance;
    bit saturated;
    limits = exp_limits[exp_pointer];
    drop_throttle = exp_drop_throttle[exp_pointer];
    balance = exp_balance[exp_pointer];
    slices_loose++;
    if (hits + throttled + dropped + balance[31:16] + balance[15:0] > 0)
      $display("[%0t ps] %s: slice %0d under load: hits %0d throttled %0d dropped %0d (on time %0d, late %0d)",
             $time, test_name, slice_header[31:26], hits, throttled, dropped, balance[31:16],
             balance[15:0]);
    saturated = throttled == COUNT_FULL || dropped == COUNT_FULL;
    if (exp_flags[exp_pointer][1] && (saturated ? hits + throttled + dropped > balance[31:16] + balance[15:0]
                                                : hits + throttled + dropped != balance[31:16] + balance[15:0]))
      fail("slice_balance", $sformatf("slice %0d: %0d sent + %0d throttled + %0d dropped, %0d on time + %0d late offered",
                                      slice_header[31:26], hits, throttled, dropped,
                                      balance[31:16], balance[15:0]));
    if (hits < limits[31:16] || hits > limits[15:0])
      fail("slice_limits", $sformatf("slice %0d holds %0d hits, outside %0d to %0d",
                                     slice_header[31:26], hits, limits[31:16], limits[15:0]));
    if (drop_throttle[31:16] != 16'hFFFF && dropped > drop_throttle[31:16])
      fail("slice_limits", $sformatf("slice %0d dropped %0d hits, at most %0d allowed",
                                     slice_header[31:26], dropped, drop_throttle[31:16]));
    if (throttled < drop_throttle[15:0] && throttled != COUNT_FULL)
      fail("slice_limits", $sformatf("slice %0d throttled %0d hits, at least %0d expected",
                                     slice_header[31:26], throttled, drop_throttle[15:0]));
  endtask

  // Throttle mask port against the model, sampled in mid link cycle
  always @(negedge clk_link) begin
    if (link_edge >= 6 && $isunknown(throttle_mask))
      fail("uplink_x", "throttle_mask unknown after reset");
    while (mask_pointer < mask_from.size() && mask_to[mask_pointer] < link_edge)
      mask_pointer++;
    if (mask_pointer < mask_from.size() && mask_from[mask_pointer] <= link_edge) begin
      mask_checks++;
      if (throttle_mask !== mask_value[mask_pointer])
        fail("throttle_mask", $sformatf("throttle_mask %032h, expected %032h", throttle_mask,
                                        mask_value[mask_pointer]));
    end
  end

  // Slices closed when the uplink opened must leave by the model's deadline
  always @(negedge clk_link) begin
    for (int d = 0; d < deadline_slices.size(); d++) begin
      int unsigned due;
      due = exp_header[deadline_slices[d] - 1];
      if (link_edge == deadline_from[d])
        $display("[%0t ps] %s: uplink open, slice %0d and every slice before it due by link edge %0d",
                 $time, test_name, due[31:26], deadline_to[d]);
      if (link_edge == deadline_to[d] && exp_pointer < deadline_slices[d])
        fail("send_deadline", $sformatf("slice %0d not sent %0d link edges after the uplink opened, %0d model slices still due, last slice sent %0d",
                                        due[31:26], deadline_to[d] - deadline_from[d],
                                        deadline_slices[d] - exp_pointer, last_slice));
    end
  end

  task automatic check_deadlines();
    for (int d = 0; d < deadline_slices.size(); d++) begin
      if (exp_pointer == deadline_slices[d]) begin
        deadline_checks++;
        $display("[%0t ps] %s: slice %0d sent %0d link edges after the uplink opened, limit %0d",
                 $time, test_name, slice_header[31:26], link_edge - deadline_from[d],
                 deadline_to[d] - deadline_from[d]);
      end
    end
  endtask

  // Final checks and summary
  task automatic finish_run();
    longint counted;
    counted = epoch_sent + epoch_throttled + epoch_dropped;
    if (in_slice)
      fail("uplink_format", $sformatf("slice %0d unfinished at the end", slice_header[31:26]));
    if (exp_pointer < epoch_end)
      fail("slice_order", $sformatf("%0d model slices never sent", epoch_end - exp_pointer));
    // Saturated counts are lower bounds, so only a shortfall may remain
    if ((counted < epoch_mandatory && epoch_saturated == 0) || counted > epoch_mandatory + epoch_optional)
      fail("conservation", $sformatf("offered %0d (+%0d optional), sent %0d + throttled %0d + dropped %0d = %0d, %0d saturated counts",
                                     epoch_mandatory, epoch_optional, epoch_sent, epoch_throttled,
                                     epoch_dropped, counted, epoch_saturated));
    else if (epoch_saturated > 0)
      $display("bench: conservation: offered %0d (+%0d optional) >= sent %0d + throttled %0d + dropped %0d, %0d counts saturated",
               epoch_mandatory, epoch_optional, epoch_sent, epoch_throttled, epoch_dropped,
               epoch_saturated);
    else
      $display("bench: conservation: offered %0d (+%0d optional) = sent %0d + throttled %0d + dropped %0d",
               epoch_mandatory, epoch_optional, epoch_sent, epoch_throttled, epoch_dropped);
    if (close_cycle.size() > 0) begin
      if (gap_checks == 0)
        fail("uplink_idle", "no cycle judged for idle words");
      $display("bench: %0d core cycles judged for idle words, marker %0d core cycles or more after a close",
               gap_checks, CLOSE_TO_MARKER);
      if (latency_count > 0) begin
        $display("bench: close to marker after an idle cycle: %0d to %0d core cycles over %0d slices; behind other words, at most %0d",
                 latency_min, latency_max, latency_count, queued_latency_max);
        $display("FIGURE close_to_marker_cycles %0d", latency_max);
      end
    end
    if (traffic_edges > 0) begin
      $display("FIGURE traffic_from_ns %0.1f", traffic_from_ns);
      $display("FIGURE traffic_to_ns %0.1f", traffic_to_ns);
      $display("FIGURE offered_hits_per_cycle %0.4f", real'(traffic_hits) / real'(3 * traffic_edges));
      $display("FIGURE lost_hits %0d", offered_mandatory - total_sent);
      if (offered_mandatory != total_sent)
        fail("lost_hits", $sformatf("%0d hits lost", offered_mandatory - total_sent));
    end
    $display("SUMMARY test=%s edges=%0d words=%0d slices_exact=%0d slices_under_load=%0d slices_after=%0d slices_partial=%0d largest_slice=%0d saturated=%0d full_checks=%0d offered=%0d optional=%0d ignored=%0d sent=%0d throttled=%0d dropped=%0d mask_checks=%0d hold_checks=%0d idle_checks=%0d deadline_checks=%0d gap_checks=%0d errors=%0d",
             test_name, edge_count, words_taken, slices_exact, slices_loose, slices_extra,
             slices_partial, largest_slice, saturated_counts, full_checks, offered_mandatory, offered_optional, offered_ignored,
             total_sent, total_throttled, total_dropped, mask_checks, hold_checks, idle_checks,
             deadline_checks, gap_checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  // The design's assertions describe it once a reset has taken effect. Its
  // reset synchronizers have no asynchronous clear, so from an arbitrary
  // power-up state the internal resets assert two clock edges after the
  // ports, and the first cycles run on whatever the flip-flops hold. Both
  // reset ports are low from time 0 (the core's for six link edges, the
  // link's for two); assertions start at the fourth link edge, once both
  // domains have been cleared.
  initial begin
    $assertoff;
    repeat (4)
      @(posedge clk_link);
    $asserton;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("bench: test %s", test_name);
    load_files();
    for (int e = 0; e < edge_count; e++) begin
      if (e > 0)
        @(posedge clk_link);
      #1;
      apply_record(e);
    end
    @(posedge clk_link);
    #1;
    hit_valid = '0;
    cfg_valid = 1'b0;
    stimulus_done = 1'b1;
    $display("[%0t ps] %s: stimulus done, waiting for %0d model slices", $time, test_name,
             epoch_end - exp_pointer);

    // Wait for the model's last slice, then a little longer for stray words
    for (int cycle = 0; cycle < DRAIN_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (exp_pointer >= epoch_end && !in_slice)
        break;
    end
    repeat (48)
      @(posedge clk_core);
    finish_run();
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog", "simulation time limit reached");
    finish_run();
  end

endmodule
