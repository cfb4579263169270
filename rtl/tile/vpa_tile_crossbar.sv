// ============================================================================
// vpa_tile_crossbar.sv  Operand crossbar for seven operands
// ============================================================================

module vpa_tile_crossbar (
  input  logic [15:0][31:0]     registers,
  input  logic [71:0]           window_a,
  input  logic [71:0]           window_b,
  input  logic [15:0]           immediate,
  input  logic [1:0]            lane_mode,
  input  logic [31:0]           link_head,
  input  logic [3:0][31:0]      packed_operands,
  input  logic [1:0]            context_index,
  input  logic [3:0][6:0][5:0]  context_select,
  output logic [6:0][31:0]      operands
);

  // Codes 40 to 63 select zero and need no line
  localparam int SOURCES = 40;

  logic                           multi_lane;
  logic [31:0]                    immediate_operand;
  logic [SOURCES-1:0][31:0]       sources;
  logic [3:0]                     context_hot;
  logic [3:0][6:0][SOURCES-1:0]   context_lines;
  logic [6:0][SOURCES-1:0]        lines;

  // In two- and four-lane modes the immediate stays in the low 16 bits
  assign multi_lane        = (lane_mode == 2'd1) || (lane_mode == 2'd2);
  assign immediate_operand = {{16{immediate[15] && !multi_lane}}, immediate};

  // ----------------------------------------------------------------------------
  // Source table by operand code
  // ----------------------------------------------------------------------------

  for (genvar code = 0; code < SOURCES; code++) begin : g_source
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
    end else begin : g_pack
      assign sources[code] = packed_operands[code-36];
    end
  end

  // ----------------------------------------------------------------------------
  // Select lines
  // ----------------------------------------------------------------------------

  // Every context's selects are decoded from its stored words, so that the
  // context index in S1 drives only a 4:1 choice of ready select lines
  for (genvar c = 0; c < 4; c++) begin : g_context
    for (genvar k = 0; k < 7; k++) begin : g_operand
      for (genvar code = 0; code < SOURCES; code++) begin : g_code
        assign context_lines[c][k][code] = (context_select[c][k] == 6'(code));
      end
    end
  end

  assign context_hot = 4'b0001 << context_index;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      lines[k] = '0;
      for (int c = 0; c < 4; c++) begin
        lines[k] = lines[k] | ({SOURCES{context_hot[c]}} & context_lines[c][k]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // AND-OR selection
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      operands[k] = '0;
      for (int code = 0; code < SOURCES; code++) begin
        operands[k] = operands[k] | ({32{lines[k][code]}} & sources[code]);
      end
    end
  end

endmodule
