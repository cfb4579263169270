// ============================================================================
// vpa_tile_loop_buffer.sv  Eight-entry micro-op loop buffer
// ============================================================================

module vpa_tile_loop_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [2:0]       write_index,
  input  logic [63:0]      write_data,
  input  logic [2:0]       read_index,
  output logic [63:0]      read_data,
  output logic [63:0]      first_data,
  output logic [7:0][20:0] access_fields
);

  logic [7:0][63:0] entries;
  logic [7:0]       loaded;
  logic [63:0]      entry_read;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [63:0] value;

    assign entry_write = write & (write_index == i);

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[i]       = value;
    assign access_fields[i] = value[56:36];
  end

  // ---------------------------------------------------------------------------
  // Loaded flags
  // ---------------------------------------------------------------------------

  // The entries have no reset. An entry not loaded since reset reads as a
  // NOP, so its contents never reach the decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (write) begin
      loaded[write_index] <= 1'b1;
    end
  end

  assign entry_read       = entries[read_index];
  assign read_data[63:60] = loaded[read_index] ? entry_read[63:60] : 4'h0;
  assign read_data[59:0]  = entry_read[59:0];

  // Entry 0 for the fetch that starts a loop
  assign first_data[63:60] = loaded[0] ? entries[0][63:60] : 4'h0;
  assign first_data[59:0]  = entries[0][59:0];

endmodule
