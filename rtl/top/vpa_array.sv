// ============================================================================
// vpa_array.sv  Gondar-VPA top level
// ============================================================================

module vpa_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,

  // Pixel input
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Result output
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic [2:0]   m_axis_tdest,

  // Control
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic       control_rst_n;
  logic       core_ready_control;
  logic       core_ready_sampled;
  logic       run_rst_n;
  logic [7:0] tile_rst_n;

  vpa_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vpa_reset_sync u_control_reset (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  // Every unit of the core domain registers the core reset once for itself,
  // so that the synchronizer's net carries only these copies, the fences'
  // row copies and the gate that adds the ABORT clear (run_rst_n). All units
  // leave reset on the same edge, one cycle after the synchronizer.
  // Synthesis would merge the equal flops, so each copy is kept.
  logic status_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    status_rst_n <= core_rst_n;
  end

  // Core reset seen by the control domain; its output falls with rst_n
  vpa_reset_sync u_core_reset_control (
    .clk       (ctl_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready_control)
  );

  // The AXI4-Lite readies and the microcode window follow this copy, so
  // that a core reset stops the slave on a ctl_clk edge instead of in the
  // middle of a cycle, where a host could see a ready that the slave did not
  // act on. It has no asynchronous clear for the same reason.
  always_ff @(posedge ctl_clk) begin
    core_ready_sampled <= core_ready_control;
  end

  // ==========================================================================
  // ABORT clear
  // ==========================================================================

  // ABORT returns the run state to its state after rst_n through the reset
  // copies of the units and tiles that hold it, which then see a reset of
  // CLEAR_CYCLES cycles. The sequencer's microcode window, the phase and
  // event registers and the control domain keep running. The clear starts
  // from a clk register, so it is timed as an ordinary path.
  localparam int CLEAR_CYCLES = 4;

  logic       abort_now;
  logic       run_clear;
  logic [1:0] clear_left;

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      clear_left <= '0;
      run_clear  <= 1'b0;
    end else begin
      if (abort_now) begin
        clear_left <= 2'(CLEAR_CYCLES - 1);
      end else if (clear_left != 2'd0) begin
        clear_left <= clear_left - 2'd1;
      end
      run_clear <= abort_now | (clear_left != 2'd0);
    end
  end

  assign run_rst_n = core_rst_n & !run_clear;

  // ==========================================================================
  // Control domain
  // ==========================================================================

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        request_done;
  logic [1:0]  request_response;
  logic [31:0] request_read_data;

  logic        start_strobe;
  logic        abort_strobe;
  logic        ucode_request;
  logic        ucode_write;
  logic [7:0]  ucode_address;
  logic [63:0] ucode_write_data;
  logic [7:0]  start_pc;
  logic [12:0] row_width;
  logic [9:0]  strip_width;
  logic [2:0]  apron;
  logic [3:0]  strips;
  logic [18:0] raw_layout;
  logic        res_format;
  logic [12:0] rows;
  logic [9:0]  out_width;
  logic [7:0]  strip_tiles;
  logic [7:0]  result_tiles;
  logic [31:0] thresh0;
  logic [31:0] thresh1;

  logic        running;
  logic        accepting;
  logic        run_status;
  logic [7:0]  tile_busy;
  logic        link_error;
  logic [2:0]  core_events;
  logic [2:0]  core_events_held;
  logic        ucode_refused;
  logic [63:0] ucode_read_data;

  vpa_control_slave u_control_slave (
    .clk                (ctl_clk),
    .rst_n              (control_rst_n),
    .accept_enable      (ctl_rst_n & core_ready_sampled),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .request_done       (request_done),
    .request_response   (request_response),
    .request_read_data  (request_read_data)
  );

  vpa_control_regs u_control_regs (
    .clk                (ctl_clk),
    .rst_n              (control_rst_n),
    .core_ready         (core_ready_sampled),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .request_done       (request_done),
    .request_response   (request_response),
    .request_read_data  (request_read_data),
    .core_running       (run_status),
    .tile_busy          (tile_busy),
    .halt_event         (core_events_held[0]),
    .frame_event        (core_events_held[1]),
    .link_error         (link_error),
    .ucode_done         (core_events_held[2]),
    .ucode_refused      (ucode_refused),
    .ucode_read_data    (ucode_read_data),
    .start_strobe       (start_strobe),
    .abort_strobe       (abort_strobe),
    .ucode_request      (ucode_request),
    .ucode_write        (ucode_write),
    .ucode_address      (ucode_address),
    .ucode_write_data   (ucode_write_data),
    .start_pc           (start_pc),
    .row_width          (row_width),
    .strip_width        (strip_width),
    .apron              (apron),
    .strips             (strips),
    .raw_layout         (raw_layout),
    .res_format         (res_format),
    .rows               (rows),
    .out_width          (out_width),
    .strip_tiles        (strip_tiles),
    .result_tiles       (result_tiles),
    .thresh0            (thresh0),
    .thresh1            (thresh1),
    .irq                (irq)
  );

  // Chain 4 holds the control registers once the flow stitches them
  assign scan_out[4] = 1'b0;

  // ==========================================================================
  // Control to core crossing
  // ==========================================================================

  logic ctl_phase;

  vpa_phase u_phase (
    .clk       (clk),
    .rst_n     (status_rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (control_rst_n),
    .ctl_phase (ctl_phase)
  );

  vpa_event_hold #(
    .WIDTH (3)
  ) u_event_hold (
    .clk       (clk),
    .rst_n     (status_rst_n),
    .event_in  (core_events),
    .event_out (core_events_held)
  );

  // ==========================================================================
  // Frame geometry
  // ==========================================================================

  logic        frame_load;
  logic [8:0]  frame_beats;
  logic [3:0]  frame_strips;
  logic [6:0]  frame_words;
  logic [7:0]  frame_raw_base;
  logic [7:0]  frame_raw_stride;
  logic [2:0]  frame_raw_rows;
  logic        frame_res_format;
  logic [12:0] frame_rows;
  logic [9:0]  frame_last_column;
  logic [23:0] frame_strip_tile;
  logic [7:0]  frame_fed_tiles;
  logic [23:0] frame_result_strip;
  logic [7:0]  frame_result_tiles;
  logic [10:0] frame_first_end [8];
  logic [2:0]  frame_offset [8];

  vpa_core_config u_core_config (
    .clk                (clk),
    .rst_n              (run_rst_n),
    .load               (frame_load),
    .row_width          (row_width),
    .strip_width        (strip_width),
    .apron              (apron),
    .strips             (strips),
    .raw_layout         (raw_layout),
    .res_format         (res_format),
    .rows               (rows),
    .out_width          (out_width),
    .strip_tiles        (strip_tiles),
    .result_tiles       (result_tiles),
    .frame_beats        (frame_beats),
    .frame_strips       (frame_strips),
    .frame_words        (frame_words),
    .frame_raw_base     (frame_raw_base),
    .frame_raw_stride   (frame_raw_stride),
    .frame_raw_rows     (frame_raw_rows),
    .frame_res_format   (frame_res_format),
    .frame_rows         (frame_rows),
    .frame_last_column  (frame_last_column),
    .frame_strip_tile   (frame_strip_tile),
    .frame_fed_tiles    (frame_fed_tiles),
    .frame_result_strip (frame_result_strip),
    .frame_result_tiles (frame_result_tiles),
    .frame_first_end    (frame_first_end),
    .frame_offset       (frame_offset)
  );

  // ==========================================================================
  // Pixel input and strip splitter
  // ==========================================================================

  logic         input_ready;
  logic         beat_valid;
  logic [129:0] beat_packed;
  logic         beat_taken;
  logic         frame_start;
  logic         frame_error;
  logic         frame_restart;
  logic [12:0]  restart_rows;
  logic [12:0]  row_limit;
  logic [12:0]  rows_written;
  logic [7:0]   lane_pending [2];
  logic [72:0]  lane_word [2];
  logic         stream_valid;
  logic         input_discard;
  logic         beat_dropped;

  // ABORT flushes the beats already taken. From then on the input stage
  // takes and drops the rest of the aborted frame, up to a beat with tuser,
  // which it keeps as the next frame's first. The drop is made behind the
  // skid buffer, so that it starts from registers.
  vpa_skid_buffer #(
    .WIDTH (130)
  ) u_stream_in (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .flush     (abort_now),
    .in_valid  (s_axis_tvalid),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .in_ready  (input_ready),
    .out_valid (stream_valid),
    .out_data  (beat_packed),
    .out_ready (beat_taken | beat_dropped)
  );

  assign beat_dropped = stream_valid & input_discard & !beat_packed[129];
  assign beat_valid   = stream_valid & !(input_discard & !beat_packed[129]);

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      input_discard <= 1'b0;
    end else if (abort_now) begin
      input_discard <= 1'b1;
    end else if (stream_valid && beat_packed[129]) begin
      input_discard <= 1'b0;
    end
  end

  // Nothing is accepted from the moment rst_n falls
  assign s_axis_tready = input_ready & rst_n;

  logic [7:0] tile_lsw_ready;
  logic [7:0] tile_sts_busy;
  logic [7:0] tile_row_done;
  logic [7:0] lsw_blocked;
  logic [7:0] row_done_held;

  logic        issue_valid;
  logic [63:0] issue_data;
  logic        issue_load;
  logic [2:0]  issue_address;
  logic [7:0]  issue_select;
  logic [7:0]  broadcast_port_taken;

  vpa_strip_splitter #(
    .BUFFER_DEPTH (38)
  ) u_strip_splitter (
    .clk                  (clk),
    .rst_n                (run_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .accepting            (accepting),
    .row_limit            (row_limit),
    .frame_rows           (frame_rows),
    .frame_beats          (frame_beats),
    .frame_strips         (frame_strips),
    .frame_first_end      (frame_first_end),
    .frame_offset         (frame_offset),
    .frame_words          (frame_words),
    .frame_raw_base       (frame_raw_base),
    .frame_raw_stride     (frame_raw_stride),
    .frame_raw_rows       (frame_raw_rows),
    .frame_strip_tile     (frame_strip_tile),
    .beat_valid           (beat_valid),
    .beat_data            (beat_packed[127:0]),
    .beat_last            (beat_packed[128]),
    .beat_user            (beat_packed[129]),
    .beat_taken           (beat_taken),
    .broadcast_port_taken (broadcast_port_taken),
    .tile_blocked         (lsw_blocked),
    .lane_pending         (lane_pending),
    .lane_word            (lane_word),
    .frame_error          (frame_error),
    .frame_restart        (frame_restart),
    .restart_rows         (restart_rows)
  );

  vpa_row_tracker u_row_tracker (
    .clk          (clk),
    .rst_n        (run_rst_n),
    .frame_start  (frame_start),
    .restart      (frame_restart),
    .restart_rows (restart_rows),
    .fed_tiles    (frame_fed_tiles),
    .row_done     (row_done_held),
    .rows_written (rows_written)
  );

  // ==========================================================================
  // Sequencer and distribution
  // ==========================================================================

  logic        hold;
  logic        halt_event;
  logic        ucode_done;
  logic        start_pending;
  logic        array_drained;

  vpa_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctl_phase        (ctl_phase),
    .start_strobe     (start_strobe),
    .abort_strobe     (abort_strobe),
    .start_pc         (start_pc),
    .start_raw_rows   (raw_layout[18:16]),
    .thresh0          (thresh0),
    .thresh1          (thresh1),
    .ucode_ready      (core_ready_sampled),
    .ucode_request    (ucode_request),
    .ucode_write      (ucode_write),
    .ucode_address    (ucode_address),
    .ucode_write_data (ucode_write_data),
    .ucode_done       (ucode_done),
    .ucode_refused    (ucode_refused),
    .ucode_read_data  (ucode_read_data),
    .rows_written     (rows_written),
    .frame_rows       (frame_rows),
    .hold             (hold),
    .tile_busy        (tile_busy),
    .array_drained    (array_drained),
    .running          (running),
    .start_pending    (start_pending),
    .abort_now        (abort_now),
    .accepting        (accepting),
    .frame_load       (frame_load),
    .frame_start      (frame_start),
    .halt_event       (halt_event),
    .row_limit        (row_limit),
    .issue_valid      (issue_valid),
    .issue_data       (issue_data),
    .issue_load       (issue_load),
    .issue_address    (issue_address),
    .issue_select     (issue_select)
  );

  assign core_events = {ucode_done, frame_error, halt_event};

  // RUN stays high until the held HALT event has reached the control
  // domain, so that STATUS never shows RUN and DONE both low after a HALT.
  // It is also high while a START waits for the previous run's results.
  assign run_status = running | start_pending | halt_event | core_events_held[0];

  logic [7:0]  uop_valid;
  logic [63:0] uop_data [8];
  logic [7:0]  uop_load;
  logic [2:0]  uop_addr [8];
  logic [7:0]  uop_sel;
  logic [7:0]  lsw_valid;
  logic [7:0]  lsw_addr [8];
  logic [63:0] lsw_data [8];
  logic [7:0]  lsw_last;

  vpa_distribution u_distribution (
    .clk                  (clk),
    .rst_n                (run_rst_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_data           (issue_data),
    .issue_load           (issue_load),
    .issue_address        (issue_address),
    .issue_select         (issue_select),
    .broadcast_port_taken (broadcast_port_taken),
    .lane_pending         (lane_pending),
    .lane_word            (lane_word),
    .uop_valid            (uop_valid),
    .uop_data             (uop_data),
    .uop_load             (uop_load),
    .uop_addr             (uop_addr),
    .uop_sel              (uop_sel),
    .lsw_valid            (lsw_valid),
    .lsw_addr             (lsw_addr),
    .lsw_data             (lsw_data),
    .lsw_last             (lsw_last),
    .lsw_ready            (tile_lsw_ready),
    .sts_busy             (tile_sts_busy),
    .tile_rst_n           (tile_rst_n)
  );

  // ==========================================================================
  // Collector and result output
  // ==========================================================================

  logic [7:0]  tile_res_valid;
  logic [15:0] tile_res_data [8];
  logic [7:0]  tile_res_ready;
  logic [7:0]  tile_res_afull;
  logic [7:0]  tile_sts_err;
  logic        result_valid;
  logic        collector_idle;

  vpa_collector u_collector (
    .clk                (clk),
    .rst_n              (run_rst_n),
    .offer_rst_n        (core_rst_n),
    .flush              (abort_now | run_clear),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .discard            (start_pending),
    .frame_res_format   (frame_res_format),
    .frame_last_column  (frame_last_column),
    .frame_result_strip (frame_result_strip),
    .frame_result_tiles (frame_result_tiles),
    .res_valid          (tile_res_valid),
    .res_data           (tile_res_data),
    .res_ready          (tile_res_ready),
    .res_afull          (tile_res_afull),
    .hold               (hold),
    .out_valid          (result_valid),
    .out_data           (m_axis_tdata),
    .out_last           (m_axis_tlast),
    .out_user           (m_axis_tuser),
    .out_dest           (m_axis_tdest),
    .out_ready          (m_axis_tready),
    .idle               (collector_idle)
  );

  assign m_axis_tvalid = result_valid & rst_n;

  // Tile status towards the column's logic. Every tile output is taken
  // into a register here before any logic uses it, so that no path crosses
  // the array twice in one cycle.
  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      tile_busy      <= '0;
      link_error     <= 1'b0;
      lsw_blocked    <= '0;
      row_done_held  <= '0;
    end else begin
      tile_busy      <= tile_sts_busy;
      link_error     <= |tile_sts_err;
      lsw_blocked    <= tile_sts_busy & ~tile_lsw_ready;
      row_done_held  <= tile_row_done;
    end
  end

  // ==========================================================================
  // Drain of the previous run
  // ==========================================================================

  // A START waits until every result of the previous run has left on
  // m_axis. A micro-op issued in cycle c shows its last result at a tile's
  // res_valid in c + 11, and one issued from a loop buffer six cycles after
  // its tile's busy flag here falls, so the array waits DRAIN_CYCLES after
  // the last issue, busy result tile or clear before it trusts the
  // registered res_valid, with four cycles of margin. Results of tiles
  // outside the previous run's result strips are dropped meanwhile, so
  // that no tile holds a result when the run begins.
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  logic [3:0] drain_left;
  logic       results_held;

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      drain_left    <= '0;
      results_held  <= 1'b0;
      array_drained <= 1'b1;
    end else begin
      results_held <= |tile_res_valid;
      if (issue_valid || abort_now || run_clear || (tile_busy != 8'd0)) begin
        drain_left <= DRAIN_CYCLES;
      end else if (drain_left != 4'd0) begin
        drain_left <= drain_left - 4'd1;
      end
      array_drained <= (drain_left == 4'd0) & !results_held & collector_idle;
    end
  end

  // ==========================================================================
  // Tile array
  // ==========================================================================

  // Grid neighbour of a tile, or -1 off the array. Directions run
  // n, ne, e, se, s, sw, w, nw; row 0 is the south row.
  function automatic int neighbour(input int tile, input int direction);
    int column_step [8];
    int row_step [8];
    int column;
    int row;
    column_step = '{0, 1, 1, 1, 0, -1, -1, -1};
    row_step    = '{1, 1, 0, -1, -1, -1, 0, 1};
    column      = (tile % 4) + column_step[direction];
    row         = (tile / 4) + row_step[direction];
    if ((column < 0) || (column > 3) || (row < 0) || (row > 1)) begin
      neighbour = -1;
    end else begin
      neighbour = 4 * row + column;
    end
  endfunction

  logic        tx_valid [8][8];
  logic [31:0] tx_data  [8][8];
  logic        tx_stop  [8][8];
  logic        rx_valid [8][8];
  logic [31:0] rx_data  [8][8];
  logic        rx_stop  [8][8];
  logic [3:0]  chain    [9];

  assign chain[0]      = scan_in[3:0];
  assign scan_out[3:0] = chain[8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_link_tile
    for (genvar direction = 0; direction < 8; direction++) begin : g_link
      localparam int PEER     = neighbour(tile, direction);
      localparam int OPPOSITE = (direction + 4) % 8;

      // Receive link d of a tile is the neighbour's transmit link facing back
      if (PEER >= 0) begin : g_joined
        assign rx_valid[tile][direction] = tx_valid[PEER][OPPOSITE];
        assign rx_data[tile][direction]  = tx_data[PEER][OPPOSITE];
        assign tx_stop[tile][direction]  = rx_stop[PEER][OPPOSITE];
      end else begin : g_edge
        // Off the array: nothing arrives and nothing is refused
        assign rx_valid[tile][direction] = 1'b0;
        assign rx_data[tile][direction]  = '0;
        assign tx_stop[tile][direction]  = 1'b0;
      end
    end
  end

  vpa_tile u_tile_0 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (chain[0]),
    .scan_out            (chain[1]),
    .uop_valid           (uop_valid[0]),
    .uop_data            (uop_data[0]),
    .uop_load            (uop_load[0]),
    .uop_addr            (uop_addr[0]),
    .uop_sel             (uop_sel[0]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[0]),
    .lsw_addr            (lsw_addr[0]),
    .lsw_data            (lsw_data[0]),
    .lsw_last            (lsw_last[0]),
    .lsw_ready           (tile_lsw_ready[0]),
    .res_valid           (tile_res_valid[0]),
    .res_data            (tile_res_data[0]),
    .res_ready           (tile_res_ready[0]),
    .res_afull           (tile_res_afull[0]),
    .sts_busy            (tile_sts_busy[0]),
    .sts_err             (tile_sts_err[0]),
    .sts_row_done        (tile_row_done[0]),
    .link_n_tx_valid     (tx_valid[0][0]),
    .link_n_tx_data      (tx_data[0][0]),
    .link_n_tx_stop      (tx_stop[0][0]),
    .link_n_rx_valid     (rx_valid[0][0]),
    .link_n_rx_data      (rx_data[0][0]),
    .link_n_rx_stop      (rx_stop[0][0]),
    .link_ne_tx_valid    (tx_valid[0][1]),
    .link_ne_tx_data     (tx_data[0][1]),
    .link_ne_tx_stop     (tx_stop[0][1]),
    .link_ne_rx_valid    (rx_valid[0][1]),
    .link_ne_rx_data     (rx_data[0][1]),
    .link_ne_rx_stop     (rx_stop[0][1]),
    .link_e_tx_valid     (tx_valid[0][2]),
    .link_e_tx_data      (tx_data[0][2]),
    .link_e_tx_stop      (tx_stop[0][2]),
    .link_e_rx_valid     (rx_valid[0][2]),
    .link_e_rx_data      (rx_data[0][2]),
    .link_e_rx_stop      (rx_stop[0][2]),
    .link_se_tx_valid    (tx_valid[0][3]),
    .link_se_tx_data     (tx_data[0][3]),
    .link_se_tx_stop     (tx_stop[0][3]),
    .link_se_rx_valid    (rx_valid[0][3]),
    .link_se_rx_data     (rx_data[0][3]),
    .link_se_rx_stop     (rx_stop[0][3]),
    .link_s_tx_valid     (tx_valid[0][4]),
    .link_s_tx_data      (tx_data[0][4]),
    .link_s_tx_stop      (tx_stop[0][4]),
    .link_s_rx_valid     (rx_valid[0][4]),
    .link_s_rx_data      (rx_data[0][4]),
    .link_s_rx_stop      (rx_stop[0][4]),
    .link_sw_tx_valid    (tx_valid[0][5]),
    .link_sw_tx_data     (tx_data[0][5]),
    .link_sw_tx_stop     (tx_stop[0][5]),
    .link_sw_rx_valid    (rx_valid[0][5]),
    .link_sw_rx_data     (rx_data[0][5]),
    .link_sw_rx_stop     (rx_stop[0][5]),
    .link_w_tx_valid     (tx_valid[0][6]),
    .link_w_tx_data      (tx_data[0][6]),
    .link_w_tx_stop      (tx_stop[0][6]),
    .link_w_rx_valid     (rx_valid[0][6]),
    .link_w_rx_data      (rx_data[0][6]),
    .link_w_rx_stop      (rx_stop[0][6]),
    .link_nw_tx_valid    (tx_valid[0][7]),
    .link_nw_tx_data     (tx_data[0][7]),
    .link_nw_tx_stop     (tx_stop[0][7]),
    .link_nw_rx_valid    (rx_valid[0][7]),
    .link_nw_rx_data     (rx_data[0][7]),
    .link_nw_rx_stop     (rx_stop[0][7])
  );

  vpa_tile u_tile_1 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (chain[1]),
    .scan_out            (chain[2]),
    .uop_valid           (uop_valid[1]),
    .uop_data            (uop_data[1]),
    .uop_load            (uop_load[1]),
    .uop_addr            (uop_addr[1]),
    .uop_sel             (uop_sel[1]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[1]),
    .lsw_addr            (lsw_addr[1]),
    .lsw_data            (lsw_data[1]),
    .lsw_last            (lsw_last[1]),
    .lsw_ready           (tile_lsw_ready[1]),
    .res_valid           (tile_res_valid[1]),
    .res_data            (tile_res_data[1]),
    .res_ready           (tile_res_ready[1]),
    .res_afull           (tile_res_afull[1]),
    .sts_busy            (tile_sts_busy[1]),
    .sts_err             (tile_sts_err[1]),
    .sts_row_done        (tile_row_done[1]),
    .link_n_tx_valid     (tx_valid[1][0]),
    .link_n_tx_data      (tx_data[1][0]),
    .link_n_tx_stop      (tx_stop[1][0]),
    .link_n_rx_valid     (rx_valid[1][0]),
    .link_n_rx_data      (rx_data[1][0]),
    .link_n_rx_stop      (rx_stop[1][0]),
    .link_ne_tx_valid    (tx_valid[1][1]),
    .link_ne_tx_data     (tx_data[1][1]),
    .link_ne_tx_stop     (tx_stop[1][1]),
    .link_ne_rx_valid    (rx_valid[1][1]),
    .link_ne_rx_data     (rx_data[1][1]),
    .link_ne_rx_stop     (rx_stop[1][1]),
    .link_e_tx_valid     (tx_valid[1][2]),
    .link_e_tx_data      (tx_data[1][2]),
    .link_e_tx_stop      (tx_stop[1][2]),
    .link_e_rx_valid     (rx_valid[1][2]),
    .link_e_rx_data      (rx_data[1][2]),
    .link_e_rx_stop      (rx_stop[1][2]),
    .link_se_tx_valid    (tx_valid[1][3]),
    .link_se_tx_data     (tx_data[1][3]),
    .link_se_tx_stop     (tx_stop[1][3]),
    .link_se_rx_valid    (rx_valid[1][3]),
    .link_se_rx_data     (rx_data[1][3]),
    .link_se_rx_stop     (rx_stop[1][3]),
    .link_s_tx_valid     (tx_valid[1][4]),
    .link_s_tx_data      (tx_data[1][4]),
    .link_s_tx_stop      (tx_stop[1][4]),
    .link_s_rx_valid     (rx_valid[1][4]),
    .link_s_rx_data      (rx_data[1][4]),
    .link_s_rx_stop      (rx_stop[1][4]),
    .link_sw_tx_valid    (tx_valid[1][5]),
    .link_sw_tx_data     (tx_data[1][5]),
    .link_sw_tx_stop     (tx_stop[1][5]),
    .link_sw_rx_valid    (rx_valid[1][5]),
    .link_sw_rx_data     (rx_data[1][5]),
    .link_sw_rx_stop     (rx_stop[1][5]),
    .link_w_tx_valid     (tx_valid[1][6]),
    .link_w_tx_data      (tx_data[1][6]),
    .link_w_tx_stop      (tx_stop[1][6]),
    .link_w_rx_valid     (rx_valid[1][6]),
    .link_w_rx_data      (rx_data[1][6]),
    .link_w_rx_stop      (rx_stop[1][6]),
    .link_nw_tx_valid    (tx_valid[1][7]),
    .link_nw_tx_data     (tx_data[1][7]),
    .link_nw_tx_stop     (tx_stop[1][7]),
    .link_nw_rx_valid    (rx_valid[1][7]),
    .link_nw_rx_data     (rx_data[1][7]),
    .link_nw_rx_stop     (rx_stop[1][7])
  );

  vpa_tile u_tile_2 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (chain[2]),
    .scan_out            (chain[3]),
    .uop_valid           (uop_valid[2]),
    .uop_data            (uop_data[2]),
    .uop_load            (uop_load[2]),
    .uop_addr            (uop_addr[2]),
    .uop_sel             (uop_sel[2]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[2]),
    .lsw_addr            (lsw_addr[2]),
    .lsw_data            (lsw_data[2]),
    .lsw_last            (lsw_last[2]),
    .lsw_ready           (tile_lsw_ready[2]),
    .res_valid           (tile_res_valid[2]),
    .res_data            (tile_res_data[2]),
    .res_ready           (tile_res_ready[2]),
    .res_afull           (tile_res_afull[2]),
    .sts_busy            (tile_sts_busy[2]),
    .sts_err             (tile_sts_err[2]),
    .sts_row_done        (tile_row_done[2]),
    .link_n_tx_valid     (tx_valid[2][0]),
    .link_n_tx_data      (tx_data[2][0]),
    .link_n_tx_stop      (tx_stop[2][0]),
    .link_n_rx_valid     (rx_valid[2][0]),
    .link_n_rx_data      (rx_data[2][0]),
    .link_n_rx_stop      (rx_stop[2][0]),
    .link_ne_tx_valid    (tx_valid[2][1]),
    .link_ne_tx_data     (tx_data[2][1]),
    .link_ne_tx_stop     (tx_stop[2][1]),
    .link_ne_rx_valid    (rx_valid[2][1]),
    .link_ne_rx_data     (rx_data[2][1]),
    .link_ne_rx_stop     (rx_stop[2][1]),
    .link_e_tx_valid     (tx_valid[2][2]),
    .link_e_tx_data      (tx_data[2][2]),
    .link_e_tx_stop      (tx_stop[2][2]),
    .link_e_rx_valid     (rx_valid[2][2]),
    .link_e_rx_data      (rx_data[2][2]),
    .link_e_rx_stop      (rx_stop[2][2]),
    .link_se_tx_valid    (tx_valid[2][3]),
    .link_se_tx_data     (tx_data[2][3]),
    .link_se_tx_stop     (tx_stop[2][3]),
    .link_se_rx_valid    (rx_valid[2][3]),
    .link_se_rx_data     (rx_data[2][3]),
    .link_se_rx_stop     (rx_stop[2][3]),
    .link_s_tx_valid     (tx_valid[2][4]),
    .link_s_tx_data      (tx_data[2][4]),
    .link_s_tx_stop      (tx_stop[2][4]),
    .link_s_rx_valid     (rx_valid[2][4]),
    .link_s_rx_data      (rx_data[2][4]),
    .link_s_rx_stop      (rx_stop[2][4]),
    .link_sw_tx_valid    (tx_valid[2][5]),
    .link_sw_tx_data     (tx_data[2][5]),
    .link_sw_tx_stop     (tx_stop[2][5]),
    .link_sw_rx_valid    (rx_valid[2][5]),
    .link_sw_rx_data     (rx_data[2][5]),
    .link_sw_rx_stop     (rx_stop[2][5]),
    .link_w_tx_valid     (tx_valid[2][6]),
    .link_w_tx_data      (tx_data[2][6]),
    .link_w_tx_stop      (tx_stop[2][6]),
    .link_w_rx_valid     (rx_valid[2][6]),
    .link_w_rx_data      (rx_data[2][6]),
    .link_w_rx_stop      (rx_stop[2][6]),
    .link_nw_tx_valid    (tx_valid[2][7]),
    .link_nw_tx_data     (tx_data[2][7]),
    .link_nw_tx_stop     (tx_stop[2][7]),
    .link_nw_rx_valid    (rx_valid[2][7]),
    .link_nw_rx_data     (rx_data[2][7]),
    .link_nw_rx_stop     (rx_stop[2][7])
  );

  vpa_tile u_tile_3 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (chain[3]),
    .scan_out            (chain[4]),
    .uop_valid           (uop_valid[3]),
    .uop_data            (uop_data[3]),
    .uop_load            (uop_load[3]),
    .uop_addr            (uop_addr[3]),
    .uop_sel             (uop_sel[3]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[3]),
    .lsw_addr            (lsw_addr[3]),
    .lsw_data            (lsw_data[3]),
    .lsw_last            (lsw_last[3]),
    .lsw_ready           (tile_lsw_ready[3]),
    .res_valid           (tile_res_valid[3]),
    .res_data            (tile_res_data[3]),
    .res_ready           (tile_res_ready[3]),
    .res_afull           (tile_res_afull[3]),
    .sts_busy            (tile_sts_busy[3]),
    .sts_err             (tile_sts_err[3]),
    .sts_row_done        (tile_row_done[3]),
    .link_n_tx_valid     (tx_valid[3][0]),
    .link_n_tx_data      (tx_data[3][0]),
    .link_n_tx_stop      (tx_stop[3][0]),
    .link_n_rx_valid     (rx_valid[3][0]),
    .link_n_rx_data      (rx_data[3][0]),
    .link_n_rx_stop      (rx_stop[3][0]),
    .link_ne_tx_valid    (tx_valid[3][1]),
    .link_ne_tx_data     (tx_data[3][1]),
    .link_ne_tx_stop     (tx_stop[3][1]),
    .link_ne_rx_valid    (rx_valid[3][1]),
    .link_ne_rx_data     (rx_data[3][1]),
    .link_ne_rx_stop     (rx_stop[3][1]),
    .link_e_tx_valid     (tx_valid[3][2]),
    .link_e_tx_data      (tx_data[3][2]),
    .link_e_tx_stop      (tx_stop[3][2]),
    .link_e_rx_valid     (rx_valid[3][2]),
    .link_e_rx_data      (rx_data[3][2]),
    .link_e_rx_stop      (rx_stop[3][2]),
    .link_se_tx_valid    (tx_valid[3][3]),
    .link_se_tx_data     (tx_data[3][3]),
    .link_se_tx_stop     (tx_stop[3][3]),
    .link_se_rx_valid    (rx_valid[3][3]),
    .link_se_rx_data     (rx_data[3][3]),
    .link_se_rx_stop     (rx_stop[3][3]),
    .link_s_tx_valid     (tx_valid[3][4]),
    .link_s_tx_data      (tx_data[3][4]),
    .link_s_tx_stop      (tx_stop[3][4]),
    .link_s_rx_valid     (rx_valid[3][4]),
    .link_s_rx_data      (rx_data[3][4]),
    .link_s_rx_stop      (rx_stop[3][4]),
    .link_sw_tx_valid    (tx_valid[3][5]),
    .link_sw_tx_data     (tx_data[3][5]),
    .link_sw_tx_stop     (tx_stop[3][5]),
    .link_sw_rx_valid    (rx_valid[3][5]),
    .link_sw_rx_data     (rx_data[3][5]),
    .link_sw_rx_stop     (rx_stop[3][5]),
    .link_w_tx_valid     (tx_valid[3][6]),
    .link_w_tx_data      (tx_data[3][6]),
    .link_w_tx_stop      (tx_stop[3][6]),
    .link_w_rx_valid     (rx_valid[3][6]),
    .link_w_rx_data      (rx_data[3][6]),
    .link_w_rx_stop      (rx_stop[3][6]),
    .link_nw_tx_valid    (tx_valid[3][7]),
    .link_nw_tx_data     (tx_data[3][7]),
    .link_nw_tx_stop     (tx_stop[3][7]),
    .link_nw_rx_valid    (rx_valid[3][7]),
    .link_nw_rx_data     (rx_data[3][7]),
    .link_nw_rx_stop     (rx_stop[3][7])
  );

  vpa_tile u_tile_4 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[4]),
    .scan_en             (scan_en),
    .scan_in             (chain[4]),
    .scan_out            (chain[5]),
    .uop_valid           (uop_valid[4]),
    .uop_data            (uop_data[4]),
    .uop_load            (uop_load[4]),
    .uop_addr            (uop_addr[4]),
    .uop_sel             (uop_sel[4]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[4]),
    .lsw_addr            (lsw_addr[4]),
    .lsw_data            (lsw_data[4]),
    .lsw_last            (lsw_last[4]),
    .lsw_ready           (tile_lsw_ready[4]),
    .res_valid           (tile_res_valid[4]),
    .res_data            (tile_res_data[4]),
    .res_ready           (tile_res_ready[4]),
    .res_afull           (tile_res_afull[4]),
    .sts_busy            (tile_sts_busy[4]),
    .sts_err             (tile_sts_err[4]),
    .sts_row_done        (tile_row_done[4]),
    .link_n_tx_valid     (tx_valid[4][0]),
    .link_n_tx_data      (tx_data[4][0]),
    .link_n_tx_stop      (tx_stop[4][0]),
    .link_n_rx_valid     (rx_valid[4][0]),
    .link_n_rx_data      (rx_data[4][0]),
    .link_n_rx_stop      (rx_stop[4][0]),
    .link_ne_tx_valid    (tx_valid[4][1]),
    .link_ne_tx_data     (tx_data[4][1]),
    .link_ne_tx_stop     (tx_stop[4][1]),
    .link_ne_rx_valid    (rx_valid[4][1]),
    .link_ne_rx_data     (rx_data[4][1]),
    .link_ne_rx_stop     (rx_stop[4][1]),
    .link_e_tx_valid     (tx_valid[4][2]),
    .link_e_tx_data      (tx_data[4][2]),
    .link_e_tx_stop      (tx_stop[4][2]),
    .link_e_rx_valid     (rx_valid[4][2]),
    .link_e_rx_data      (rx_data[4][2]),
    .link_e_rx_stop      (rx_stop[4][2]),
    .link_se_tx_valid    (tx_valid[4][3]),
    .link_se_tx_data     (tx_data[4][3]),
    .link_se_tx_stop     (tx_stop[4][3]),
    .link_se_rx_valid    (rx_valid[4][3]),
    .link_se_rx_data     (rx_data[4][3]),
    .link_se_rx_stop     (rx_stop[4][3]),
    .link_s_tx_valid     (tx_valid[4][4]),
    .link_s_tx_data      (tx_data[4][4]),
    .link_s_tx_stop      (tx_stop[4][4]),
    .link_s_rx_valid     (rx_valid[4][4]),
    .link_s_rx_data      (rx_data[4][4]),
    .link_s_rx_stop      (rx_stop[4][4]),
    .link_sw_tx_valid    (tx_valid[4][5]),
    .link_sw_tx_data     (tx_data[4][5]),
    .link_sw_tx_stop     (tx_stop[4][5]),
    .link_sw_rx_valid    (rx_valid[4][5]),
    .link_sw_rx_data     (rx_data[4][5]),
    .link_sw_rx_stop     (rx_stop[4][5]),
    .link_w_tx_valid     (tx_valid[4][6]),
    .link_w_tx_data      (tx_data[4][6]),
    .link_w_tx_stop      (tx_stop[4][6]),
    .link_w_rx_valid     (rx_valid[4][6]),
    .link_w_rx_data      (rx_data[4][6]),
    .link_w_rx_stop      (rx_stop[4][6]),
    .link_nw_tx_valid    (tx_valid[4][7]),
    .link_nw_tx_data     (tx_data[4][7]),
    .link_nw_tx_stop     (tx_stop[4][7]),
    .link_nw_rx_valid    (rx_valid[4][7]),
    .link_nw_rx_data     (rx_data[4][7]),
    .link_nw_rx_stop     (rx_stop[4][7])
  );

  vpa_tile u_tile_5 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[5]),
    .scan_en             (scan_en),
    .scan_in             (chain[5]),
    .scan_out            (chain[6]),
    .uop_valid           (uop_valid[5]),
    .uop_data            (uop_data[5]),
    .uop_load            (uop_load[5]),
    .uop_addr            (uop_addr[5]),
    .uop_sel             (uop_sel[5]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[5]),
    .lsw_addr            (lsw_addr[5]),
    .lsw_data            (lsw_data[5]),
    .lsw_last            (lsw_last[5]),
    .lsw_ready           (tile_lsw_ready[5]),
    .res_valid           (tile_res_valid[5]),
    .res_data            (tile_res_data[5]),
    .res_ready           (tile_res_ready[5]),
    .res_afull           (tile_res_afull[5]),
    .sts_busy            (tile_sts_busy[5]),
    .sts_err             (tile_sts_err[5]),
    .sts_row_done        (tile_row_done[5]),
    .link_n_tx_valid     (tx_valid[5][0]),
    .link_n_tx_data      (tx_data[5][0]),
    .link_n_tx_stop      (tx_stop[5][0]),
    .link_n_rx_valid     (rx_valid[5][0]),
    .link_n_rx_data      (rx_data[5][0]),
    .link_n_rx_stop      (rx_stop[5][0]),
    .link_ne_tx_valid    (tx_valid[5][1]),
    .link_ne_tx_data     (tx_data[5][1]),
    .link_ne_tx_stop     (tx_stop[5][1]),
    .link_ne_rx_valid    (rx_valid[5][1]),
    .link_ne_rx_data     (rx_data[5][1]),
    .link_ne_rx_stop     (rx_stop[5][1]),
    .link_e_tx_valid     (tx_valid[5][2]),
    .link_e_tx_data      (tx_data[5][2]),
    .link_e_tx_stop      (tx_stop[5][2]),
    .link_e_rx_valid     (rx_valid[5][2]),
    .link_e_rx_data      (rx_data[5][2]),
    .link_e_rx_stop      (rx_stop[5][2]),
    .link_se_tx_valid    (tx_valid[5][3]),
    .link_se_tx_data     (tx_data[5][3]),
    .link_se_tx_stop     (tx_stop[5][3]),
    .link_se_rx_valid    (rx_valid[5][3]),
    .link_se_rx_data     (rx_data[5][3]),
    .link_se_rx_stop     (rx_stop[5][3]),
    .link_s_tx_valid     (tx_valid[5][4]),
    .link_s_tx_data      (tx_data[5][4]),
    .link_s_tx_stop      (tx_stop[5][4]),
    .link_s_rx_valid     (rx_valid[5][4]),
    .link_s_rx_data      (rx_data[5][4]),
    .link_s_rx_stop      (rx_stop[5][4]),
    .link_sw_tx_valid    (tx_valid[5][5]),
    .link_sw_tx_data     (tx_data[5][5]),
    .link_sw_tx_stop     (tx_stop[5][5]),
    .link_sw_rx_valid    (rx_valid[5][5]),
    .link_sw_rx_data     (rx_data[5][5]),
    .link_sw_rx_stop     (rx_stop[5][5]),
    .link_w_tx_valid     (tx_valid[5][6]),
    .link_w_tx_data      (tx_data[5][6]),
    .link_w_tx_stop      (tx_stop[5][6]),
    .link_w_rx_valid     (rx_valid[5][6]),
    .link_w_rx_data      (rx_data[5][6]),
    .link_w_rx_stop      (rx_stop[5][6]),
    .link_nw_tx_valid    (tx_valid[5][7]),
    .link_nw_tx_data     (tx_data[5][7]),
    .link_nw_tx_stop     (tx_stop[5][7]),
    .link_nw_rx_valid    (rx_valid[5][7]),
    .link_nw_rx_data     (rx_data[5][7]),
    .link_nw_rx_stop     (rx_stop[5][7])
  );

  vpa_tile u_tile_6 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[6]),
    .scan_en             (scan_en),
    .scan_in             (chain[6]),
    .scan_out            (chain[7]),
    .uop_valid           (uop_valid[6]),
    .uop_data            (uop_data[6]),
    .uop_load            (uop_load[6]),
    .uop_addr            (uop_addr[6]),
    .uop_sel             (uop_sel[6]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[6]),
    .lsw_addr            (lsw_addr[6]),
    .lsw_data            (lsw_data[6]),
    .lsw_last            (lsw_last[6]),
    .lsw_ready           (tile_lsw_ready[6]),
    .res_valid           (tile_res_valid[6]),
    .res_data            (tile_res_data[6]),
    .res_ready           (tile_res_ready[6]),
    .res_afull           (tile_res_afull[6]),
    .sts_busy            (tile_sts_busy[6]),
    .sts_err             (tile_sts_err[6]),
    .sts_row_done        (tile_row_done[6]),
    .link_n_tx_valid     (tx_valid[6][0]),
    .link_n_tx_data      (tx_data[6][0]),
    .link_n_tx_stop      (tx_stop[6][0]),
    .link_n_rx_valid     (rx_valid[6][0]),
    .link_n_rx_data      (rx_data[6][0]),
    .link_n_rx_stop      (rx_stop[6][0]),
    .link_ne_tx_valid    (tx_valid[6][1]),
    .link_ne_tx_data     (tx_data[6][1]),
    .link_ne_tx_stop     (tx_stop[6][1]),
    .link_ne_rx_valid    (rx_valid[6][1]),
    .link_ne_rx_data     (rx_data[6][1]),
    .link_ne_rx_stop     (rx_stop[6][1]),
    .link_e_tx_valid     (tx_valid[6][2]),
    .link_e_tx_data      (tx_data[6][2]),
    .link_e_tx_stop      (tx_stop[6][2]),
    .link_e_rx_valid     (rx_valid[6][2]),
    .link_e_rx_data      (rx_data[6][2]),
    .link_e_rx_stop      (rx_stop[6][2]),
    .link_se_tx_valid    (tx_valid[6][3]),
    .link_se_tx_data     (tx_data[6][3]),
    .link_se_tx_stop     (tx_stop[6][3]),
    .link_se_rx_valid    (rx_valid[6][3]),
    .link_se_rx_data     (rx_data[6][3]),
    .link_se_rx_stop     (rx_stop[6][3]),
    .link_s_tx_valid     (tx_valid[6][4]),
    .link_s_tx_data      (tx_data[6][4]),
    .link_s_tx_stop      (tx_stop[6][4]),
    .link_s_rx_valid     (rx_valid[6][4]),
    .link_s_rx_data      (rx_data[6][4]),
    .link_s_rx_stop      (rx_stop[6][4]),
    .link_sw_tx_valid    (tx_valid[6][5]),
    .link_sw_tx_data     (tx_data[6][5]),
    .link_sw_tx_stop     (tx_stop[6][5]),
    .link_sw_rx_valid    (rx_valid[6][5]),
    .link_sw_rx_data     (rx_data[6][5]),
    .link_sw_rx_stop     (rx_stop[6][5]),
    .link_w_tx_valid     (tx_valid[6][6]),
    .link_w_tx_data      (tx_data[6][6]),
    .link_w_tx_stop      (tx_stop[6][6]),
    .link_w_rx_valid     (rx_valid[6][6]),
    .link_w_rx_data      (rx_data[6][6]),
    .link_w_rx_stop      (rx_stop[6][6]),
    .link_nw_tx_valid    (tx_valid[6][7]),
    .link_nw_tx_data     (tx_data[6][7]),
    .link_nw_tx_stop     (tx_stop[6][7]),
    .link_nw_rx_valid    (rx_valid[6][7]),
    .link_nw_rx_data     (rx_data[6][7]),
    .link_nw_rx_stop     (rx_stop[6][7])
  );

  vpa_tile u_tile_7 (
    .clk                 (clk),
    .rst_n               (tile_rst_n[7]),
    .scan_en             (scan_en),
    .scan_in             (chain[7]),
    .scan_out            (chain[8]),
    .uop_valid           (uop_valid[7]),
    .uop_data            (uop_data[7]),
    .uop_load            (uop_load[7]),
    .uop_addr            (uop_addr[7]),
    .uop_sel             (uop_sel[7]),
    .uop_hold            (hold),
    .lsw_valid           (lsw_valid[7]),
    .lsw_addr            (lsw_addr[7]),
    .lsw_data            (lsw_data[7]),
    .lsw_last            (lsw_last[7]),
    .lsw_ready           (tile_lsw_ready[7]),
    .res_valid           (tile_res_valid[7]),
    .res_data            (tile_res_data[7]),
    .res_ready           (tile_res_ready[7]),
    .res_afull           (tile_res_afull[7]),
    .sts_busy            (tile_sts_busy[7]),
    .sts_err             (tile_sts_err[7]),
    .sts_row_done        (tile_row_done[7]),
    .link_n_tx_valid     (tx_valid[7][0]),
    .link_n_tx_data      (tx_data[7][0]),
    .link_n_tx_stop      (tx_stop[7][0]),
    .link_n_rx_valid     (rx_valid[7][0]),
    .link_n_rx_data      (rx_data[7][0]),
    .link_n_rx_stop      (rx_stop[7][0]),
    .link_ne_tx_valid    (tx_valid[7][1]),
    .link_ne_tx_data     (tx_data[7][1]),
    .link_ne_tx_stop     (tx_stop[7][1]),
    .link_ne_rx_valid    (rx_valid[7][1]),
    .link_ne_rx_data     (rx_data[7][1]),
    .link_ne_rx_stop     (rx_stop[7][1]),
    .link_e_tx_valid     (tx_valid[7][2]),
    .link_e_tx_data      (tx_data[7][2]),
    .link_e_tx_stop      (tx_stop[7][2]),
    .link_e_rx_valid     (rx_valid[7][2]),
    .link_e_rx_data      (rx_data[7][2]),
    .link_e_rx_stop      (rx_stop[7][2]),
    .link_se_tx_valid    (tx_valid[7][3]),
    .link_se_tx_data     (tx_data[7][3]),
    .link_se_tx_stop     (tx_stop[7][3]),
    .link_se_rx_valid    (rx_valid[7][3]),
    .link_se_rx_data     (rx_data[7][3]),
    .link_se_rx_stop     (rx_stop[7][3]),
    .link_s_tx_valid     (tx_valid[7][4]),
    .link_s_tx_data      (tx_data[7][4]),
    .link_s_tx_stop      (tx_stop[7][4]),
    .link_s_rx_valid     (rx_valid[7][4]),
    .link_s_rx_data      (rx_data[7][4]),
    .link_s_rx_stop      (rx_stop[7][4]),
    .link_sw_tx_valid    (tx_valid[7][5]),
    .link_sw_tx_data     (tx_data[7][5]),
    .link_sw_tx_stop     (tx_stop[7][5]),
    .link_sw_rx_valid    (rx_valid[7][5]),
    .link_sw_rx_data     (rx_data[7][5]),
    .link_sw_rx_stop     (rx_stop[7][5]),
    .link_w_tx_valid     (tx_valid[7][6]),
    .link_w_tx_data      (tx_data[7][6]),
    .link_w_tx_stop      (tx_stop[7][6]),
    .link_w_rx_valid     (rx_valid[7][6]),
    .link_w_rx_data      (rx_data[7][6]),
    .link_w_rx_stop      (rx_stop[7][6]),
    .link_nw_tx_valid    (tx_valid[7][7]),
    .link_nw_tx_data     (tx_data[7][7]),
    .link_nw_tx_stop     (tx_stop[7][7]),
    .link_nw_rx_valid    (rx_valid[7][7]),
    .link_nw_rx_data     (rx_data[7][7]),
    .link_nw_rx_stop     (rx_stop[7][7])
  );

endmodule
