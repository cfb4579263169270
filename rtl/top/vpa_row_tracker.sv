// ============================================================================
// vpa_row_tracker.sv  Rows written into every fed tile
// ============================================================================

module vpa_row_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        restart,
  input  logic [12:0] restart_rows,
  input  logic [7:0]  fed_tiles,
  input  logic [7:0]  row_done,
  output logic [12:0] rows_written
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [13:0] tile_rows [8];
  logic [12:0] tile_count [8];
  logic [12:0] level_one [4];
  logic [12:0] level_two [2];
  logic [12:0] pair_lower [2];

  function automatic logic [12:0] lower(input logic [12:0] left, input logic [12:0] right);
    lower = (left < right) ? left : right;
  endfunction

  // A tuser beat starts the count of its frame. The rows of the frame
  // before it are taken off each count, also where their sts_row_done
  // pulses are still on the way, so a count may run below zero for a while.
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      for (int tile = 0; tile < 8; tile++) begin
        tile_rows[tile] <= '0;
      end
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        tile_rows[tile] <= tile_rows[tile] + 14'(row_done[tile])
                           - (restart ? {1'b0, restart_rows} : 14'd0);
      end
    end
  end

  // Tiles that are not fed count as full, and a count below zero as none
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_count[tile] = !fed_tiles[tile] ? '1 : (tile_rows[tile][13] ? '0 : tile_rows[tile][12:0]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      level_one[pair] = lower(tile_count[2*pair], tile_count[2*pair + 1]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      level_two[pair] = lower(level_one[2*pair], level_one[2*pair + 1]);
    end
  end

  // The minimum takes two cycles. A late count only delays a waiting EXEC.
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      pair_lower[0] <= '0;
      pair_lower[1] <= '0;
      rows_written  <= '0;
    end else begin
      pair_lower[0] <= level_two[0];
      pair_lower[1] <= level_two[1];
      rows_written  <= lower(pair_lower[0], pair_lower[1]);
    end
  end

endmodule
