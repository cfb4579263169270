// ============================================================================
// vpa_tile_pack_operands.sv  Packed tap sums PK0 to PK3
// ============================================================================

module vpa_tile_pack_operands (
  input  logic [71:0]              window_a,
  input  logic [71:0]              window_b,
  input  logic [1:0]               context_index,
  input  logic [3:0][3:0][31:0]    pack_config,
  output logic [3:0][31:0]         packed_operands
);

  // Tap codes 0-8 window A, 9-17 window B, 18-31 zero
  localparam int TAPS = 18;

  logic [TAPS-1:0][7:0] taps;
  logic [3:0]           context_hot;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    if (k < 9) begin : g_a
      assign taps[k] = window_a[8*k +: 8];
    end else begin : g_b
      assign taps[k] = window_b[8*(k-9) +: 8];
    end
  end

  assign context_hot = 4'b0001 << context_index;

  // Tap selects are decoded per context ahead of the context choice, as in
  // the crossbar, so that the tap sums start as soon as the taps arrive
  for (genvar n = 0; n < 4; n++) begin : g_pack
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [3:0][TAPS-1:0] context_p_lines;
      logic [3:0][TAPS-1:0] context_q_lines;
      logic [TAPS-1:0]      p_lines;
      logic [TAPS-1:0]      q_lines;
      logic                 subtract;
      logic [15:0]          tap_p;
      logic [15:0]          tap_q;

      for (genvar c = 0; c < 4; c++) begin : g_context
        logic [15:0] field;

        assign field = pack_config[c][n][16*lane +: 16];

        for (genvar k = 0; k < TAPS; k++) begin : g_code
          assign context_p_lines[c][k] = (field[4:0] == 5'(k));
          assign context_q_lines[c][k] = (field[9:5] == 5'(k));
        end
      end

      always_comb begin
        p_lines  = '0;
        q_lines  = '0;
        subtract = 1'b0;
        for (int c = 0; c < 4; c++) begin
          p_lines  = p_lines | ({TAPS{context_hot[c]}} & context_p_lines[c]);
          q_lines  = q_lines | ({TAPS{context_hot[c]}} & context_q_lines[c]);
          subtract = subtract || (context_hot[c] && pack_config[c][n][16*lane+10]);
        end
      end

      always_comb begin
        tap_p = '0;
        tap_q = '0;
        for (int k = 0; k < TAPS; k++) begin
          tap_p = tap_p | {8'h00, {8{p_lines[k]}} & taps[k]};
          tap_q = tap_q | {8'h00, {8{q_lines[k]}} & taps[k]};
        end
      end

      assign packed_operands[n][16*lane +: 16] = subtract ? tap_p - tap_q : tap_p + tap_q;
    end
  end

endmodule
