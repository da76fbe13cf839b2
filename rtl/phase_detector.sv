// Link phase detector

module phase_detector (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic link_toggle,
  input  logic link_reset_n,
  output logic strobe,
  output logic link_active
);

  logic toggle_sample;
  logic toggle_previous;
  logic sample_valid;
  logic previous_valid;

  // Sample the link toggle and the link reset state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      toggle_sample <= 1'b0;
      toggle_previous <= 1'b0;
      sample_valid <= 1'b0;
      previous_valid <= 1'b0;
      link_active <= 1'b0;
    end else begin
      toggle_sample <= link_toggle;
      toggle_previous <= toggle_sample;
      sample_valid <= 1'b1;
      previous_valid <= sample_valid;
      link_active <= link_reset_n;
    end
  end

  // Mark the second core cycle after a link edge
  // The comparison waits until both samples were taken out of reset, so the
  // cleared sample never fakes an edge in the first cycle after a core reset.
  assign strobe = previous_valid & (toggle_sample ^ toggle_previous);

endmodule
