// ============================================================================
// vpa_tile_pack.sv  Pack destination with its assembly and word registers
// ============================================================================

module vpa_tile_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        shift,
  input  logic        four_bit,
  input  logic [7:0]  element,
  output logic [63:0] word
);

  logic [63:0] assembly;
  logic [63:0] assembly_next;
  logic [3:0]  nibbles;
  logic [4:0]  nibbles_next;
  logic        complete;
  logic        assembly_clk;
  logic        word_clk;

  // The counter counts nibbles, so a word completes at 16 of them whatever
  // mix of element sizes filled it
  assign nibbles_next  = {1'b0, nibbles} + (four_bit ? 5'd1 : 5'd2);
  assign complete      = shift & nibbles_next[4];
  assign assembly_next = four_bit ? {element[3:0], assembly[63:4]} : {element, assembly[63:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nibbles <= '0;
    end else if (clear) begin
      nibbles <= '0;
    end else if (shift) begin
      nibbles <= nibbles_next[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Assembly and pack word registers
  // ---------------------------------------------------------------------------

  // Neither register has a reset, like the SRAM words they fill
  vpa_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= assembly_next;
  end

  vpa_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= assembly_next;
  end

endmodule
