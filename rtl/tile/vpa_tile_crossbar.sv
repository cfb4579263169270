// ============================================================================
// vpa_tile_crossbar.sv  Operand crossbar for seven operands
// ============================================================================

module vpa_tile_crossbar (
  input  logic [15:0][31:0] registers,
  input  logic [71:0]       window_a,
  input  logic [71:0]       window_b,
  input  logic [15:0]       immediate,
  input  logic [1:0]        lane_mode,
  input  logic [31:0]       link_head,
  input  logic [3:0][31:0]  packed_operands,
  input  logic [6:0][5:0]   select,
  output logic [6:0][31:0]  operands
);

  logic        multi_lane;
  logic [31:0] immediate_operand;
  logic [63:0][31:0] sources;

  // In two- and four-lane modes the immediate stays in the low 16 bits
  assign multi_lane        = (lane_mode == 2'd1) || (lane_mode == 2'd2);
  assign immediate_operand = multi_lane ? {16'h0000, immediate} : {{16{immediate[15]}}, immediate};

  // ----------------------------------------------------------------------------
  // Source table by operand code
  // ----------------------------------------------------------------------------

  for (genvar code = 0; code < 64; code++) begin : g_source
    if (code < 16) begin : g_register
      assign sources[code] = registers[code];
    end else if (code < 25) begin : g_window_a
      assign sources[code] = {24'h000000, window_a[8*(code-16) +: 8]};
    end else if (code < 34) begin : g_window_b
      assign sources[code] = {24'h000000, window_b[8*(code-25) +: 8]};
    end else if (code == 34) begin : g_immediate
      assign sources[code] = immediate_operand;
    end else if (code == 35) begin : g_link
      assign sources[code] = link_head;
    end else if (code < 40) begin : g_pack
      assign sources[code] = packed_operands[code-36];
    end else begin : g_zero
      assign sources[code] = 32'h00000000;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_operand
    assign operands[k] = sources[select[k]];
  end

endmodule
