// ============================================================================
// vpa_result_packer.sv  Packs one tile's results into output beats
// ============================================================================

module vpa_result_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         used,
  input  logic         discard,
  input  logic         res_format,
  input  logic [9:0]   last_column,

  // Tile result FIFO
  input  logic         res_valid,
  input  logic [15:0]  res_data,
  output logic         res_ready,

  // Completed beat
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_first,
  input  logic         beat_taken,
  output logic         empty
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         arrive;
  logic [1:0]   held;
  logic [1:0]   held_kept;
  logic [1:0]   held_added;
  logic         head_valid;
  logic [15:0]  head_data;
  logic [15:0]  second_data;
  logic         accept;

  logic [127:0] gather;
  logic [127:0] gather_written;
  logic [3:0]   fill;
  logic [9:0]   column;
  logic         first_pending;

  logic         take;
  logic [3:0]   last_lane;
  logic         row_end;
  logic         beat_end;
  logic [3:0]   fill_next;
  logic [9:0]   column_next;
  logic         beat_valid_next;
  logic         completes_next;
  logic         gather_clk;
  logic         beat_clk;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The tile's result crosses the array into a two-entry stage here, so
  // that the packing logic starts from a register. res_ready is high only
  // while the stage will have room for a result popped in this cycle,
  // whatever the packer takes, and two entries keep one result a cycle.
  // A tile outside the result strips is popped while discard is high, and
  // its results are dropped.
  assign arrive     = res_valid & res_ready & used;
  assign head_valid = held != 2'd0;
  assign take       = accept & head_valid;

  // Both counts are formed ahead of the result's arrival, which comes late
  // from across the array and then only picks one
  assign held_kept  = held - 2'(take);
  assign held_added = held + 2'd1 - 2'(take);

  // No result in the input stage and no completed beat. A partial beat in
  // the gather register does not count, because no result may follow it.
  assign empty = (held == 2'd0) & !beat_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held      <= '0;
      res_ready <= 1'b0;
    end else if (arrive) begin
      held      <= held_added;
      res_ready <= used ? (held_added <= 2'd1) : discard;
    end else begin
      held      <= held_kept;
      res_ready <= used ? (held_kept <= 2'd1) : discard;
    end
  end

  // The entries load the pins whenever the entry is free after this edge,
  // so the tile's result reaches no select
  always_ff @(posedge clk) begin
    if ((held == 2'd0) || ((held == 2'd1) && take)) begin
      head_data <= res_data;
    end else if (take) begin
      head_data <= second_data;
    end
    if (((held == 2'd1) && !take) || ((held == 2'd2) && take)) begin
      second_data <= res_data;
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  assign last_lane = res_format ? 4'd7 : 4'd15;
  assign row_end   = column == last_column;
  assign beat_end  = (fill == last_lane) | row_end;

  // The lane is decoded with constant selects. A variable part-select write
  // becomes a select at a negative offset in the Yosys netlist, and the
  // netlist simulator then takes that offset as zero.
  always_comb begin
    gather_written = gather;
    for (int lane = 0; lane < 8; lane++) begin
      if (res_format && (fill[2:0] == 3'(lane))) begin
        gather_written[16*lane +: 16] = head_data;
      end
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (!res_format && (fill == 4'(lane))) begin
        gather_written[8*lane +: 8] = head_data[7:0];
      end
    end
  end

  // Counters after this edge
  always_comb begin
    fill_next       = fill;
    column_next     = column;
    beat_valid_next = beat_valid & !beat_taken;
    if (take) begin
      fill_next   = beat_end ? 4'd0 : fill + 4'd1;
      column_next = row_end ? 10'd0 : column + 10'd1;
      if (beat_end) begin
        beat_valid_next = 1'b1;
      end
    end
  end

  // A result that would complete a beat is only taken when the beat
  // register will be free for it
  assign completes_next = (fill_next == last_lane) | (column_next == last_column);

  // A run begins only once the results of the one before have left, so
  // START finds the packer empty. It drops a partial row that no result will
  // complete and marks the next beat as the first of the strip.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill          <= '0;
      column        <= '0;
      first_pending <= 1'b1;
      beat_valid    <= 1'b0;
      accept        <= 1'b0;
    end else begin
      if (frame_start) begin
        fill   <= '0;
        column <= '0;
      end else begin
        fill   <= fill_next;
        column <= column_next;
      end
      beat_valid <= beat_valid_next;
      accept     <= !completes_next | !beat_valid_next;
      if (frame_start) begin
        first_pending <= 1'b1;
      end else if (take && beat_end) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Wide registers are clocked only when a result arrives
  vpa_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (take | frame_start | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  vpa_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    ((take & beat_end) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (!reset_n || frame_start || beat_end) begin
      gather <= '0;
    end else begin
      gather <= gather_written;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!reset_n) begin
      beat_data  <= '0;
      beat_last  <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_data  <= gather_written;
      beat_last  <= row_end;
      beat_first <= first_pending;
    end
  end

endmodule
