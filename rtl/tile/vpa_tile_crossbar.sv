// ============================================================================
// vpa_tile_crossbar.sv  Operand crossbar for seven operands
// ============================================================================

module vpa_tile_crossbar (
  input  logic [15:0][31:0]     registers,
  input  logic [71:0]           window_a,
  input  logic [71:0]           window_b,
  input  logic [15:0]           immediate,
  input  logic [6:0]            one_lane,
  input  logic [1:0][31:0]      link_head,
  input  logic [3:0][31:0]      packed_operands,
  input  logic [6:0][41:0]      lines,
  output logic [6:0][31:0]      operands
);

  // Codes 42 to 63 select zero and need no line. The lines arrive one-hot
  // by code from a register.
  localparam int SOURCES  = 42;
  localparam int CODE_IMM = 34;

  logic [SOURCES-1:0][31:0] sources;

  // ----------------------------------------------------------------------------
  // Source table by operand code
  // ----------------------------------------------------------------------------

  // The immediate enters zero-extended. Operands taken in one 32-bit lane
  // add its sign after the selection.
  for (genvar code = 0; code < SOURCES; code++) begin : g_source
    if (code < 16) begin : g_register
      assign sources[code] = registers[code];
    end else if (code < 25) begin : g_window_a
      assign sources[code] = {24'h000000, window_a[8*(code-16) +: 8]};
    end else if (code < 34) begin : g_window_b
      assign sources[code] = {24'h000000, window_b[8*(code-25) +: 8]};
    end else if (code == CODE_IMM) begin : g_immediate
      assign sources[code] = {16'h0000, immediate};
    end else if (code == 35) begin : g_link_0
      assign sources[code] = link_head[0];
    end else if (code < 40) begin : g_pack
      assign sources[code] = packed_operands[code-36];
    end else if (code == 41) begin : g_link_1
      assign sources[code] = link_head[1];
    end else begin : g_zero
      assign sources[code] = 32'h00000000;
    end
  end

  // ----------------------------------------------------------------------------
  // AND-OR selection
  // ----------------------------------------------------------------------------

  logic [6:0][31:0] selected;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      selected[k] = '0;
      for (int code = 0; code < SOURCES; code++) begin
        selected[k] = selected[k] | ({32{lines[k][code]}} & sources[code]);
      end
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_sign
    assign operands[k] = selected[k] | {{16{lines[k][CODE_IMM] & one_lane[k] & immediate[15]}}, 16'h0000};
  end

endmodule
