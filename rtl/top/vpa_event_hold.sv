// ============================================================================
// vpa_event_hold.sv  Two-cycle stretch of core events
// ============================================================================

module vpa_event_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] event_in,
  output logic [WIDTH-1:0] event_out
);

  logic [WIDTH-1:0] event_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_delayed <= '0;
      event_out     <= '0;
    end else begin
      event_delayed <= event_in;
      event_out     <= event_in | event_delayed;
    end
  end

endmodule
