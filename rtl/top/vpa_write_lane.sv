// ============================================================================
// vpa_write_lane.sv  Strip word assembly for even or odd strips
// ============================================================================

module vpa_write_lane #(
  parameter int PARITY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // Frame geometry
  input  logic [3:0]  frame_strips,
  input  logic [11:0] frame_double_width,
  input  logic [12:0] frame_odd_start,
  input  logic [6:0]  frame_words,
  input  logic [23:0] frame_strip_tile,

  // Current beat
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [8:0]  beat_index,
  input  logic [63:0] octet_previous,
  input  logic [63:0] octet_low,
  input  logic [63:0] octet_high,
  input  logic [7:0]  row_base,

  // Write buffer
  input  logic        buffer_room,
  output logic        push_first,
  output logic        push_second,
  output logic [75:0] word_first,
  output logic [75:0] word_second,
  output logic        lane_done
);

  logic [3:0]  strip;
  logic [12:0] strip_start;
  logic [12:0] next_start;
  logic [6:0]  word_index;
  logic        active;

  logic [10:0] end_octet;
  logic [10:0] next_end_octet;
  logic [10:0] octet_limit;
  logic        fits_first;
  logic        fits_second;
  logic        more_words;
  logic [6:0]  index_after;
  logic        strip_finished;
  logic        next_active;
  logic [2:0]  tile;

  // Octet n holds input columns 8n to 8n+7. Word k of a strip ends in octet
  // start/8 + k, or one octet later when the strip start is unaligned, and is
  // taken in the beat that holds that octet.
  assign end_octet      = 11'(strip_start[12:3]) + 11'(word_index) + 11'(strip_start[2:0] != 3'd0);
  assign next_end_octet = 11'(next_start[12:3]) + 11'(next_start[2:0] != 3'd0);
  assign octet_limit    = {1'b0, beat_index, 1'b1};

  // Words of this strip that the beat completes
  assign fits_first     = beat_last | (end_octet <= octet_limit);
  assign fits_second    = beat_last | ((end_octet + 11'd1) <= octet_limit);
  assign more_words     = (word_index + 7'd1) < frame_words;
  assign push_first     = beat_valid & buffer_room & active & fits_first;
  assign push_second    = push_first & more_words & fits_second;
  assign index_after    = word_index + 7'(push_first) + 7'(push_second);
  assign strip_finished = push_first & (index_after == frame_words);
  assign next_active    = (strip + 4'd2) < frame_strips;

  // The beat is released once no word of this lane can be taken from it
  always_comb begin
    if (!active) begin
      lane_done = 1'b1;
    end else if (!fits_first) begin
      lane_done = 1'b1;
    end else if (!push_first) begin
      lane_done = 1'b0;
    end else if (strip_finished) begin
      lane_done = !next_active | (!beat_last & (next_end_octet > octet_limit));
    end else begin
      lane_done = !beat_last;
    end
  end

  // Word assembly
  function automatic logic [63:0] pick_word(
    input logic [10:0] end_at,
    input logic [8:0]  beat,
    input logic [2:0]  offset,
    input logic [63:0] previous,
    input logic [63:0] low,
    input logic [63:0] high
  );
    logic [10:0]  relative;
    logic [63:0]  upper;
    logic [63:0]  lower;
    logic [127:0] pair;
    relative = end_at - {1'b0, beat, 1'b0};
    case (relative)
      11'd0:   upper = low;
      11'd1:   upper = high;
      default: upper = '0;
    endcase
    case (relative)
      11'd0:   lower = previous;
      11'd1:   lower = low;
      11'd2:   lower = high;
      default: lower = '0;
    endcase
    pair = {upper, lower};
    if (offset == 3'd0) begin
      pick_word = upper;
    end else begin
      pick_word = 64'(pair >> {offset, 3'b000});
    end
  endfunction

  assign tile = frame_strip_tile[3*strip[2:0] +: 3];

  assign word_first = {
    tile,
    (word_index == (frame_words - 7'd1)),
    8'(row_base + 8'(word_index)),
    pick_word(end_octet, beat_index, strip_start[2:0], octet_previous, octet_low, octet_high)
  };

  assign word_second = {
    tile,
    ((word_index + 7'd1) == (frame_words - 7'd1)),
    8'(row_base + 8'(word_index) + 8'd1),
    pick_word(end_octet + 11'd1, beat_index, strip_start[2:0], octet_previous, octet_low, octet_high)
  };

  // Strip and word counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip       <= '0;
      strip_start <= '0;
      next_start  <= '0;
      word_index  <= '0;
      active      <= 1'b0;
    end else if (restart) begin
      strip       <= 4'(PARITY);
      word_index  <= '0;
      active      <= 4'(PARITY) < frame_strips;
      if (PARITY == 0) begin
        strip_start <= '0;
        next_start  <= 13'(frame_double_width);
      end else begin
        strip_start <= frame_odd_start;
        next_start  <= frame_odd_start + 13'(frame_double_width);
      end
    end else if (push_first) begin
      if (strip_finished) begin
        strip       <= strip + 4'd2;
        strip_start <= next_start;
        next_start  <= next_start + 13'(frame_double_width);
        word_index  <= '0;
        active      <= next_active;
      end else begin
        word_index <= index_after;
      end
    end
  end

endmodule
