// ============================================================================
// vpa_link_tx.sv  Link transmit register and queue
// ============================================================================

module vpa_link_tx #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        dropped,
  output logic [3:0]  occupancy_kept,
  output logic [3:0]  occupancy_left,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  input  logic        tx_stop
);

  logic        accept;
  logic        register_free;
  logic        load_from_queue;
  logic        load_from_push;
  logic        queue_not_empty;
  logic [31:0] queue_head;
  logic [3:0]  queue_count;
  logic [3:0]  occupancy;
  logic        data_clk;

  assign register_free = !tx_valid | !tx_stop;
  assign occupancy     = queue_count + {3'd0, tx_valid};
  assign dropped       = push & !accept;

  // ---------------------------------------------------------------------------
  // Queue behind the register
  // ---------------------------------------------------------------------------

  if (DEPTH > 1) begin : g_queue
    logic queue_push;

    // A word refused by tx_stop stays in the register. The queue fills only
    // while the register is occupied, and a full path refuses a push even
    // when its register word leaves at the same edge.
    assign accept          = push & (occupancy != 4'(DEPTH));
    assign load_from_queue = register_free & queue_not_empty;
    assign load_from_push  = register_free & !queue_not_empty & accept;
    assign queue_push      = accept & !load_from_push;

    // Occupancy after this edge, with tx_stop high and low
    assign occupancy_kept = occupancy + {3'd0, accept};
    assign occupancy_left = occupancy + {3'd0, accept} - {3'd0, tx_valid};

    vpa_link_fifo #(
      .DEPTH (DEPTH - 1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (queue_push),
      .push_data (push_data),
      .pop       (load_from_queue),
      .head      (queue_head),
      .not_empty (queue_not_empty),
      .full      (),
      .count     (queue_count)
    );
  end else begin : g_register_only
    // The register alone takes a push whenever its word leaves at the same
    // edge, so a word every cycle passes while the receiver has room
    assign accept          = push & register_free;
    assign load_from_queue = 1'b0;
    assign load_from_push  = accept;
    assign queue_not_empty = 1'b0;
    assign queue_head      = '0;
    assign queue_count     = '0;

    assign occupancy_kept = {3'd0, tx_valid | push};
    assign occupancy_left = {3'd0, push};
  end

  // ---------------------------------------------------------------------------
  // Transmit register
  // ---------------------------------------------------------------------------

  // The register keeps its reset because it drives the link pins, unlike
  // the queue entries. tx_stop arrives late from the link pin and must not
  // reach the gate. The gate opens whenever a word waits in the queue or is
  // pushed, and a refused word is held through the data input.
  logic data_open;

  assign data_open = queue_not_empty | push | !rst_n;

  vpa_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_open),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // tx_stop selects last, between the held word and the next one
  logic [31:0] next_word;

  assign next_word = queue_not_empty ? queue_head : push_data;

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= register_free ? next_word : tx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (register_free) begin
      tx_valid <= load_from_queue | load_from_push;
    end
  end

endmodule
