// ============================================================================
// vpa_tile_write_fifo.sv  Line-store write FIFO, 7 entries
// ============================================================================

module vpa_tile_write_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_address,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        pop,
  output logic        not_empty,
  output logic [7:0]  head_address,
  output logic [63:0] head_data,
  output logic        head_last,
  output logic        ready
);

  localparam int DEPTH = 7;

  logic [DEPTH-1:0][72:0] entries;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   write;
  logic                   read;

  // A word arriving at a full FIFO is dropped. lsw_ready is high only while
  // the FIFO is empty, which leaves room for the seven words in flight.
  assign write     = push & (count != 3'(DEPTH));
  assign read      = pop & not_empty;
  assign not_empty = (count != 3'd0);
  assign {head_last, head_address, head_data} = entries[read_pointer];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The entries have no reset. The head is used only while the count is
  // not zero.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [72:0] value;

    assign entry_write = write & (write_pointer == 3'(i));

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_last, push_address, push_data};
    end

    assign entries[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Pointers, count and ready
  // ---------------------------------------------------------------------------

  assign count_next = count + {2'd0, write} - {2'd0, read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready         <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count_next;
      ready <= (count_next == 3'd0);
    end
  end

endmodule
