// ============================================================================
// vpa_tile_window.sv  Six window lanes, window register and taps
// ============================================================================

module vpa_tile_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  advance_a,
  input  logic [1:0]  advance_b,
  input  logic        go,
  input  logic        land_valid,
  input  logic [2:0]  land_lane,
  input  logic [63:0] land_data,
  input  logic        through_valid,
  input  logic [2:0]  through_lane,
  input  logic [63:0] through_data,
  input  logic        s1_state,
  input  logic        state_write,
  input  logic [3:0]  state_index,
  input  logic [5:0]  state_data,
  input  logic [3:0]  next_win_pos,
  input  logic        next_load,
  output logic [5:0]  window_mode,
  output logic [71:0] window_a,
  output logic [71:0] window_b
);

  logic [5:0][23:0] taps_next;
  logic [5:0]       mode_ahead;

  // ---------------------------------------------------------------------------
  // Window register (tile state register 6)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_mode <= '0;
    end else if (state_write & (state_index == 4'd6)) begin
      window_mode <= state_data;
    end
  end

  // The taps formed in the cycle of the SETR belong to the next micro-op, so
  // they already take the new element size
  assign mode_ahead = (s1_state & (state_index == 4'd6)) ? state_data : window_mode;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic         four_bit;
    logic [1:0]   lane_advance;
    logic         lane_land;
    logic         lane_through;
    logic [63:0]  lane_prev;
    logic [63:0]  lane_cur;
    logic [127:0] pixels;

    assign lane_advance = (lane < 3) ? advance_a : advance_b;
    assign lane_land    = land_valid & (land_lane == 3'(lane));
    assign lane_through = through_valid & (through_lane == 3'(lane));

    vpa_tile_window_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .advance      (lane_advance),
      .go           (go),
      .land         (lane_land),
      .land_data    (land_data),
      .through      (lane_through),
      .through_data (through_data),
      .prev_next    (lane_prev),
      .cur_next     (lane_cur)
    );

    assign pixels   = {lane_cur, lane_prev};
    assign four_bit = (lane < 3) ? mode_ahead[0] : mode_ahead[4];

    for (genvar column = 0; column < 3; column++) begin : g_tap
      logic [7:0] byte_tap;
      logic [3:0] nibble_tap;

      assign byte_tap   = pixels[8*(32'(next_win_pos[2:0]) + column) +: 8];
      assign nibble_tap = pixels[4*(32'(next_win_pos) + column) +: 4];

      assign taps_next[lane][8*column +: 8] = four_bit ? {4'h0, nibble_tap} : byte_tap;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------

  // Taps are formed from the lanes' next state and the next S1 micro-op's
  // position, so that the PE sees them straight from flops. They load only
  // with S1. A waiting micro-op changes no lane, so its taps hold. The load
  // comes late from the wait in S1 and reaches one clock gate rather than
  // the enable of every tap flop.
  logic taps_clk;

  vpa_clock_gate u_taps_gate (
    .clk       (clk),
    .enable    (next_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (!rst_n) begin
      window_a <= '0;
      window_b <= '0;
    end else begin
      window_a <= {taps_next[2], taps_next[1], taps_next[0]};
      window_b <= {taps_next[5], taps_next[4], taps_next[3]};
    end
  end

endmodule
