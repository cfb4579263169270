// ============================================================================
// vpa_strip_splitter.sv  Cuts input rows into strip line-store writes
// ============================================================================

module vpa_strip_splitter #(
  parameter int BUFFER_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        accepting,
  input  logic [12:0] row_limit,
  input  logic [12:0] frame_rows,

  // Frame geometry
  input  logic [8:0]  frame_beats,
  input  logic [3:0]  frame_strips,
  input  logic [6:0]  frame_words,
  input  logic [10:0] frame_first_end [8],
  input  logic [2:0]  frame_offset [8],
  input  logic [7:0]  frame_raw_base,
  input  logic [7:0]  frame_raw_stride,
  input  logic [2:0]  frame_raw_rows,
  input  logic [23:0] frame_strip_tile,

  // Input beats
  input  logic        beat_valid,
  input  logic [127:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,
  output logic        beat_taken,

  // Micro-op in the broadcast register, for the tiles' free line-store slots
  input  logic [7:0]  broadcast_port_taken,

  // Write lanes, tile-facing side
  input  logic [7:0]  tile_blocked,
  output logic [7:0]  lane_pending [2],
  output logic [72:0] lane_word [2],
  output logic        frame_error,

  // Rows of the old frame when a tuser beat starts a new one
  output logic        frame_restart,
  output logic [12:0] restart_rows
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [12:0] row_count;
  logic [2:0]  row_slot;
  logic [7:0]  row_base;
  logic [8:0]  beat_index;
  logic        row_started;
  logic [63:0] octet_previous;
  logic        open_first;
  logic        open_counted;

  logic [12:0] current_row;
  logic [2:0]  current_slot;
  logic [7:0]  current_base;
  logic        row_open;
  logic        lane_go;
  logic        row_closed;
  logic        frame_first;
  logic        row_cut;
  logic        cut_done;
  logic        row_end;
  logic        row_restart;

  logic [1:0]  push_first;
  logic [1:0]  push_second;
  logic [64:0] word_first [2];
  logic [64:0] word_second [2];
  logic [1:0]  lane_done;
  logic [1:0]  buffer_room;
  logic [1:0]  head_valid;
  logic [64:0] head_data [2];
  logic [1:0]  pop;
  logic [1:0]  staged;
  logic [1:0]  send;

  // A tile's port is taken by an EXEC that it executes unless the program
  // marks the EXEC with lsw_slot. Every other kind, a loop-buffer word and
  // an idle cycle leave it free. A tile in loop mode takes words only while
  // its write FIFO is empty (tile_blocked low).
  logic [7:0] slot_open;

  assign slot_open = ~broadcast_port_taken & ~tile_blocked;

  // A beat with tuser starts a new frame even in mid-row. The row it cuts
  // short is first closed as at an early tlast, its missing words padded,
  // without taking the beat, which then starts row 0 at beat 0.
  assign frame_first = beat_user & !row_started;
  assign row_cut     = beat_user & row_started;
  assign row_end     = beat_last | row_cut;

  // Row position of the beat
  assign current_row  = frame_first ? '0 : row_count;
  assign current_slot = frame_first ? '0 : row_slot;
  assign current_base = frame_first ? frame_raw_base : row_base;

  // A row is written only after the rows it would overwrite have been used,
  // that is while it is below out_row + RAW_ROWS (row_limit) of the cycle
  // before. A run takes the frame's ROWS rows and no beat after them, so
  // that the next frame, tuser beat included, waits for its own START. Both
  // compares are made a cycle ahead for every row the counter can move to,
  // so that the beat's taken and last flags only pick a registered result.
  // accepting is low in the cycle of START, which clears the counters, so
  // no beat is taken in it.
  assign row_open    = frame_first ? open_first : open_counted;
  assign lane_go     = beat_valid & accepting & row_open;
  assign beat_taken  = beat_valid & accepting & (&lane_done) & !row_cut;
  assign row_closed  = beat_taken & beat_last;
  assign cut_done    = beat_valid & accepting & (&lane_done) & row_cut;
  assign row_restart = row_closed | cut_done;

  // Rows of the frame left to take once the counter has moved: rows_left
  // with the count as it is, rows_left_next with one more row closed and
  // rows_left_any with the count back at 0
  logic rows_left;
  logic rows_left_next;
  logic rows_left_any;
  logic rows_left_after;

  assign rows_left       = row_count < frame_rows;
  assign rows_left_next  = 13'(row_count + 13'd1) < frame_rows;
  assign rows_left_any   = frame_rows != 13'd0;

  always_comb begin
    if (frame_start || cut_done) begin
      rows_left_after = rows_left_any;
    end else if (row_closed) begin
      rows_left_after = frame_first ? (frame_rows > 13'd1) : rows_left_next;
    end else if (beat_taken && frame_first) begin
      rows_left_after = rows_left_any;
    end else begin
      rows_left_after = rows_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_first   <= 1'b0;
      open_counted <= 1'b0;
    end else begin
      open_first <= (row_limit != 13'd0) & rows_left_after;
      if (frame_start) begin
        open_counted <= (row_limit != 13'd0) & rows_left_after;
      end else if (row_closed) begin
        open_counted <= (frame_first ? (row_limit > 13'd1) : (13'(row_count + 13'd1) < row_limit))
                        & rows_left_after;
      end else if (beat_taken) begin
        open_counted <= (frame_first ? (row_limit != 13'd0) : (row_count < row_limit)) & rows_left_after;
      end else begin
        open_counted <= (row_count < row_limit) & rows_left_after;
      end
    end
  end

  // A tuser beat ends the frame before it. Every row closed since START or
  // the last tuser beat, the cut row too, is one that the row tracker must
  // not count for the new frame.
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      frame_restart <= 1'b0;
      restart_rows  <= '0;
    end else begin
      frame_restart <= cut_done | (beat_taken & frame_first);
      restart_rows  <= cut_done ? 13'(row_count + 13'd1) : row_count;
    end
  end

  // Row and beat counters. A row cut short by tuser is a row of the wrong
  // length.
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      row_count   <= '0;
      row_slot    <= '0;
      row_base    <= frame_raw_base;
      beat_index  <= '0;
      row_started <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= (row_closed & (beat_index != (frame_beats - 9'd1))) | cut_done;
      if (cut_done) begin
        row_count   <= '0;
        row_slot    <= '0;
        row_base    <= frame_raw_base;
        beat_index  <= '0;
        row_started <= 1'b0;
      end else if (row_closed) begin
        row_count   <= current_row + 13'd1;
        beat_index  <= '0;
        row_started <= 1'b0;
        if (current_slot >= (frame_raw_rows - 3'd1)) begin
          row_slot <= '0;
          row_base <= frame_raw_base;
        end else begin
          row_slot <= current_slot + 3'd1;
          row_base <= current_base + frame_raw_stride;
        end
      end else if (beat_taken) begin
        row_count   <= current_row;
        row_slot    <= current_slot;
        row_base    <= current_base;
        beat_index  <= beat_index + 9'd1;
        row_started <= 1'b1;
      end
    end
  end

  // The previous beat's high octet is clocked through a gate, so that the
  // beat's taken flag reaches one enable rather than 64 selects. A taken
  // last beat or a cut row clears it for the next row.
  logic octet_clk;

  vpa_clock_gate u_octet_gate (
    .clk       (clk),
    .enable    (beat_taken | cut_done | frame_start | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (octet_clk)
  );

  always_ff @(posedge octet_clk) begin
    if (!reset_n || frame_start || row_end) begin
      octet_previous <= '0;
    end else begin
      octet_previous <= beat_data[127:64];
    end
  end

  // Even and odd strip lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    vpa_write_lane #(
      .PARITY (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .restart            (frame_start | row_restart),
      .frame_strips       (frame_strips),
      .frame_words        (frame_words),
      .frame_first_end    (frame_first_end),
      .frame_offset       (frame_offset),
      .beat_valid         (lane_go),
      .beat_last          (row_end),
      .beat_taken         (beat_taken),
      .beat_index         (beat_index),
      .octet_previous     (octet_previous),
      .octet_low          (beat_data[63:0]),
      .octet_high         (beat_data[127:64]),
      .row_zero           (current_slot == 3'd0),
      .buffer_room        (buffer_room[lane]),
      .push_first         (push_first[lane]),
      .push_second        (push_second[lane]),
      .word_first         (word_first[lane]),
      .word_second        (word_second[lane]),
      .lane_done          (lane_done[lane])
    );

    vpa_write_buffer #(
      .WIDTH (65),
      .DEPTH (BUFFER_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .flush       (frame_start),
      .push_first  (push_first[lane]),
      .data_first  (word_first[lane]),
      .push_second (push_second[lane]),
      .data_second (word_second[lane]),
      .pop         (pop[lane]),
      .head_valid  (head_valid[lane]),
      .head_data   (head_data[lane]),
      .room        (buffer_room[lane])
    );

    // The tile, row end and address of the head word follow from its place
    // in the lane's sequence of strip rows, so the buffer holds only the data
    // and a flag for words of row slot 0
    logic [3:0]  read_strip;
    logic [6:0]  read_word;
    logic [7:0]  read_base;
    logic [2:0]  head_tile;
    logic        head_last;
    logic        head_row_start;
    logic [7:0]  head_base;

    assign head_tile      = frame_strip_tile[3*read_strip[2:0] +: 3];
    assign head_last      = read_word == (frame_words - 7'd1);
    assign head_row_start = (read_strip == 4'(lane)) & (read_word == 7'd0);

    always_comb begin
      if (head_data[lane][64]) begin
        head_base = frame_raw_base;
      end else if (head_row_start) begin
        head_base = read_base + frame_raw_stride;
      end else begin
        head_base = read_base;
      end
    end

    // The staged word goes to its tile together with a micro-op that leaves
    // the tile's port free, so that the tile writes it when that micro-op is
    // in S1. The buffer refills the stage in the same cycle. The word's tile
    // is kept one-hot while it is staged, so that the choice is a single
    // AND-OR, which each tile's fence repeats for its own bit.
    assign send[lane] = |(lane_pending[lane] & slot_open);
    assign pop[lane]  = head_valid[lane] & (!staged[lane] | send[lane]);

    always_ff @(posedge clk) begin
      if (!reset_n || frame_start) begin
        read_strip <= 4'(lane);
        read_word  <= '0;
        read_base  <= frame_raw_base;
      end else if (pop[lane]) begin
        read_base <= head_base;
        if (head_last) begin
          read_word <= '0;
          if ((read_strip + 4'd2) < frame_strips) begin
            read_strip <= read_strip + 4'd2;
          end else begin
            read_strip <= 4'(lane);
          end
        end else begin
          read_word <= read_word + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || frame_start) begin
        staged[lane]       <= 1'b0;
        lane_pending[lane] <= '0;
      end else if (pop[lane]) begin
        staged[lane]       <= 1'b1;
        lane_pending[lane] <= 8'd1 << head_tile;
      end else if (send[lane]) begin
        staged[lane]       <= 1'b0;
        lane_pending[lane] <= '0;
      end
    end

    // The staged word is clocked through a gate, so that the pop, which
    // waits for the send decision, reaches one enable rather than 73 selects
    logic        word_clk;
    logic [72:0] staged_word;

    vpa_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (pop[lane] | frame_start | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!reset_n || frame_start) begin
        staged_word <= '0;
      end else begin
        staged_word <= {head_last, 8'(head_base + 8'(read_word)), head_data[lane][63:0]};
      end
    end

    assign lane_word[lane] = staged_word;
  end

endmodule
