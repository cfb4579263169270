// ============================================================================
// vpa_tile_result_fifo.sv  Result FIFO with registered head
// ============================================================================

module vpa_tile_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_data,
  output logic        dropped,
  output logic        res_valid,
  output logic [15:0] res_data,
  input  logic        res_ready,
  output logic        res_afull
);

  logic [31:0][15:0] entries;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [5:0]        stored;
  logic [5:0]        held;
  logic [5:0]        held_next;
  logic              pop;
  logic              accept;
  logic              head_load;
  logic              load_from_store;
  logic              load_from_push;
  logic              store_write;
  logic              store_read;
  logic              head_clk;

  // The head register counts as one of the 32 entries
  assign held            = stored + {5'd0, res_valid};
  assign pop             = res_valid & res_ready;
  assign accept          = push & ((held != 6'd32) | pop);
  assign dropped         = push & !accept;
  assign head_load       = !res_valid | pop;
  assign load_from_store = head_load & (stored != 6'd0);
  assign load_from_push  = head_load & (stored == 6'd0) & accept;
  assign store_write     = accept & !load_from_push;
  assign store_read      = load_from_store;
  assign held_next       = held + {5'd0, accept} - {5'd0, pop};

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The entries have no reset. The head register keeps one because it
  // drives res_data.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [15:0] value;

    assign entry_write = store_write & (write_pointer == i);

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      res_valid     <= 1'b0;
      res_afull     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'd0, store_write};
      read_pointer  <= read_pointer + {4'd0, store_read};
      stored        <= stored + {5'd0, store_write} - {5'd0, store_read};
      if (head_load) begin
        res_valid <= load_from_store | load_from_push;
      end
      res_afull <= (held_next >= 6'd16);
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  vpa_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_from_store | load_from_push | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (load_from_store) begin
      res_data <= entries[read_pointer];
    end else begin
      res_data <= push_data;
    end
  end

endmodule
