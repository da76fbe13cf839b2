// Link phase tracker

module link_phase (
  input  logic       clk_core,
  input  logic       clk_link,
  input  logic       rst_core_n,
  input  logic       rst_link_n,
  output logic [1:0] phase,
  output logic       link_reset_active
);

  logic link_toggle;
  logic toggle_sample;
  logic toggle_previous;

  // Toggle once per link cycle
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      link_toggle <= 1'b0;
    end else begin
      link_toggle <= ~link_toggle;
    end
  end

  // Sample the toggle in the core domain
  always_ff @(posedge clk_core) begin
    toggle_sample <= link_toggle;
    toggle_previous <= toggle_sample;
  end

  // Count core cycles within the crossing
  // Phase p is held in the core cycle that starts p core edges after a link edge.
  // A seen toggle realigns the count even in reset, so the phase is known when the
  // core domain is released.
  always_ff @(posedge clk_core) begin
    if (toggle_sample != toggle_previous) begin
      phase <= 2'd2;
    end else if (!rst_core_n) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Carry the link reset into the core domain
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_reset_active <= 1'b1;
    end else begin
      link_reset_active <= ~rst_link_n;
    end
  end

endmodule
