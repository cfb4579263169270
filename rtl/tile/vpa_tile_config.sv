// ============================================================================
// vpa_tile_config.sv  Context configuration words
// ============================================================================

module vpa_tile_config (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_index,
  input  logic [31:0]           cfg_data,
  input  logic [1:0]            context_select,
  output logic [3:0][10:0][31:0] words,
  output logic [10:0][31:0]     context_words
);

  // ----------------------------------------------------------------------------
  // Word storage
  // ----------------------------------------------------------------------------

  // Context k holds configuration indices 11k to 11k + 10
  for (genvar c = 0; c < 4; c++) begin : g_context
    for (genvar w = 0; w < 11; w++) begin : g_word
      logic        word_enable;
      logic        word_clk;
      logic [31:0] word_q;

      // The gate is held open in reset so that the synchronous clear reaches the flops
      assign word_enable = (cfg_write && (cfg_index == 6'(11 * c + w))) || !rst_n;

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

      assign words[c][w] = word_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Context read
  // ----------------------------------------------------------------------------

  assign context_words = words[context_select];

endmodule
