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

  logic [63:0] s1_uop;
  logic [63:0] pe_uop;
  logic [11:0] next_access;
  logic        next_load;
  logic        s1_exec;
  logic        s1_state;
  logic [2:0]  next_win_off;
  logic        exec_issue;
  logic        cfg_write;
  logic        reg_write;
  logic        state_write;
  logic        clear_error;
  logic        link_underrun;
  logic        reads_link;
  logic        rx_empty;
  logic        tx_full_risk;

  vpa_tile_issue u_issue (
    .clk           (clk),
    .rst_n         (reset_issue_n),
    .scan_en       (scan_en),
    .uop_valid     (uop_valid),
    .uop_data      (uop_data),
    .uop_load      (uop_load),
    .uop_addr      (uop_addr),
    .uop_sel       (uop_sel),
    .uop_hold      (uop_hold),
    .reads_link    (reads_link),
    .rx_empty      (rx_empty),
    .tx_full_risk  (tx_full_risk),
    .s1_uop        (s1_uop),
    .pe_uop        (pe_uop),
    .next_access   (next_access),
    .next_load     (next_load),
    .next_win_off  (next_win_off),
    .s1_exec       (s1_exec),
    .s1_state      (s1_state),
    .exec_issue    (exec_issue),
    .cfg_write     (cfg_write),
    .reg_write     (reg_write),
    .state_write   (state_write),
    .clear_error   (clear_error),
    .link_underrun (link_underrun),
    .sts_busy      (sts_busy)
  );

  // ---------------------------------------------------------------------------
  // Line store and windows
  // ---------------------------------------------------------------------------

  logic        post_valid;
  logic [31:0] post_value;
  logic        post_res_push;
  logic        post_tx_en;
  logic [2:0]  post_tx_dir;
  logic        post_pack_en;
  logic        land_valid;
  logic [2:0]  land_lane;
  logic [63:0] read_data;
  logic [71:0] window_a;
  logic [71:0] window_b;

  vpa_tile_line_store u_line_store (
    .clk          (clk),
    .rst_n        (reset_line_store_n),
    .scan_en      (scan_en),
    .lsw_valid    (lsw_valid),
    .lsw_addr     (lsw_addr),
    .lsw_data     (lsw_data),
    .lsw_last     (lsw_last),
    .lsw_ready    (lsw_ready),
    .s1_uop       (s1_uop),
    .exec_issue   (exec_issue),
    .state_write  (state_write),
    .s1_exec      (s1_exec),
    .s1_state     (s1_state),
    .next_access  (next_access),
    .next_load    (next_load),
    .pack_shift   (post_valid & post_pack_en),
    .pack_byte    (post_value[7:0]),
    .land_valid   (land_valid),
    .land_lane    (land_lane),
    .read_data    (read_data),
    .sts_row_done (sts_row_done)
  );

  vpa_tile_window u_window (
    .clk          (clk),
    .rst_n        (reset_line_store_n),
    .scan_en      (scan_en),
    .advance      (s1_exec ? s1_uop[39:38] : 2'd0),
    .go           (exec_issue),
    .land_valid   (land_valid),
    .land_lane    (land_lane),
    .land_data    (read_data),
    .next_win_off (next_win_off),
    .next_load    (next_load),
    .window_a     (window_a),
    .window_b     (window_b)
  );

  // ---------------------------------------------------------------------------
  // PE datapath
  // ---------------------------------------------------------------------------

  logic [31:0] link_head;

  vpa_tile_pe u_pe (
    .clk           (clk),
    .rst_n         (reset_pe_n),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_index     (pe_uop[52:48]),
    .cfg_data      (pe_uop[31:0]),
    .reg_write     (reg_write),
    .reg_index     (pe_uop[51:48]),
    .reg_data      (pe_uop[31:0]),
    .issue         (exec_issue),
    .issue_uop     (pe_uop),
    .window_a      (window_a),
    .window_b      (window_b),
    .link_head     (link_head),
    .reads_link    (reads_link),
    .post_valid    (post_valid),
    .post_value    (post_value),
    .post_res_push (post_res_push),
    .post_tx_en    (post_tx_en),
    .post_tx_dir   (post_tx_dir),
    .post_pack_en  (post_pack_en)
  );

  // ---------------------------------------------------------------------------
  // Router
  // ---------------------------------------------------------------------------

  logic tx_dropped;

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
    .s1_uop       (s1_uop),
    .exec_issue   (exec_issue),
    .link_head    (link_head),
    .rx_empty     (rx_empty),
    .tx_full_risk (tx_full_risk),
    .post_valid   (post_valid),
    .post_tx_en   (post_tx_en),
    .post_tx_dir  (post_tx_dir),
    .post_value   (post_value),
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
    .push      (post_valid & post_res_push),
    .push_data (post_value[15:0]),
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
    .underrun_dir   (s1_uop[33:31]),
    .tx_dropped     (tx_dropped),
    .result_dropped (result_dropped),
    .clear_error    (clear_error),
    .sts_err        (sts_err)
  );

endmodule
