// ============================================================================
// vpa_tile_router.sv  Eight-direction link router
// ============================================================================

module vpa_tile_router #(
  parameter int LINK_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       rx_valid,
  input  logic [7:0][31:0] rx_data,
  output logic [7:0]       rx_stop,
  output logic [7:0]       tx_valid,
  output logic [7:0][31:0] tx_data,
  input  logic [7:0]       tx_stop,

  input  logic [63:0]      s1_uop,
  input  logic             exec_issue,
  output logic [31:0]      link_head,
  output logic             rx_empty,
  output logic             tx_full_risk,

  input  logic             post_valid,
  input  logic             post_tx_en,
  input  logic [2:0]       post_tx_dir,
  input  logic [31:0]      post_value,
  output logic             tx_dropped
);

  // Words a transmit path holds, register included. Eight covers the six
  // micro-ops between issue and post, the word in the register and the
  // one being issued, so a stream of one word a cycle never waits.
  localparam int TX_DEPTH  = 8;
  localparam int TX_FLIGHT = 6;

  logic [2:0]             rx_dir;
  logic                   rx_pop;
  logic [2:0]             tx_dir;
  logic                   tx_en;
  logic [7:0]             rx_not_empty;
  logic [7:0][31:0]       rx_head;
  logic [7:0]             pop;
  logic [7:0]             push;
  logic [7:0]             dropped;
  logic [7:0][3:0]        occupancy;

  assign rx_dir = s1_uop[33:31];
  assign rx_pop = s1_uop[34];
  assign tx_en  = s1_uop[30];
  assign tx_dir = s1_uop[29:27];

  // ---------------------------------------------------------------------------
  // Receive side
  // ---------------------------------------------------------------------------

  assign rx_empty  = !rx_not_empty[rx_dir];
  assign link_head = rx_not_empty[rx_dir] ? rx_head[rx_dir] : 32'd0;

  always_comb begin
    pop = '0;
    pop[rx_dir] = exec_issue & rx_pop;
  end

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_n (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[0]),
    .push_data (rx_data[0]),
    .pop       (pop[0]),
    .head      (rx_head[0]),
    .not_empty (rx_not_empty[0]),
    .full      (rx_stop[0]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_ne (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[1]),
    .push_data (rx_data[1]),
    .pop       (pop[1]),
    .head      (rx_head[1]),
    .not_empty (rx_not_empty[1]),
    .full      (rx_stop[1]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_e (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[2]),
    .push_data (rx_data[2]),
    .pop       (pop[2]),
    .head      (rx_head[2]),
    .not_empty (rx_not_empty[2]),
    .full      (rx_stop[2]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_se (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[3]),
    .push_data (rx_data[3]),
    .pop       (pop[3]),
    .head      (rx_head[3]),
    .not_empty (rx_not_empty[3]),
    .full      (rx_stop[3]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_s (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[4]),
    .push_data (rx_data[4]),
    .pop       (pop[4]),
    .head      (rx_head[4]),
    .not_empty (rx_not_empty[4]),
    .full      (rx_stop[4]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_sw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[5]),
    .push_data (rx_data[5]),
    .pop       (pop[5]),
    .head      (rx_head[5]),
    .not_empty (rx_not_empty[5]),
    .full      (rx_stop[5]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[6]),
    .push_data (rx_data[6]),
    .pop       (pop[6]),
    .head      (rx_head[6]),
    .not_empty (rx_not_empty[6]),
    .full      (rx_stop[6]),
    .count     ()
  );

  vpa_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) u_rx_nw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_valid[7]),
    .push_data (rx_data[7]),
    .pop       (pop[7]),
    .head      (rx_head[7]),
    .not_empty (rx_not_empty[7]),
    .full      (rx_stop[7]),
    .count     ()
  );

  // ---------------------------------------------------------------------------
  // Transmit side
  // ---------------------------------------------------------------------------

  always_comb begin
    push = '0;
    push[post_tx_dir] = post_valid & post_tx_en;
  end

  assign tx_dropped = |dropped;

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_n (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[0]),
    .push_data (post_value),
    .dropped   (dropped[0]),
    .occupancy (occupancy[0]),
    .tx_valid  (tx_valid[0]),
    .tx_data   (tx_data[0]),
    .tx_stop   (tx_stop[0])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_ne (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[1]),
    .push_data (post_value),
    .dropped   (dropped[1]),
    .occupancy (occupancy[1]),
    .tx_valid  (tx_valid[1]),
    .tx_data   (tx_data[1]),
    .tx_stop   (tx_stop[1])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_e (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[2]),
    .push_data (post_value),
    .dropped   (dropped[2]),
    .occupancy (occupancy[2]),
    .tx_valid  (tx_valid[2]),
    .tx_data   (tx_data[2]),
    .tx_stop   (tx_stop[2])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_se (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[3]),
    .push_data (post_value),
    .dropped   (dropped[3]),
    .occupancy (occupancy[3]),
    .tx_valid  (tx_valid[3]),
    .tx_data   (tx_data[3]),
    .tx_stop   (tx_stop[3])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_s (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[4]),
    .push_data (post_value),
    .dropped   (dropped[4]),
    .occupancy (occupancy[4]),
    .tx_valid  (tx_valid[4]),
    .tx_data   (tx_data[4]),
    .tx_stop   (tx_stop[4])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_sw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[5]),
    .push_data (post_value),
    .dropped   (dropped[5]),
    .occupancy (occupancy[5]),
    .tx_valid  (tx_valid[5]),
    .tx_data   (tx_data[5]),
    .tx_stop   (tx_stop[5])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[6]),
    .push_data (post_value),
    .dropped   (dropped[6]),
    .occupancy (occupancy[6]),
    .tx_valid  (tx_valid[6]),
    .tx_data   (tx_data[6]),
    .tx_stop   (tx_stop[6])
  );

  vpa_link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_tx_nw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push[7]),
    .push_data (post_value),
    .dropped   (dropped[7]),
    .occupancy (occupancy[7]),
    .tx_valid  (tx_valid[7]),
    .tx_data   (tx_data[7]),
    .tx_stop   (tx_stop[7])
  );

  // ---------------------------------------------------------------------------
  // Transmit words in flight
  // ---------------------------------------------------------------------------

  // Stage k holds the micro-op issued k cycles ago. The word of stage 6 is
  // posted in this cycle and is not yet counted in the occupancy. The
  // per-direction counts are kept as registers, so that only the final
  // select by tx_dir lies on the wait path into S1.
  logic [TX_FLIGHT:1]      flight_valid;
  logic [TX_FLIGHT:1][2:0] flight_dir;
  logic [7:0][2:0]         flight_count;
  logic [7:0]              full_risk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_dir   <= '0;
      flight_count <= '0;
    end else begin
      flight_valid <= {flight_valid[TX_FLIGHT-1:1], exec_issue & tx_en};
      flight_dir   <= {flight_dir[TX_FLIGHT-1:1], tx_dir};
      for (int d = 0; d < 8; d++) begin
        flight_count[d] <= flight_count[d]
                           + {2'd0, exec_issue & tx_en & (tx_dir == 3'(d))}
                           - {2'd0, flight_valid[TX_FLIGHT] & (flight_dir[TX_FLIGHT] == 3'(d))};
      end
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_risk
    assign full_risk[d] = ({1'b0, flight_count[d]} + occupancy[d]) >= 4'(TX_DEPTH);
  end

  assign tx_full_risk = full_risk[tx_dir];

endmodule
