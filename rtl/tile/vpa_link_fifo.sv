// ============================================================================
// vpa_link_fifo.sv  Link FIFO of 32-bit words
// ============================================================================

module vpa_link_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] head,
  output logic        not_empty,
  output logic        full,
  output logic [3:0]  count
);

  logic [DEPTH-1:0][31:0] entries;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count_next;
  logic                   write;
  logic                   read;

  assign write = push & !full;
  assign read  = pop & not_empty;
  assign head  = entries[read_pointer];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Each gate opens from registered state only, because push arrives late
  // from a link pin. The entry under the write pointer is free while the
  // FIFO is not full, so it takes push_data on every edge, and the word
  // counts only once the write pointer moves past it. The entries have no
  // reset, and the router returns 0 for an empty head.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_open;
    logic        entry_clk;
    logic [31:0] value;

    assign entry_open = !full & (write_pointer == 3'(i));

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_open),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  // The next count and flags are formed from registered state for each pair
  // of push and read, and the two select last, because push arrives late
  // from a link pin with hold padding in front and the pop of a transmit
  // queue follows tx_stop. not_empty has a register of its own, because the
  // loop-mode wait in S1 reads it.
  logic [2:0]      pointer_step;
  logic [1:0][3:0] count_idle;
  logic [1:0][3:0] count_push;
  logic [1:0]      full_idle;
  logic [1:0]      full_push;
  logic [1:0]      not_empty_idle;
  logic            full_next;
  logic            not_empty_next;

  assign pointer_step = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;

  for (genvar r = 0; r < 2; r++) begin : g_read
    assign count_idle[r]     = count - 4'(r);
    assign count_push[r]     = count + {3'd0, !full} - 4'(r);
    assign full_idle[r]      = (count_idle[r] == 4'(DEPTH));
    assign full_push[r]      = (count_push[r] == 4'(DEPTH));
    assign not_empty_idle[r] = (count_idle[r] != 4'd0);
  end

  // An accepted push always leaves a word
  assign count_next     = push ? count_push[read] : count_idle[read];
  assign full_next      = push ? full_push[read] : full_idle[read];
  assign not_empty_next = (push & !full) | not_empty_idle[read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
      not_empty     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= pointer_step;
      end
      if (read) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count     <= count_next;
      full      <= full_next;
      not_empty <= not_empty_next;
    end
  end

endmodule
