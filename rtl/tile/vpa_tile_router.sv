// ============================================================================
// vpa_tile_router.sv  Eight-direction link router
// ============================================================================

module vpa_tile_router #(
  parameter int LINK_DEPTH = 2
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

  input  logic [1:0][2:0]  link_dir,
  input  logic [7:0]       link_pop,
  input  logic             exec_issue,
  output logic [1:0][31:0] link_head,
  output logic [1:0]       link_empty,

  input  logic [7:0]       read_mask,
  input  logic [7:0]       send_mask,
  output logic             link_wait,

  input  logic [1:0][7:0]  send_hot,
  input  logic [1:0][31:0] send_value,
  output logic [7:0]       tx_dropped
);

  // Sends issued in the previous six cycles are still in the pipeline
  localparam int TX_FLIGHT = 6;

  logic [7:0]       rx_not_empty;
  logic [7:0][31:0] rx_head;
  logic [7:0]       pop;
  logic [7:0]       push;
  logic [7:0][31:0] push_data;
  logic [7:0]       dropped;
  logic [7:0][3:0]  occupancy_kept;
  logic [7:0][3:0]  occupancy_left;

  // ---------------------------------------------------------------------------
  // Receive side
  // ---------------------------------------------------------------------------

  // LINK0 and LINK1 naming one direction read the same head and pop it
  // once. The pops arrive decoded by direction from a register.
  for (genvar k = 0; k < 2; k++) begin : g_head
    assign link_empty[k] = !rx_not_empty[link_dir[k]];
    assign link_head[k]  = rx_not_empty[link_dir[k]] ? rx_head[link_dir[k]] : 32'd0;
  end

  assign pop = link_pop & {8{exec_issue}};

  // ---------------------------------------------------------------------------
  // Transmit side
  // ---------------------------------------------------------------------------

  // Send 1 is already dropped from a direction that send 0 takes
  for (genvar d = 0; d < 8; d++) begin : g_link
    // Transmit depth: 6 words on n and s, the register alone elsewhere
    localparam int TX_DEPTH = ((d == 0) || (d == 4)) ? 6 : 1;

    assign push[d]      = send_hot[0][d] | send_hot[1][d];
    assign push_data[d] = send_hot[1][d] ? send_value[1] : send_value[0];

    vpa_link_fifo #(
      .DEPTH (LINK_DEPTH)
    ) u_rx (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rx_valid[d]),
      .push_data (rx_data[d]),
      .pop       (pop[d]),
      .head      (rx_head[d]),
      .not_empty (rx_not_empty[d]),
      .full      (rx_stop[d]),
      .count     ()
    );

    vpa_link_tx #(
      .DEPTH (TX_DEPTH)
    ) u_tx (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push           (push[d]),
      .push_data      (push_data[d]),
      .dropped        (dropped[d]),
      .occupancy_kept (occupancy_kept[d]),
      .occupancy_left (occupancy_left[d]),
      .tx_valid       (tx_valid[d]),
      .tx_data        (tx_data[d]),
      .tx_stop        (tx_stop[d])
    );
  end

  assign tx_dropped = dropped;

  // ---------------------------------------------------------------------------
  // Transmit words in flight and loop-mode wait
  // ---------------------------------------------------------------------------

  // Row k of the flight register holds the directions sent by the micro-op
  // issued k cycles ago. The word of row 6 is pushed in this cycle and is not
  // yet counted in the occupancy. The full risk of each direction is formed
  // for the next cycle and registered, so that the wait into S1 reads only
  // flops and the direction masks of the S1 micro-op. The issue of this
  // cycle and tx_stop select between the four sums last.
  logic [7:0]                issue_hot;
  logic [TX_FLIGHT:1][7:0]   flight;
  logic [7:0][2:0]           flight_count;
  logic [7:0][2:0]           flight_idle;
  logic [7:0][2:0]           flight_issued;
  logic [7:0]                full_risk;
  logic [7:0]                full_risk_next;

  assign issue_hot = send_mask & {8{exec_issue}};

  for (genvar d = 0; d < 8; d++) begin : g_risk
    localparam int TX_DEPTH = ((d == 0) || (d == 4)) ? 6 : 1;

    logic risk_kept_idle;
    logic risk_kept_issued;
    logic risk_left_idle;
    logic risk_left_issued;

    assign flight_idle[d]   = flight_count[d] - {2'd0, flight[TX_FLIGHT][d]};
    assign flight_issued[d] = flight_idle[d] + 3'd1;

    assign risk_kept_idle   = ({1'b0, flight_idle[d]} + occupancy_kept[d]) >= 4'(TX_DEPTH);
    assign risk_kept_issued = ({1'b0, flight_issued[d]} + occupancy_kept[d]) >= 4'(TX_DEPTH);
    assign risk_left_idle   = ({1'b0, flight_idle[d]} + occupancy_left[d]) >= 4'(TX_DEPTH);
    assign risk_left_issued = ({1'b0, flight_issued[d]} + occupancy_left[d]) >= 4'(TX_DEPTH);

    assign full_risk_next[d] = tx_stop[d] ? (issue_hot[d] ? risk_kept_issued : risk_kept_idle)
                                          : (issue_hot[d] ? risk_left_issued : risk_left_idle);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight       <= '0;
      flight_count <= '0;
      full_risk    <= '0;
    end else begin
      flight <= {flight[TX_FLIGHT-1:1], issue_hot};
      for (int d = 0; d < 8; d++) begin
        flight_count[d] <= issue_hot[d] ? flight_issued[d] : flight_idle[d];
      end
      full_risk <= full_risk_next;
    end
  end

  // The masks name the directions that the S1 micro-op reads or pops and
  // those that it sends to
  assign link_wait = |((read_mask & ~rx_not_empty) | (send_mask & full_risk));

endmodule
