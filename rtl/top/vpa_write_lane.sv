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
  input  logic [6:0]  frame_words,
  input  logic [10:0] frame_first_end [8],
  input  logic [2:0]  frame_offset [8],

  // Current beat
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        beat_taken,
  input  logic [8:0]  beat_index,
  input  logic [63:0] octet_previous,
  input  logic [63:0] octet_low,
  input  logic [63:0] octet_high,
  input  logic        row_zero,

  // Write buffer
  input  logic        buffer_room,
  output logic        push_first,
  output logic        push_second,
  output logic [64:0] word_first,
  output logic [64:0] word_second,
  output logic        lane_done
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [3:0]         strip;
  logic signed [11:0] lead;
  logic [2:0]         offset;
  logic signed [11:0] next_lead;
  logic [2:0]         next_offset;
  logic [6:0]         words_left;
  logic               active;
  logic               next_active;

  logic        fits_first;
  logic        fits_second;
  logic        more_words;
  logic        strip_finished;
  logic [3:0]  strip_after;
  logic [10:0] end_after;
  logic [2:0]  offset_after;

  // Octet n holds input columns 8n to 8n+7. Word k of a strip ends in octet
  // ceil(start/8) + k and is taken in the beat that holds octets 2b and
  // 2b+1 (beat index b). The lane keeps the lead of the end octet over 2b
  // rather than the octet itself, and the beat decode of the lead is
  // registered with it, so that neither beat_index nor a compare stands
  // before the beat's push and release. The next strip's end octet is kept
  // the same way.
  logic       lead_fits_first;
  logic       lead_fits_second;
  logic [3:0] lead_place;
  logic       next_lead_later;

  // Words of this strip that the beat completes
  assign fits_first     = beat_last | lead_fits_first;
  assign fits_second    = beat_last | lead_fits_second;
  assign more_words     = words_left != 7'd1;
  assign push_first     = beat_valid & buffer_room & active & fits_first;
  assign push_second    = push_first & more_words & fits_second;
  assign strip_finished = push_first & (push_second ? (words_left == 7'd2) : !more_words);

  // The beat is released once no word of this lane can be taken from it
  always_comb begin
    if (!active) begin
      lane_done = 1'b1;
    end else if (!fits_first) begin
      lane_done = 1'b1;
    end else if (!push_first) begin
      lane_done = 1'b0;
    end else if (strip_finished) begin
      lane_done = !next_active | (!beat_last & next_lead_later);
    end else begin
      lane_done = !beat_last;
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Octet select of each word, by the end octet against the beat
  logic [3:0] place_first;
  logic [3:0] place_second;

  assign place_first[0]  = lead_place[0];
  assign place_first[1]  = lead_place[1];
  assign place_first[2]  = lead_place[2];
  assign place_first[3]  = 1'b0;
  assign place_second[0] = lead_place[3];
  assign place_second[1] = place_first[0];
  assign place_second[2] = place_first[1];
  assign place_second[3] = 1'b0;

  function automatic logic [63:0] pick_word(
    input logic [3:0]  place,
    input logic [2:0]  shift,
    input logic [63:0] previous,
    input logic [63:0] low,
    input logic [63:0] high
  );
    logic [63:0]  upper;
    logic [63:0]  lower;
    logic [127:0] pair;
    upper = ({64{place[0]}} & low) | ({64{place[1]}} & high);
    lower = ({64{place[0]}} & previous) | ({64{place[1]}} & low) | ({64{place[2]}} & high);
    pair  = {upper, lower};
    if (shift == 3'd0) begin
      pick_word = upper;
    end else begin
      pick_word = 64'(pair >> {shift, 3'b000});
    end
  endfunction

  assign word_first  = {row_zero, pick_word(place_first, offset, octet_previous, octet_low, octet_high)};
  assign word_second = {row_zero, pick_word(place_second, offset, octet_previous, octet_low, octet_high)};

  // ==========================================================================
  // Strip and word counters
  // ==========================================================================

  // Values of the strip after the next one
  assign strip_after  = strip + 4'd4;
  assign end_after    = frame_first_end[strip_after[2:0]];
  assign offset_after = frame_offset[strip_after[2:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strip       <= '0;
      offset      <= '0;
      next_offset <= '0;
      words_left  <= '0;
      active      <= 1'b0;
      next_active <= 1'b0;
    end else if (restart) begin
      strip       <= 4'(PARITY);
      offset      <= frame_offset[PARITY];
      next_offset <= frame_offset[PARITY + 2];
      words_left  <= frame_words;
      active      <= 4'(PARITY) < frame_strips;
      next_active <= 4'(PARITY + 2) < frame_strips;
    end else if (push_first) begin
      if (strip_finished) begin
        strip       <= strip + 4'd2;
        offset      <= next_offset;
        next_offset <= offset_after;
        words_left  <= frame_words;
        active      <= next_active;
        next_active <= strip_after < frame_strips;
      end else begin
        words_left <= words_left - 7'(push_first) - 7'(push_second);
      end
    end
  end

  // End-octet leads after the pushes of this beat
  logic signed [11:0] lead_pushed;
  logic signed [11:0] next_lead_pushed;
  logic signed [11:0] twice_beat;

  assign twice_beat = 12'({beat_index, 1'b0});

  always_comb begin
    lead_pushed      = lead;
    next_lead_pushed = next_lead;
    if (strip_finished) begin
      lead_pushed      = next_lead;
      next_lead_pushed = 12'(end_after) - twice_beat;
    end else if (push_first) begin
      lead_pushed = lead + 12'(push_first) + 12'(push_second);
    end
  end

  // Decode of a lead that a taken beat lowers by step: fits first, fits
  // second, places 0, 1, 2 and -1, and the next strip's lead above 1
  function automatic logic [5:0] decode(input logic signed [11:0] value, input logic signed [11:0] step);
    decode[0] = value <= (12'sd1 + step);
    decode[1] = value <= step;
    decode[2] = value == step;
    decode[3] = value == (12'sd1 + step);
    decode[4] = value == (12'sd2 + step);
    decode[5] = value == (-12'sd1 + step);
  endfunction

  logic [5:0] decode_kept;
  logic [5:0] decode_taken;
  logic       later_kept;
  logic       later_taken;

  assign decode_kept  = decode(lead_pushed, 12'sd0);
  assign decode_taken = decode(lead_pushed, 12'sd2);
  assign later_kept   = next_lead_pushed > 12'sd1;
  assign later_taken  = next_lead_pushed > 12'sd3;

  // A taken beat moves 2b on by two octets. A restart comes with beat 0.
  logic [5:0] decode_restart;

  assign decode_restart = decode(12'(frame_first_end[PARITY]), 12'sd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead             <= '0;
      next_lead        <= '0;
      lead_fits_first  <= 1'b1;
      lead_fits_second <= 1'b1;
      lead_place       <= 4'b0001;
      next_lead_later  <= 1'b0;
    end else if (restart) begin
      lead             <= 12'(frame_first_end[PARITY]);
      next_lead        <= 12'(frame_first_end[PARITY + 2]);
      lead_fits_first  <= decode_restart[0];
      lead_fits_second <= decode_restart[1];
      lead_place       <= decode_restart[5:2];
      next_lead_later  <= frame_first_end[PARITY + 2] > 11'd1;
    end else if (beat_taken) begin
      lead             <= lead_pushed - 12'sd2;
      next_lead        <= next_lead_pushed - 12'sd2;
      lead_fits_first  <= decode_taken[0];
      lead_fits_second <= decode_taken[1];
      lead_place       <= decode_taken[5:2];
      next_lead_later  <= later_taken;
    end else begin
      lead             <= lead_pushed;
      next_lead        <= next_lead_pushed;
      lead_fits_first  <= decode_kept[0];
      lead_fits_second <= decode_kept[1];
      lead_place       <= decode_kept[5:2];
      next_lead_later  <= later_kept;
    end
  end

endmodule
