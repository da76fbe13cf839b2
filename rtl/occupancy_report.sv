// Occupancy report

module occupancy_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] fill_count,
  input  logic [2:0]   recent_count,
  input  logic [3:0]   spill_count,
  input  logic [31:0]  group_count,
  output logic [127:0] fill_region,
  output logic [2:0]   fill_recent,
  output logic [3:0]   fill_spill,
  output logic [31:0]  group_hit
);

  // Register the report every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_region <= '0;
      fill_recent <= '0;
      fill_spill <= '0;
      group_hit <= '0;
    end else begin
      fill_region <= fill_count;
      fill_recent <= recent_count;
      fill_spill <= spill_count;
      group_hit <= group_count;
    end
  end

  // Check the throttle loop share of this stage
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || ((fill_region == $past(fill_count)) && (fill_recent == $past(recent_count))));

endmodule
