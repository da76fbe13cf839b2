// Link input register

module link_input (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  output logic [31:0] data,
  output logic        valid
);

  // Sample the link
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      data <= '0;
      valid <= 1'b0;
    end else begin
      data <= hit_data;
      valid <= hit_valid;
    end
  end

endmodule
