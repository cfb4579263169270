// ============================================================================
// vpa_tile_regfile.sv  Sixteen 32-bit registers, two write ports
// ============================================================================

module vpa_tile_regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              set_write,
  input  logic [3:0]        set_index,
  input  logic [31:0]       set_data,
  input  logic [15:0]       writeback_hot,
  input  logic [31:0]       writeback_data,
  output logic [15:0][31:0] registers
);

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        set_hit;
    logic        writeback_hit;
    logic        entry_enable;
    logic        entry_clk;
    logic [31:0] entry_q;

    assign set_hit       = set_write && (set_index == 4'(i));
    assign writeback_hit = writeback_hot[i];
    assign entry_enable  = set_hit || writeback_hit || !rst_n;

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // A write-back and a SETR to one entry in the same cycle keep the write-back
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (writeback_hit) begin
        entry_q <= writeback_data;
      end else begin
        entry_q <= set_data;
      end
    end

    assign registers[i] = entry_q;
  end

endmodule
