// ============================================================================
// vpa_array_reset_tb.sv  Four-state check of outputs after reset
// ============================================================================

`timescale 1ns / 100fs

// Control outputs of one tile, and its payloads while their valid is high
`define CHECK_LINK(t, d) \
  check(`"u_tile_``t``.link_``d``_tx_valid`", dut.u_tile_``t``.link_``d``_tx_valid, 1'b1); \
  check(`"u_tile_``t``.link_``d``_rx_stop`", dut.u_tile_``t``.link_``d``_rx_stop, 1'b1); \
  check(`"u_tile_``t``.link_``d``_tx_data`", dut.u_tile_``t``.link_``d``_tx_data, dut.u_tile_``t``.link_``d``_tx_valid);

`define CHECK_TILE(t) \
  check(`"u_tile_``t``.lsw_ready`", dut.u_tile_``t``.lsw_ready, 1'b1); \
  check(`"u_tile_``t``.res_valid`", dut.u_tile_``t``.res_valid, 1'b1); \
  check(`"u_tile_``t``.res_afull`", dut.u_tile_``t``.res_afull, 1'b1); \
  check(`"u_tile_``t``.sts_busy`", dut.u_tile_``t``.sts_busy, 1'b1); \
  check(`"u_tile_``t``.sts_err`", dut.u_tile_``t``.sts_err, 1'b1); \
  check(`"u_tile_``t``.sts_row_done`", dut.u_tile_``t``.sts_row_done, 1'b1); \
  check(`"u_tile_``t``.res_data`", dut.u_tile_``t``.res_data, dut.u_tile_``t``.res_valid); \
  `CHECK_LINK(t, n) \
  `CHECK_LINK(t, ne) \
  `CHECK_LINK(t, e) \
  `CHECK_LINK(t, se) \
  `CHECK_LINK(t, s) \
  `CHECK_LINK(t, sw) \
  `CHECK_LINK(t, w) \
  `CHECK_LINK(t, nw)

module vpa_array_reset_tb;

  localparam real HALF_PERIOD  = 0.4715;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ctl_clk;
  logic         ctl_rst_n;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [2:0]   m_axis_tdest;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  vpa_array dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process, so that a ctl_clk edge and its clk
  // edge fall in the same time step and neither domain sees the other's
  // update early.
  initial begin
    clk     = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk     = 1'b1;
      ctl_clk = 1'b1;
      #(HALF_PERIOD);
      clk     = 1'b0;
      #(HALF_PERIOD);
      clk     = 1'b1;
      #(HALF_PERIOD);
      clk     = 1'b0;
      ctl_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    cycle;
  int    samples;
  int    failures;
  string unknown_name [$];
  int    unknown_first [$];
  int    unknown_count [$];

  // Each unknown output is listed once, with its first cycle and its count
  task automatic check(input string name, input logic [127:0] value, input logic valid);
    samples++;
    if ((valid !== 1'b1) || !$isunknown(value)) begin
      return;
    end
    failures++;
    for (int index = 0; index < unknown_name.size(); index++) begin
      if (unknown_name[index] == name) begin
        unknown_count[index]++;
        return;
      end
    end
    unknown_name.push_back(name);
    unknown_first.push_back(cycle);
    unknown_count.push_back(1);
  endtask

  // Every output of the top and of each tile except scan_out, which carries
  // flop contents. Payloads count only while their valid is high.
  task automatic check_outputs();
    check("s_axis_tready", s_axis_tready, 1'b1);
    check("m_axis_tvalid", m_axis_tvalid, 1'b1);
    check("s_axil_awready", s_axil_awready, 1'b1);
    check("s_axil_wready", s_axil_wready, 1'b1);
    check("s_axil_bvalid", s_axil_bvalid, 1'b1);
    check("s_axil_arready", s_axil_arready, 1'b1);
    check("s_axil_rvalid", s_axil_rvalid, 1'b1);
    check("irq", irq, 1'b1);
    check("m_axis_tdata", m_axis_tdata, m_axis_tvalid);
    check("m_axis_tlast", m_axis_tlast, m_axis_tvalid);
    check("m_axis_tuser", m_axis_tuser, m_axis_tvalid);
    check("m_axis_tdest", m_axis_tdest, m_axis_tvalid);
    check("s_axil_bresp", s_axil_bresp, s_axil_bvalid);
    check("s_axil_rdata", s_axil_rdata, s_axil_rvalid);
    check("s_axil_rresp", s_axil_rresp, s_axil_rvalid);
    `CHECK_TILE(0)
    `CHECK_TILE(1)
    `CHECK_TILE(2)
    `CHECK_TILE(3)
    `CHECK_TILE(4)
    `CHECK_TILE(5)
    `CHECK_TILE(6)
    `CHECK_TILE(7)
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string skip;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip)) begin
      skip = "none";
    end

    // Idle inputs, functional mode
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    // A skipped reset is held released from the start
    rst_n     = (skip == "core" || skip == "both");
    ctl_rst_n = (skip == "control" || skip == "both");

    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(HALF_PERIOD / 2);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end

    for (int index = 0; index < unknown_name.size(); index++) begin
      $display("FAIL  %s unknown from cycle %0d after release, in %0d of %0d cycles",
               unknown_name[index], unknown_first[index], unknown_count[index], CHECK_CYCLES);
    end
    $display("reset_x: skip_reset=%s, %0d samples over %0d cycles, %0d unknown", skip, samples, CHECK_CYCLES, failures);
    if (failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
