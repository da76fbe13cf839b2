// Link phase toggle

module phase_toggle (
  input  logic clk_link,
  input  logic rst_link_n,
  output logic toggle
);

  // Flip on every link edge
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

endmodule
