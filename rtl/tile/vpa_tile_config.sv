// ============================================================================
// vpa_tile_config.sv  Context configuration words
// ============================================================================

module vpa_tile_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_write,
  input  logic [4:0]        cfg_index,
  input  logic [31:0]       cfg_data,
  input  logic [1:0]        context_select,
  output logic [31:0][31:0] words,
  output logic [3:0][31:0]  context_words
);

  // ----------------------------------------------------------------------------
  // Word storage
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_q;

    // The gate is held open in reset so that the synchronous clear reaches the flops
    assign word_enable = (cfg_write && (cfg_index == 5'(i))) || !rst_n;

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= cfg_data;
      end
    end

    assign words[i] = word_q;
  end

  // ----------------------------------------------------------------------------
  // Context read
  // ----------------------------------------------------------------------------

  for (genvar w = 0; w < 4; w++) begin : g_context
    assign context_words[w] = words[{context_select, 3'(w)}];
  end

endmodule
