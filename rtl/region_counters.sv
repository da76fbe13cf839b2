// Saturating counters per region

module region_counters #(
  parameter int PORTS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [PORTS-1:0]   increment,
  input  logic [4*PORTS-1:0] increment_region,
  input  logic [15:0]        clear,
  output logic [127:0]       count
);

  localparam int AMOUNT_WIDTH = $clog2(PORTS + 1);

  for (genvar r = 0; r < 16; r++) begin : g_region
    logic [AMOUNT_WIDTH-1:0] amount;
    logic [8:0]              sum;

    // Count the increments that hit this region
    always_comb begin
      amount = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (increment[p] && (increment_region[4*p +: 4] == 4'(r))) begin
          amount = amount + 1'b1;
        end
      end
    end

    assign sum = {1'b0, count[8*r +: 8]} + 9'(amount);

    // Add with saturation at 255
    always_ff @(posedge clk) begin
      if (!rst_n || clear[r]) begin
        count[8*r +: 8] <= '0;
      end else if (sum[8]) begin
        count[8*r +: 8] <= 8'hFF;
      end else begin
        count[8*r +: 8] <= sum[7:0];
      end
    end
  end

endmodule
