// ============================================================================
// vpa_tile_window.sv  Six window lanes and tap registers
// ============================================================================

module vpa_tile_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  advance,
  input  logic        go,
  input  logic        land_valid,
  input  logic [2:0]  land_lane,
  input  logic [63:0] land_data,
  input  logic [2:0]  next_win_off,
  input  logic        next_load,
  output logic [71:0] window_a,
  output logic [71:0] window_b
);

  logic [5:0][63:0]  prev_next;
  logic [5:0][63:0]  cur_next;
  logic [5:0][23:0]  taps_next;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic         land;
    logic [63:0]  lane_prev;
    logic [63:0]  lane_cur;
    logic [127:0] pixels;

    assign land = land_valid & (land_lane == lane);

    vpa_tile_window_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .advance   (advance),
      .go        (go),
      .land      (land),
      .land_data (land_data),
      .prev_next (lane_prev),
      .cur_next  (lane_cur)
    );

    assign prev_next[lane] = lane_prev;
    assign cur_next[lane]  = lane_cur;
    assign pixels          = {lane_cur, lane_prev};

    for (genvar column = 0; column < 3; column++) begin : g_tap
      assign taps_next[lane][8*column +: 8] = pixels[8*(32'(next_win_off) + column) +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------

  // Taps are formed from the lanes' next state and the next S1 micro-op's
  // offset, so that the PE sees them straight from flops. They load only
  // with S1. A waiting micro-op changes no lane, so its taps hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_a <= '0;
      window_b <= '0;
    end else if (next_load) begin
      window_a <= {taps_next[2], taps_next[1], taps_next[0]};
      window_b <= {taps_next[5], taps_next[4], taps_next[3]};
    end
  end

endmodule
