// ============================================================================
// vpa_tile.sv  Gondar-VPA processing-element tile
// ============================================================================

module vpa_tile #(
  parameter int LINK_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        uop_valid,
  input  logic [63:0] uop_data,
  input  logic        uop_load,
  input  logic [2:0]  uop_addr,
  input  logic        uop_sel,
  input  logic        uop_hold,

  input  logic        lsw_valid,
  input  logic [7:0]  lsw_addr,
  input  logic [63:0] lsw_data,
  input  logic        lsw_last,
  output logic        lsw_ready,

  output logic        res_valid,
  output logic [15:0] res_data,
  input  logic        res_ready,
  output logic        res_afull,

  output logic        sts_busy,
  output logic        sts_err,
  output logic        sts_row_done,

  output logic        link_n_tx_valid,
  output logic [31:0] link_n_tx_data,
  input  logic        link_n_tx_stop,
  input  logic        link_n_rx_valid,
  input  logic [31:0] link_n_rx_data,
  output logic        link_n_rx_stop,

  output logic        link_ne_tx_valid,
  output logic [31:0] link_ne_tx_data,
  input  logic        link_ne_tx_stop,
  input  logic        link_ne_rx_valid,
  input  logic [31:0] link_ne_rx_data,
  output logic        link_ne_rx_stop,

  output logic        link_e_tx_valid,
  output logic [31:0] link_e_tx_data,
  input  logic        link_e_tx_stop,
  input  logic        link_e_rx_valid,
  input  logic [31:0] link_e_rx_data,
  output logic        link_e_rx_stop,

  output logic        link_se_tx_valid,
  output logic [31:0] link_se_tx_data,
  input  logic        link_se_tx_stop,
  input  logic        link_se_rx_valid,
  input  logic [31:0] link_se_rx_data,
  output logic        link_se_rx_stop,

  output logic        link_s_tx_valid,
  output logic [31:0] link_s_tx_data,
  input  logic        link_s_tx_stop,
  input  logic        link_s_rx_valid,
  input  logic [31:0] link_s_rx_data,
  output logic        link_s_rx_stop,

  output logic        link_sw_tx_valid,
  output logic [31:0] link_sw_tx_data,
  input  logic        link_sw_tx_stop,
  input  logic        link_sw_rx_valid,
  input  logic [31:0] link_sw_rx_data,
  output logic        link_sw_rx_stop,

  output logic        link_w_tx_valid,
  output logic [31:0] link_w_tx_data,
  input  logic        link_w_tx_stop,
  input  logic        link_w_rx_valid,
  input  logic [31:0] link_w_rx_data,
  output logic        link_w_rx_stop,

  output logic        link_nw_tx_valid,
  output logic [31:0] link_nw_tx_data,
  input  logic        link_nw_tx_stop,
  input  logic        link_nw_rx_valid,
  input  logic [31:0] link_nw_rx_data,
  output logic        link_nw_rx_stop
);

  // Scan chains are stitched in the flow
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Link port arrays (index is the direction code)
  // ---------------------------------------------------------------------------

  logic [7:0]       rx_valid;
  logic [7:0][31:0] rx_data;
  logic [7:0]       rx_stop;
  logic [7:0]       tx_valid;
  logic [7:0][31:0] tx_data;
  logic [7:0]       tx_stop;

  assign rx_valid = {link_nw_rx_valid, link_w_rx_valid, link_sw_rx_valid, link_s_rx_valid,
                     link_se_rx_valid, link_e_rx_valid, link_ne_rx_valid, link_n_rx_valid};
  assign rx_data  = {link_nw_rx_data, link_w_rx_data, link_sw_rx_data, link_s_rx_data,
                     link_se_rx_data, link_e_rx_data, link_ne_rx_data, link_n_rx_data};
  assign tx_stop  = {link_nw_tx_stop, link_w_tx_stop, link_sw_tx_stop, link_s_tx_stop,
                     link_se_tx_stop, link_e_tx_stop, link_ne_tx_stop, link_n_tx_stop};

  assign link_n_rx_stop    = rx_stop[0];
  assign link_ne_rx_stop   = rx_stop[1];
  assign link_e_rx_stop    = rx_stop[2];
  assign link_se_rx_stop   = rx_stop[3];
  assign link_s_rx_stop    = rx_stop[4];
  assign link_sw_rx_stop   = rx_stop[5];
  assign link_w_rx_stop    = rx_stop[6];
  assign link_nw_rx_stop   = rx_stop[7];

  assign link_n_tx_valid   = tx_valid[0];
  assign link_ne_tx_valid  = tx_valid[1];
  assign link_e_tx_valid   = tx_valid[2];
  assign link_se_tx_valid  = tx_valid[3];
  assign link_s_tx_valid   = tx_valid[4];
  assign link_sw_tx_valid  = tx_valid[5];
  assign link_w_tx_valid   = tx_valid[6];
  assign link_nw_tx_valid  = tx_valid[7];

  assign link_n_tx_data    = tx_data[0];
  assign link_ne_tx_data   = tx_data[1];
  assign link_e_tx_data    = tx_data[2];
  assign link_se_tx_data   = tx_data[3];
  assign link_s_tx_data    = tx_data[4];
  assign link_sw_tx_data   = tx_data[5];
  assign link_w_tx_data    = tx_data[6];
  assign link_nw_tx_data   = tx_data[7];

  // ---------------------------------------------------------------------------
  // Reset registers
  // ---------------------------------------------------------------------------

  // rst_n arrives late from the top and reaches every flop, so it is
  // registered once at the pin for each major unit. The tile leaves reset
  // one cycle after rst_n rises.
  logic reset_issue_n;
  logic reset_line_store_n;
  logic reset_pe_n;
  logic reset_router_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_issue_n      <= 1'b0;
      reset_line_store_n <= 1'b0;
      reset_pe_n         <= 1'b0;
      reset_router_n     <= 1'b0;
    end else begin
      reset_issue_n      <= 1'b1;
      reset_line_store_n <= 1'b1;
      reset_pe_n         <= 1'b1;
      reset_router_n     <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Enable bits of the micro-op or the enable entry
  localparam int EN_RX_POP_0 = 0;
  localparam int EN_RX_POP_1 = 1;

  logic [63:0]      s1_uop;
  logic [63:0]      pe_uop;
  logic [21:0]      s1_slot;
  logic [6:0]       s1_enable;
  logic [12:0]      next_access;
  logic [63:0]      next_uop;
  logic [6:0]       next_enable;
  logic             next_load;
  logic             s1_exec;
  logic             s1_from_loop;
  logic             s1_state;
  logic [3:0]       next_win_pos;
  logic             exec_issue;
  logic             cfg_write;
  logic             cfg_in_s1;
  logic             reg_write;
  logic             state_write;
  logic             clear_error;
  logic [1:0]       reads_link;
  logic [1:0]       link_read;
  logic [1:0][2:0]  link_dir;
  logic [1:0][31:0] link_head;
  logic [1:0]       link_empty;
  logic [1:0]       link_underrun;
  logic [7:0]       read_mask;
  logic [7:0]       send_mask;
  logic [7:0]       link_pop;
  logic             link_wait;

  // A pop counts as a read of its link
  assign link_read     = reads_link | {s1_enable[EN_RX_POP_1], s1_enable[EN_RX_POP_0]};
  assign link_underrun = {2{exec_issue & !s1_from_loop}} & link_read & link_empty;

  vpa_tile_issue u_issue (
    .clk             (clk),
    .rst_n           (reset_issue_n),
    .scan_en         (scan_en),
    .uop_valid       (uop_valid),
    .uop_data        (uop_data),
    .uop_load        (uop_load),
    .uop_addr        (uop_addr),
    .uop_sel         (uop_sel),
    .uop_hold        (uop_hold),
    .link_wait       (link_wait),
    .s1_uop          (s1_uop),
    .pe_uop          (pe_uop),
    .s1_slot         (s1_slot),
    .s1_enable       (s1_enable),
    .next_access     (next_access),
    .next_uop        (next_uop),
    .next_enable     (next_enable),
    .next_load       (next_load),
    .next_win_pos    (next_win_pos),
    .s1_exec         (s1_exec),
    .s1_from_loop    (s1_from_loop),
    .s1_state        (s1_state),
    .exec_issue      (exec_issue),
    .cfg_write       (cfg_write),
    .cfg_in_s1       (cfg_in_s1),
    .reg_write       (reg_write),
    .state_write     (state_write),
    .clear_error     (clear_error),
    .sts_busy        (sts_busy)
  );

  // ---------------------------------------------------------------------------
  // Line store and windows
  // ---------------------------------------------------------------------------

  logic             push_valid;
  logic [15:0]      push_value;
  logic [1:0][7:0]  send_hot;
  logic [1:0][31:0] send_value;
  logic             send_clash;
  logic [1:0]       pack_shift;
  logic [1:0]       pack_four_bit;
  logic [1:0][7:0]  pack_element;
  logic             land_valid;
  logic [2:0]       land_lane;
  logic [63:0]      read_data;
  logic             through_valid;
  logic [2:0]       through_lane;
  logic [63:0]      through_data;
  logic [5:0]       window_mode;
  logic [71:0]      window_a;
  logic [71:0]      window_b;

  vpa_tile_line_store u_line_store (
    .clk           (clk),
    .rst_n         (reset_line_store_n),
    .scan_en       (scan_en),
    .lsw_valid     (lsw_valid),
    .lsw_addr      (lsw_addr),
    .lsw_data      (lsw_data),
    .lsw_last      (lsw_last),
    .lsw_ready     (lsw_ready),
    .s1_uop        (s1_uop),
    .s1_slot       (s1_slot),
    .exec_issue    (exec_issue),
    .state_write   (state_write),
    .s1_exec       (s1_exec),
    .s1_state      (s1_state),
    .next_access   (next_access),
    .next_load     (next_load),
    .pack_shift    (pack_shift),
    .pack_four_bit (pack_four_bit),
    .pack_element  (pack_element),
    .land_valid    (land_valid),
    .land_lane     (land_lane),
    .read_data     (read_data),
    .through_valid (through_valid),
    .through_lane  (through_lane),
    .through_data  (through_data),
    .sts_row_done  (sts_row_done)
  );

  vpa_tile_window u_window (
    .clk           (clk),
    .rst_n         (reset_line_store_n),
    .scan_en       (scan_en),
    .advance_a     (s1_exec ? s1_slot[19:18] : 2'd0),
    .advance_b     (s1_exec ? s1_slot[21:20] : 2'd0),
    .go            (exec_issue),
    .land_valid    (land_valid),
    .land_lane     (land_lane),
    .land_data     (read_data),
    .through_valid (through_valid),
    .through_lane  (through_lane),
    .through_data  (through_data),
    .s1_state      (s1_state),
    .state_write   (state_write),
    .state_index   (s1_uop[51:48]),
    .state_data    (s1_uop[5:0]),
    .next_win_pos  (next_win_pos),
    .next_load     (next_load),
    .window_mode   (window_mode),
    .window_a      (window_a),
    .window_b      (window_b)
  );

  // ---------------------------------------------------------------------------
  // PE datapath
  // ---------------------------------------------------------------------------

  vpa_tile_pe u_pe (
    .clk           (clk),
    .rst_n         (reset_pe_n),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_in_s1     (cfg_in_s1),
    .cfg_index     (pe_uop[53:48]),
    .cfg_data      (pe_uop[31:0]),
    .reg_write     (reg_write),
    .reg_index     (pe_uop[51:48]),
    .reg_data      (pe_uop[31:0]),
    .issue         (exec_issue),
    .issue_uop     (pe_uop),
    .issue_enable  (s1_enable),
    .window_a      (window_a),
    .window_b      (window_b),
    .window_mode   (window_mode),
    .link_head     (link_head),
    .next_uop      (next_uop),
    .next_enable   (next_enable),
    .next_load     (next_load),
    .link_dir      (link_dir),
    .reads_link    (reads_link),
    .send_dir      (),
    .read_mask     (read_mask),
    .send_mask     (send_mask),
    .link_pop      (link_pop),
    .push_valid    (push_valid),
    .push_value    (push_value),
    .send_hot      (send_hot),
    .send_value    (send_value),
    .send_clash    (send_clash),
    .pack_shift    (pack_shift),
    .pack_four_bit (pack_four_bit),
    .pack_element  (pack_element)
  );

  // ---------------------------------------------------------------------------
  // Router
  // ---------------------------------------------------------------------------

  logic [7:0] tx_dropped;

  vpa_tile_router #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_router (
    .clk          (clk),
    .rst_n        (reset_router_n),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_stop      (rx_stop),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_stop      (tx_stop),
    .link_dir     (link_dir),
    .link_pop     (link_pop),
    .link_head    (link_head),
    .link_empty   (link_empty),
    .exec_issue   (exec_issue),
    .read_mask    (read_mask),
    .send_mask    (send_mask),
    .link_wait    (link_wait),
    .send_hot     (send_hot),
    .send_value   (send_value),
    .tx_dropped   (tx_dropped)
  );

  // ---------------------------------------------------------------------------
  // Results and status
  // ---------------------------------------------------------------------------

  logic result_dropped;

  vpa_tile_result_fifo u_result_fifo (
    .clk       (clk),
    .rst_n     (reset_router_n),
    .scan_en   (scan_en),
    .push      (push_valid),
    .push_data (push_value),
    .dropped   (result_dropped),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .res_afull (res_afull)
  );

  vpa_tile_status u_status (
    .clk            (clk),
    .rst_n          (reset_issue_n),
    .state_write    (state_write),
    .state_index    (s1_uop[51:48]),
    .state_data     (s1_uop[7:0]),
    .link_underrun  (link_underrun),
    .underrun_dir   (link_dir),
    .tx_dropped     (tx_dropped),
    .send_clash     (send_clash),
    .result_dropped (result_dropped),
    .clear_error    (clear_error),
    .sts_err        (sts_err)
  );

endmodule
