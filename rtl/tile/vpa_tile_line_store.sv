// ============================================================================
// vpa_tile_line_store.sv  Line-store SRAM, write FIFO and pack destinations
// ============================================================================

module vpa_tile_line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lsw_valid,
  input  logic [7:0]  lsw_addr,
  input  logic [63:0] lsw_data,
  input  logic        lsw_last,
  output logic        lsw_ready,

  input  logic [63:0] s1_uop,
  input  logic [21:0] s1_slot,
  input  logic        exec_issue,
  input  logic        state_write,
  input  logic        s1_exec,
  input  logic        s1_state,
  input  logic [12:0] next_access,
  input  logic        next_load,

  input  logic [1:0]  pack_shift,
  input  logic [1:0]  pack_four_bit,
  input  logic [1:0][7:0] pack_element,

  output logic        land_valid,
  output logic [2:0]  land_lane,
  output logic [63:0] read_data,
  output logic        through_valid,
  output logic [2:0]  through_lane,
  output logic [63:0] through_data,
  output logic        sts_row_done
);

  logic [1:0]  ls_op;
  logic        port_read;
  logic        port_write;
  logic        port_used;
  logic [7:0]  pe_address;
  logic        fifo_not_empty;
  logic [7:0]  fifo_address;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        drain;
  logic [1:0][63:0] pack_word;
  logic [63:0] write_word;

  // ls_op 2 stores pack word 1 and ls_op 3 pack word 0
  assign ls_op      = s1_slot[1:0];
  assign port_read  = exec_issue & (ls_op == 2'd1);
  assign port_write = exec_issue & ls_op[1];
  assign port_used  = port_read | port_write;
  assign drain      = fifo_not_empty & !port_used;
  assign write_word = ls_op[0] ? pack_word[0] : pack_word[1];

  // A pack word write also lands in its lane at the end of this cycle
  assign through_valid = port_write & !(&s1_slot[4:3]);
  assign through_lane  = s1_slot[4:2];
  assign through_data  = write_word;

  // ---------------------------------------------------------------------------
  // Tile input register for line-store writes
  // ---------------------------------------------------------------------------

  logic        write_valid;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_last;

  // The register has no clock gate, because lsw_valid arrives late from
  // the pin and must not reach a gate's enable. The fields load on every
  // edge and are read only with write_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      write_last    <= 1'b0;
    end else begin
      write_valid   <= lsw_valid;
      write_address <= lsw_addr;
      write_data    <= lsw_data;
      write_last    <= lsw_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Address generators
  // ---------------------------------------------------------------------------

  vpa_tile_address u_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .s1_uop      (s1_uop),
    .exec_issue  (exec_issue),
    .state_write (state_write),
    .s1_exec     (s1_exec),
    .s1_state    (s1_state),
    .next_access (next_access),
    .next_load   (next_load),
    .address     (pe_address)
  );

  // ---------------------------------------------------------------------------
  // Write FIFO
  // ---------------------------------------------------------------------------

  vpa_tile_write_fifo u_write_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (write_valid),
    .push_address (write_address),
    .push_data    (write_data),
    .push_last    (write_last),
    .pop          (drain),
    .not_empty    (fifo_not_empty),
    .head_address (fifo_address),
    .head_data    (fifo_data),
    .head_last    (fifo_last),
    .ready        (lsw_ready)
  );

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------

  vpa_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (port_used | drain),
    .write      (port_write | drain),
    .address    (port_used ? pe_address : fifo_address),
    .write_data (port_used ? write_word : fifo_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid   <= 1'b0;
      land_lane    <= '0;
      sts_row_done <= 1'b0;
    end else begin
      land_valid   <= port_read;
      land_lane    <= s1_slot[4:2];
      sts_row_done <= drain & fifo_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Pack destinations
  // ---------------------------------------------------------------------------

  // Writing the window register clears both element counters
  logic pack_clear;

  assign pack_clear = state_write & (s1_uop[51:48] == 4'd6);

  for (genvar p = 0; p < 2; p++) begin : g_pack
    vpa_tile_pack u_pack (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (pack_clear),
      .shift    (pack_shift[p]),
      .four_bit (pack_four_bit[p]),
      .element  (pack_element[p]),
      .word     (pack_word[p])
    );
  end

endmodule
