// ============================================================================
// vpa_tile_status.sv  Tile error flag and link mask
// ============================================================================

module vpa_tile_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        state_write,
  input  logic [3:0]  state_index,
  input  logic [7:0]  state_data,
  input  logic [1:0]  link_underrun,
  input  logic [1:0][2:0] underrun_dir,
  input  logic [7:0]  tx_dropped,
  input  logic        send_clash,
  input  logic        result_dropped,
  input  logic        clear_error,
  output logic        sts_err
);

  logic [7:0] link_mask;
  logic       error_event;

  assign error_event = (link_underrun[0] & !link_mask[underrun_dir[0]])
                     | (link_underrun[1] & !link_mask[underrun_dir[1]])
                     | (|(tx_dropped & ~link_mask)) | send_clash | result_dropped;

  // A new error in the cycle of CLRERR is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_mask <= '0;
      sts_err   <= 1'b0;
    end else begin
      if (state_write & (state_index == 4'd5)) begin
        link_mask <= state_data;
      end
      if (error_event) begin
        sts_err <= 1'b1;
      end else if (clear_error) begin
        sts_err <= 1'b0;
      end
    end
  end

endmodule
