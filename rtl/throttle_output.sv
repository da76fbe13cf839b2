// Throttle mask output

module throttle_output (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         rst_core_n,
  input  logic [127:0] throttle_bits,
  output logic [127:0] throttle_mask
);

  // Sample the core-domain bits at each link edge, cleared while either domain resets
  always_ff @(posedge clk_link) begin
    if (!rst_link_n || !rst_core_n) begin
      throttle_mask <= '0;
    end else begin
      throttle_mask <= throttle_bits;
    end
  end

endmodule
