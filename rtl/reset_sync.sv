// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  // Assert and release on the clock so every clear in the domain is timed
  always_ff @(posedge clk) begin
    stage_first <= rst_in_n;
    stage_second <= stage_first;
  end

  // Bypass in test mode so shifted data never reaches a reset network
  assign rst_out_n = test_mode ? rst_in_n : stage_second;

endmodule
