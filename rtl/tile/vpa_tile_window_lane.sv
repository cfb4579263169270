// ============================================================================
// vpa_tile_window_lane.sv  One window lane with two-word queue
// ============================================================================

module vpa_tile_window_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  advance,
  input  logic        go,
  input  logic        land,
  input  logic [63:0] land_data,
  input  logic        through,
  input  logic [63:0] through_data,
  output logic [63:0] prev_next,
  output logic [63:0] cur_next
);

  logic [63:0]      prev;
  logic [63:0]      cur;
  logic [1:0][63:0] queue;
  logic             read_pointer;
  logic [1:0]       queue_count;
  logic [63:0]      queue_head;
  logic [63:0]      queue_tail;

  assign queue_head = queue[read_pointer];
  assign queue_tail = queue[!read_pointer];

  // ---------------------------------------------------------------------------
  // Words after the advance
  // ---------------------------------------------------------------------------

  // advance is the S1 micro-op's advance as if it issues, and go says that
  // it does. prev and cur are formed from advance alone and load only on
  // go, so the wait in S1 reaches only their clock enable.
  always_comb begin
    prev_next = prev;
    cur_next  = cur;
    if (advance == 2'd1) begin
      prev_next = cur;
      cur_next  = (queue_count != 2'd0) ? queue_head : 64'd0;
    end else if (advance[1]) begin
      prev_next = (queue_count != 2'd0) ? queue_head : 64'd0;
      cur_next  = (queue_count == 2'd2) ? queue_tail : 64'd0;
    end
  end

  logic prev_clk;

  vpa_clock_gate u_gate (
    .clk       (clk),
    .enable    (go & (advance != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (prev_clk)
  );

  // The pixel words have no reset. Taps read prev and cur before the first
  // landing, but only the reset queue count steers the lane.
  always_ff @(posedge prev_clk) begin
    prev <= prev_next;
    cur  <= cur_next;
  end

  // ---------------------------------------------------------------------------
  // Queue: advance first, then append the landing words
  // ---------------------------------------------------------------------------

  // A read landing at the same edge as a write-through was issued one cycle
  // earlier, so it is appended first
  logic [1:0]  popped;
  logic [1:0]  count_after;
  logic        pointer_after;
  logic        append;
  logic        append_second;
  logic        write_slot;
  logic [63:0] first_data;

  always_comb begin
    popped = 2'd0;
    if (go & (advance == 2'd1)) begin
      popped = (queue_count != 2'd0) ? 2'd1 : 2'd0;
    end else if (go & advance[1]) begin
      popped = queue_count;
    end
  end

  // A word landing in a full queue is lost
  assign count_after   = queue_count - popped;
  assign pointer_after = read_pointer ^ popped[0];
  assign append        = (land | through) & (count_after != 2'd2);
  assign append_second = land & through & (count_after == 2'd0);
  assign write_slot    = pointer_after ^ count_after[0];
  assign first_data    = land ? land_data : through_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic        first_here;
    logic        slot_enable;
    logic [63:0] value;

    assign first_here  = append & (write_slot == 1'(slot));
    assign slot_enable = first_here | (append_second & (write_slot != 1'(slot)));

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= first_here ? first_data : through_data;
    end

    assign queue[slot] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      queue_count  <= '0;
    end else begin
      read_pointer <= pointer_after;
      queue_count  <= count_after + {1'b0, append} + {1'b0, append_second};
    end
  end

endmodule
