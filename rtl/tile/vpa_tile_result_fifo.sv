// ============================================================================
// vpa_tile_result_fifo.sv  Result FIFO with a two-entry output stage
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

  // Two output registers and a 30-entry body make the 32 entries. res_ready
  // arrives late in the cycle, so it steers only the output stage and
  // res_afull. The body refills the output stage from registered state.
  localparam int BODY_DEPTH = 30;

  logic [BODY_DEPTH-1:0][15:0] entries;
  logic [4:0]                  write_pointer;
  logic [4:0]                  read_pointer;
  logic [4:0]                  stored;
  logic [5:0]                  held;
  logic                        second_valid;
  logic [15:0]                 second_data;
  logic                        popped;
  logic [5:0]                  total;
  logic [5:0]                  total_kept;
  logic [5:0]                  total_popped;
  logic                        accept;
  logic                        body_to_output;
  logic                        push_to_output;
  logic                        enter;
  logic [15:0]                 enter_data;
  logic                        store_write;
  logic                        store_read;

  assign accept         = push & (total != 6'd32);
  assign dropped        = push & !accept;
  assign body_to_output = (stored != 5'd0) & !second_valid;
  assign push_to_output = accept & (stored == 5'd0) & !second_valid;
  assign enter          = body_to_output | push_to_output;
  assign enter_data     = body_to_output ? entries[read_pointer] : push_data;
  assign store_write    = accept & !push_to_output;
  assign store_read     = body_to_output;

  // ---------------------------------------------------------------------------
  // Body
  // ---------------------------------------------------------------------------

  // The entries have no reset. An entry is read only after it was written.
  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_entry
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
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == 5'(BODY_DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == 5'(BODY_DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
      end
      stored <= stored + {4'd0, store_write} - {4'd0, store_read};
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // res_valid and res_data are the first output register. The second is
  // valid only while the first is. Both outcomes of a pop are formed from
  // registers, and res_ready only picks one; with res_valid low the two
  // outcomes are equal, so res_ready needs no qualifier here.
  logic        valid_popped;
  logic        valid_kept;
  logic        second_kept;
  logic [15:0] data_popped;
  logic [15:0] data_kept;

  assign valid_popped = second_valid | enter;
  assign valid_kept   = res_valid | enter;
  assign second_kept  = second_valid | (enter & res_valid);
  assign data_popped  = second_valid ? second_data : enter_data;
  assign data_kept    = res_valid ? res_data : enter_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_data     <= '0;
      second_valid <= 1'b0;
    end else begin
      res_valid    <= res_ready ? valid_popped : valid_kept;
      res_data     <= res_ready ? data_popped : data_kept;
      second_valid <= res_ready ? 1'b0 : second_kept;
    end
  end

  // A pop leaves the second register unused, so it loads regardless
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_data <= '0;
    end else if (enter & res_valid) begin
      second_data <= enter_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Total count and almost full
  // ---------------------------------------------------------------------------

  // The count takes a pop one cycle late, from popped, so that res_ready
  // reaches only res_afull. The total held is held minus popped.
  assign total        = held - {5'd0, popped};
  assign total_kept   = total + {5'd0, accept};
  assign total_popped = total_kept - {5'd0, res_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= '0;
      popped    <= 1'b0;
      res_afull <= 1'b0;
    end else begin
      held      <= total_kept;
      popped    <= res_valid & res_ready;
      res_afull <= res_ready ? (total_popped >= 6'd16) : (total_kept >= 6'd16);
    end
  end

endmodule
