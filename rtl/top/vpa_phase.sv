// ============================================================================
// vpa_phase.sv  Control clock phase marker in the core domain
// ============================================================================

module vpa_phase (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_clk,
  input  logic ctl_rst_n,
  output logic ctl_phase
);

  logic ctl_toggle;
  logic toggle_copy;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_toggle <= 1'b0;
    end else begin
      ctl_toggle <= !ctl_toggle;
    end
  end

  // The copy lags the toggle by one clk cycle, so the two differ only in the
  // clk cycle that starts on a ctl_clk edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_copy <= 1'b0;
    end else begin
      toggle_copy <= ctl_toggle;
    end
  end

  assign ctl_phase = ctl_toggle ^ toggle_copy;

endmodule
