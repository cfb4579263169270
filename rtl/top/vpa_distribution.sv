// ============================================================================
// vpa_distribution.sv  Micro-op and line-store write registers to tiles
// ============================================================================

module vpa_distribution (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sequencer
  input  logic        issue_valid,
  input  logic [63:0] issue_data,
  input  logic        issue_load,
  input  logic [2:0]  issue_address,
  input  logic [7:0]  issue_select,

  // Broadcast register, towards the write lanes
  output logic [7:0]  broadcast_port_taken,

  // Write lanes
  input  logic [7:0]  lane_pending [2],
  input  logic [72:0] lane_word [2],

  // Tiles
  output logic [7:0]  uop_valid,
  output logic [63:0] uop_data [8],
  output logic [7:0]  uop_load,
  output logic [2:0]  uop_addr [8],
  output logic [7:0]  uop_sel,
  output logic [7:0]  lsw_valid,
  output logic [7:0]  lsw_addr [8],
  output logic [63:0] lsw_data [8],
  output logic [7:0]  lsw_last,
  input  logic [7:0]  lsw_ready,
  input  logic [7:0]  sts_busy,
  output logic [7:0]  tile_rst_n
);

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  // The micro-op is registered once beside the sequencer, so that the wire
  // across the array starts at a flop and the tile registers' gates open
  // from a register. The write lanes pick their free slots from this stage.
  logic        broadcast_clk;
  logic        broadcast_valid;
  logic [7:0]  broadcast_select;
  logic [63:0] broadcast_data;
  logic        broadcast_load;
  logic [2:0]  broadcast_address;
  logic        issue_port_used;

  // An EXEC without lsw_slot takes the line-store port of every selected
  // tile. It is decoded here, before the register, and kept per tile, so
  // that the lanes' slot choice and each fence's lsw_valid start from a flop
  // of their own tile.
  assign issue_port_used = issue_valid & !issue_load & (issue_data[63:60] == 4'h1) & !issue_data[16];

  // Broadcast register's copy of the core reset
  logic broadcast_reset_n;

  (* keep *) always_ff @(posedge clk) begin
    broadcast_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!broadcast_reset_n) begin
      broadcast_valid      <= 1'b0;
      broadcast_select     <= '0;
      broadcast_port_taken <= '0;
    end else begin
      broadcast_valid      <= issue_valid;
      broadcast_select     <= issue_select;
      broadcast_port_taken <= {8{issue_port_used}} & issue_select;
    end
  end

  vpa_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (issue_valid | !broadcast_reset_n),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (!broadcast_reset_n) begin
      broadcast_data    <= '0;
      broadcast_load    <= 1'b0;
      broadcast_address <= '0;
    end else begin
      broadcast_data    <= issue_data;
      broadcast_load    <= issue_load;
      broadcast_address <= issue_address;
    end
  end

  // ==========================================================================
  // Fence resets
  // ==========================================================================

  // The core reset reaches each fence through a copy for its row, in the
  // column, and then the fence's own copy, so that no reset hop carries the
  // column's reset tree as well as a crossing. The fences leave reset two
  // cycles after the column and the tiles three. Synthesis would merge the
  // equal flops, so each is kept.
  logic [1:0] row_reset_n;

  for (genvar row = 0; row < 2; row++) begin : g_row_reset
    logic reset_n;

    (* keep *) always_ff @(posedge clk) begin
      reset_n <= rst_n;
    end

    assign row_reset_n[row] = reset_n;
  end

  // ==========================================================================
  // Tile registers
  // ==========================================================================

  // One micro-op register beside each tile, so that the broadcast crosses
  // the array once, between the broadcast register and these registers, and
  // every tile sees the same depth.
  for (genvar tile = 0; tile < 8; tile++) begin : g_uop
    logic        reset_n;
    logic        uop_clk;
    logic        valid;
    logic        select;
    logic [63:0] data;
    logic        load;
    logic [2:0]  address;

    // Fence reset, which also resets the tile
    (* keep *) always_ff @(posedge clk) begin
      reset_n <= row_reset_n[tile / 4];
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid  <= 1'b0;
        select <= 1'b0;
      end else begin
        valid  <= broadcast_valid;
        select <= broadcast_select[tile];
      end
    end

    // Micro-op fields change only with a valid micro-op
    (* keep *) vpa_clock_gate u_uop_gate (
      .clk       (clk),
      .enable    (broadcast_valid | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (uop_clk)
    );

    (* keep *) always_ff @(posedge uop_clk) begin
      if (!reset_n) begin
        data    <= '0;
        load    <= 1'b0;
        address <= '0;
      end else begin
        data    <= broadcast_data;
        load    <= broadcast_load;
        address <= broadcast_address;
      end
    end

    assign tile_rst_n[tile] = reset_n;
    assign uop_valid[tile]  = valid;
    assign uop_sel[tile]    = select;
    assign uop_data[tile]   = data;
    assign uop_load[tile]   = load;
    assign uop_addr[tile]   = address;
  end

  // Each tile takes its word from the lane that serves its strip. A lane
  // keeps its staged word's tile one-hot in lane_pending, and a tile's
  // strips all have one parity, so at most one lane holds a word for it.
  // The word fields load whenever a lane holds one, sent or not.
  //
  // lsw_valid repeats the lane's slot choice for this tile alone. The
  // fence keeps its own copies of the tile's sts_busy and lsw_ready, taken
  // at the tile's pins on the same edges as the column's blocked flag, so
  // only registered per-tile flags cross the die on the way to lsw_valid.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic        pending;
    logic        busy;
    logic        ready;
    logic        write_clk;
    logic        last;
    logic [7:0]  address;
    logic [63:0] data;

    assign pending = lane_pending[0][tile] | lane_pending[1][tile];

    always_ff @(posedge clk) begin
      if (!tile_rst_n[tile]) begin
        busy  <= 1'b0;
        ready <= 1'b0;
      end else begin
        busy  <= sts_busy[tile];
        ready <= lsw_ready[tile];
      end
    end

    always_ff @(posedge clk) begin
      if (!tile_rst_n[tile]) begin
        lsw_valid[tile] <= 1'b0;
      end else begin
        lsw_valid[tile] <= pending & !broadcast_port_taken[tile] & !(busy & !ready);
      end
    end

    vpa_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (pending | !tile_rst_n[tile]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!tile_rst_n[tile]) begin
        last    <= 1'b0;
        address <= '0;
        data    <= '0;
      end else if (lane_pending[0][tile]) begin
        last    <= lane_word[0][72];
        address <= lane_word[0][71:64];
        data    <= lane_word[0][63:0];
      end else begin
        last    <= lane_word[1][72];
        address <= lane_word[1][71:64];
        data    <= lane_word[1][63:0];
      end
    end

    assign lsw_last[tile] = last;
    assign lsw_addr[tile] = address;
    assign lsw_data[tile] = data;
  end

endmodule
