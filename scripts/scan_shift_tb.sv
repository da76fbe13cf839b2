// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MAX_LENGTH = 500;
  localparam int PATTERN = 96;
  localparam int CYCLES = MAX_LENGTH + PATTERN;

  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Shift mode with both resets held high
`ifdef TOP_LEVEL
  toa_top dut (
    .clk_core   (1'b0),
    .clk_link   (1'b0),
    .clk_scan   (clk_scan),
    .rst_core_n (1'b1),
    .rst_link_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top's clock muxes put clk_scan on both partition clock pins
  toa_partition dut (
    .clk_core   (clk_scan),
    .clk_link   (clk_scan),
    .rst_core_n (1'b1),
    .rst_link_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #20 clk_scan = ~clk_scan;

  // Fill the pattern
  // Every chain starts with 0011 so each stage, the synchronizers' included,
  // holds a zero and a one; the rest is pseudo-random and differs by chain.
  initial begin
    int seed;
    seed = 7;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle)
          0, 1: sent[cycle][chain] = 1'b0;
          2, 3: sent[cycle][chain] = 1'b1;
          default: sent[cycle][chain] = $random(seed);
        endcase
      end
    end
  end

  // Shift: drive on the falling edge, sample before the rising edge
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
      if (cycle % 100 == 0) begin
        $display("scan_shift_tb: shift cycle %0d of %0d", cycle, CYCLES);
      end
    end
    @(negedge clk_scan);
    report();
    $finish;
  end

  // Report each chain's length and whether the pattern came out intact
  // The flops and scan_in start unknown, so the output stays X for exactly
  // the chain's length before the first pattern bit appears.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      length = 0;
      while (length < CYCLES && seen[length][chain] === 1'bx) begin
        length++;
      end
      errors = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length][chain]) begin
          errors++;
        end
      end
      if (length >= CYCLES) begin
        $display("chain %0d length none errors %0d", chain, CYCLES);
      end else begin
        $display("chain %0d length %0d errors %0d bits %0d", chain, length, errors, CYCLES - length);
      end
    end
  endtask

endmodule
