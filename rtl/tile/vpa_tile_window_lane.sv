// ============================================================================
// vpa_tile_window_lane.sv  One window lane with two-word queue
// ============================================================================

module vpa_tile_window_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  advance,
  input  logic        land,
  input  logic [63:0] land_data,
  output logic [63:0] prev_next,
  output logic [63:0] cur_next
);

  logic [63:0] prev;
  logic [63:0] cur;
  logic [63:0] queue_head;
  logic [63:0] queue_tail;
  logic [1:0]  queue_count;

  logic [63:0] head_after;
  logic [1:0]  count_after;
  logic [63:0] head_next;
  logic [63:0] tail_next;
  logic [1:0]  count_next;
  logic        lane_clk;

  // ---------------------------------------------------------------------------
  // Advance first, then append the landing word
  // ---------------------------------------------------------------------------

  always_comb begin
    prev_next   = prev;
    cur_next    = cur;
    head_after  = queue_head;
    count_after = queue_count;

    if (advance == 2'd1) begin
      prev_next   = cur;
      cur_next    = (queue_count != 2'd0) ? queue_head : 64'd0;
      head_after  = queue_tail;
      count_after = (queue_count != 2'd0) ? queue_count - 2'd1 : 2'd0;
    end else if (advance[1]) begin
      prev_next   = (queue_count != 2'd0) ? queue_head : 64'd0;
      cur_next    = (queue_count == 2'd2) ? queue_tail : 64'd0;
      count_after = 2'd0;
    end
  end

  // A word landing in a full queue is lost
  always_comb begin
    head_next  = head_after;
    tail_next  = queue_tail;
    count_next = count_after;

    if (land & (count_after == 2'd0)) begin
      head_next  = land_data;
      count_next = 2'd1;
    end else if (land & (count_after == 2'd1)) begin
      tail_next  = land_data;
      count_next = 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------

  // The pixel words have no reset. Taps read prev and cur before the first
  // landing, but only the reset queue count steers the lane.
  vpa_clock_gate u_gate (
    .clk       (clk),
    .enable    ((advance != 2'd0) | land),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    prev       <= prev_next;
    cur        <= cur_next;
    queue_head <= head_next;
    queue_tail <= tail_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

endmodule
