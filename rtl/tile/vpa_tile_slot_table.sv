// ============================================================================
// vpa_tile_slot_table.sv  Line-store and enable slot tables
// ============================================================================

module vpa_tile_slot_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_write,
  input  logic [5:0]        cfg_index,
  input  logic [31:0]       cfg_data,
  output logic [15:0][21:0] line_entries,
  output logic [15:0][6:0]  enable_entries
);

  // ----------------------------------------------------------------------------
  // Line-store entries (indices 44 to 59)
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < 16; k++) begin : g_line
    logic        entry_clk;
    logic [21:0] value;

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    ((cfg_write && (cfg_index == 6'(44 + k))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_data[21:0];
      end
    end

    assign line_entries[k] = value;
  end

  // ----------------------------------------------------------------------------
  // Enable entries (indices 60 to 63, four a word)
  // ----------------------------------------------------------------------------

  for (genvar w = 0; w < 4; w++) begin : g_enable
    logic            word_clk;
    logic [3:0][6:0] value;

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    ((cfg_write && (cfg_index == 6'(60 + w))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          value[b] <= cfg_data[8*b +: 7];
        end
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign enable_entries[4*w + b] = value[b];
    end
  end

endmodule
