// ============================================================================
// vpa_tile_pack_operands.sv  Packed tap sums PK0 to PK3
// ============================================================================

module vpa_tile_pack_operands (
  input  logic [71:0]      window_a,
  input  logic [71:0]      window_b,
  input  logic [3:0][31:0] pack_config,
  output logic [3:0][31:0] packed_operands
);

  // Tap codes 0-8 window A, 9-17 window B, 18-31 zero
  logic [31:0][7:0] taps;

  for (genvar k = 0; k < 32; k++) begin : g_tap
    if (k < 9) begin : g_a
      assign taps[k] = window_a[8*k +: 8];
    end else if (k < 18) begin : g_b
      assign taps[k] = window_b[8*(k-9) +: 8];
    end else begin : g_zero
      assign taps[k] = 8'h00;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_pack
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [15:0] field;
      logic [15:0] tap_p;
      logic [15:0] tap_q;

      assign field = pack_config[n][16*lane +: 16];
      assign tap_p = {8'h00, taps[field[4:0]]};
      assign tap_q = {8'h00, taps[field[9:5]]};
      assign packed_operands[n][16*lane +: 16] = field[10] ? tap_p - tap_q : tap_p + tap_q;
    end
  end

endmodule
