// ============================================================================
// vpa_core_config.sv  Frame geometry held in the core domain
// ============================================================================

module vpa_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,

  // Control registers
  input  logic [12:0] row_width,
  input  logic [9:0]  strip_width,
  input  logic [2:0]  apron,
  input  logic [3:0]  strips,
  input  logic [18:0] raw_layout,
  input  logic        res_format,
  input  logic [12:0] rows,
  input  logic [9:0]  out_width,
  input  logic [7:0]  strip_tiles,
  input  logic [7:0]  result_tiles,

  // Held geometry
  output logic [8:0]  frame_beats,
  output logic [3:0]  frame_strips,
  output logic [6:0]  frame_words,
  output logic [7:0]  frame_raw_base,
  output logic [7:0]  frame_raw_stride,
  output logic [2:0]  frame_raw_rows,
  output logic        frame_res_format,
  output logic [12:0] frame_rows,
  output logic [9:0]  frame_last_column,
  output logic [23:0] frame_strip_tile,
  output logic [7:0]  frame_fed_tiles,
  output logic [23:0] frame_result_strip,
  output logic [7:0]  frame_result_tiles,
  output logic [10:0] frame_first_end [8],
  output logic [2:0]  frame_offset [8]
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tile of the n-th set bit of a mask
  function automatic logic [2:0] nth_set_bit(input logic [7:0] mask, input int n);
    int count;
    nth_set_bit = 3'd0;
    count       = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (mask[bit_index]) begin
        if (count == n) begin
          nth_set_bit = 3'(bit_index);
        end
        count = count + 1;
      end
    end
  endfunction

  // Number of set bits below a position
  function automatic logic [3:0] rank_below(input logic [7:0] mask, input int position);
    rank_below = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ((bit_index < position) && mask[bit_index]) begin
        rank_below = rank_below + 4'd1;
      end
    end
  endfunction

  logic [10:0] stored_width;
  logic [23:0] strip_tile;
  logic [7:0]  fed_tiles;
  logic [23:0] result_strip;
  logic [7:0]  result_used;

  assign stored_width = 11'(strip_width) + 11'({apron, 1'b0});

  // Strip to tile maps
  always_comb begin
    fed_tiles = '0;
    for (int strip = 0; strip < 8; strip++) begin
      strip_tile[3*strip +: 3] = nth_set_bit(strip_tiles, strip);
      if (4'(strip) < strips) begin
        fed_tiles[strip_tile[3*strip +: 3]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      logic [3:0] rank;
      rank                    = rank_below(result_tiles, tile);
      result_strip[3*tile +: 3] = rank[2:0];
      result_used[tile]       = result_tiles[tile] & (rank < strips);
    end
  end

  // Strip s starts at input column s*W. Its first word ends in octet
  // ceil(s*W/8), and the start offset within an octet is s*W mod 8.
  logic [12:0] strip_start [8];

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      strip_start[strip] = 13'(strip_width) * 13'(strip);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int strip = 0; strip < 8; strip++) begin
        frame_first_end[strip] <= '0;
        frame_offset[strip]    <= '0;
      end
    end else if (load) begin
      for (int strip = 0; strip < 8; strip++) begin
        frame_first_end[strip] <= 11'((14'(strip_start[strip]) + 14'd7) >> 3);
        frame_offset[strip]    <= strip_start[strip][2:0];
      end
    end
  end

  // Geometry is taken at START and kept until the next START, so that the
  // results of a finished program still drain with its own geometry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_beats        <= '0;
      frame_strips       <= '0;
      frame_words        <= '0;
      frame_raw_base     <= '0;
      frame_raw_stride   <= '0;
      frame_raw_rows     <= '0;
      frame_res_format   <= 1'b0;
      frame_rows         <= '0;
      frame_last_column  <= '1;
      frame_strip_tile   <= '0;
      frame_fed_tiles    <= '0;
      frame_result_strip <= '0;
      frame_result_tiles <= '0;
    end else if (load) begin
      frame_beats        <= 9'((14'(row_width) + 14'd15) >> 4);
      frame_strips       <= strips;
      frame_words        <= 7'((stored_width + 11'd7) >> 3);
      frame_raw_base     <= raw_layout[7:0];
      frame_raw_stride   <= raw_layout[15:8];
      frame_raw_rows     <= raw_layout[18:16];
      frame_res_format   <= res_format;
      frame_rows         <= rows;
      frame_last_column  <= out_width - 10'd1;
      frame_strip_tile   <= strip_tile;
      frame_fed_tiles    <= fed_tiles;
      frame_result_strip <= result_strip;
      frame_result_tiles <= result_used;
    end
  end

endmodule
