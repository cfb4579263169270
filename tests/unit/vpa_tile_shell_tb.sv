// ============================================================================
// vpa_tile_shell_tb.sv  Unit test of the tile shell, two linked tiles
// ============================================================================

module vpa_tile_shell_tb #(
  parameter int LINK_DEPTH = 2
);

  // ---------------------------------------------------------------------------
  // Micro-op fields
  // ---------------------------------------------------------------------------

  localparam logic [63:0] EXEC   = 64'h1 << 60;
  localparam logic [63:0] CFG    = 64'h2 << 60;
  localparam logic [63:0] SETR   = 64'h3 << 60;
  localparam logic [63:0] LBRUN  = 64'h4 << 60;
  localparam logic [63:0] CLRERR = 64'h5 << 60;
  localparam logic [63:0] NOP    = 64'h0;
  localparam logic [63:0] CV     = 64'h1 << 57;
  localparam logic [63:0] RX_POP = 64'h1 << 31;
  localparam logic [63:0] POP1   = 64'h1 << 30;
  localparam logic [63:0] SEND0  = 64'h1 << 29;
  localparam logic [63:0] SEND1  = 64'h1 << 28;
  localparam logic [63:0] WCINC  = 64'h1 << 27;
  localparam logic [63:0] ROWEND = 64'h1 << 26;
  localparam logic [63:0] RESPSH = 64'h1 << 25;
  localparam logic [63:0] PACKEN = 64'h1 << 19;
  localparam logic [63:0] PACK1  = 64'h1 << 18;
  localparam logic [63:0] LINKRD = 64'h1 << 58;
  localparam logic [63:0] LINK1  = 64'h2 << 58;
  localparam logic [63:0] EMPTY  = 64'h3 << 58;

  localparam int DIR_N  = 0;
  localparam int DIR_NE = 1;
  localparam int DIR_E  = 2;
  localparam int DIR_SE = 3;
  localparam int DIR_S  = 4;
  localparam int DIR_SW = 5;
  localparam int DIR_W  = 6;
  localparam int DIR_NW = 7;

  // Context 0 passes IMM to every destination, sending on e (send 0) and n
  // (send 1). Context 1 passes LINK0 from w, context 2 LINK1 from s and
  // context 3 LINK0 from n, which B has tied off.
  localparam int SEL_IMM    = 34;
  localparam int SEL_LINK   = 35;
  localparam int SEL_LINK_1 = 41;
  localparam int TAG_BASE   = 256;

  function automatic logic [63:0] field(int low, int width, int value);
    logic [63:0] mask;
    mask = (64'h1 << width) - 64'h1;
    return (64'(value) & mask) << low;
  endfunction

  function automatic logic [63:0] read_op(int lane, int ag, int row, int word, int wadd);
    return EXEC | field(55, 2, 1) | field(52, 3, lane) | field(50, 2, ag) |
           field(47, 3, row) | field(41, 6, word) | field(40, 1, wadd);
  endfunction

  function automatic logic [63:0] state_op(int index, int value);
    return SETR | (64'h1 << 52) | field(48, 4, index) | field(0, 32, value);
  endfunction

  function automatic logic [63:0] advance_op(int amount, int offset, int tag);
    return EXEC | field(38, 2, amount) | field(36, 2, amount) | field(32, 4, offset) | field(0, 16, tag);
  endfunction

  function automatic logic [63:0] cfg_op(int index, logic [31:0] value);
    return CFG | field(48, 6, index) | field(0, 32, int'(value));
  endfunction

  // Table-mode EXEC: line-store code in bits 56:53, enable code in 52:49
  function automatic logic [63:0] table_op(int ls_code, int en_code, int tag);
    return EXEC | field(53, 4, ls_code) | field(49, 4, en_code) | field(0, 16, tag);
  endfunction

  function automatic logic [31:0] line_entry(int op, int lane, int ag, int row, int word, int wadd, int adv_a, int adv_b);
    return {10'd0, 2'(adv_b), 2'(adv_a), 2'(wadd), 6'(word), 3'(row), 2'(ag), 3'(lane), 2'(op)};
  endfunction

  function automatic logic [63:0] lbrun_op(int last, int count);
    return LBRUN | field(16, 3, last) | field(0, 16, count);
  endfunction

  function automatic logic [63:0] sram_word(int address);
    return 64'h0101010101010101 * 64'(address) + 64'h0706050403020100;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock, reset and bookkeeping
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0s (cycle %0d)", name, cycle);
    end
  endtask

  task automatic tick(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Two tiles, A east of B's west link
  // ---------------------------------------------------------------------------

  logic        a_uop_valid, a_uop_load, a_uop_sel, a_uop_hold;
  logic [63:0] a_uop_data;
  logic [2:0]  a_uop_addr;
  logic        b_uop_valid, b_uop_load, b_uop_sel, b_uop_hold;
  logic [63:0] b_uop_data;
  logic [2:0]  b_uop_addr;
  logic        a_lsw_valid, a_lsw_last;
  logic [7:0]  a_lsw_addr;
  logic [63:0] a_lsw_data;
  logic        a_lsw_ready;
  logic        a_res_valid, a_res_ready, a_res_afull;
  logic [15:0] a_res_data;
  logic        b_res_valid, b_res_ready, b_res_afull;
  logic [15:0] b_res_data;
  logic        a_busy, a_err, a_row_done, b_busy, b_err, b_row_done;
  logic [3:0]  a_scan_out, b_scan_out;

  logic        ab_valid, ab_stop, ba_valid, ba_stop, an_valid, an_stop;
  logic [31:0] ab_data, ba_data, an_data;

  logic [7:0]       a_tx_valid;
  logic [7:0][31:0] a_tx_data;

  assign a_tx_valid[DIR_E] = ab_valid;
  assign a_tx_data[DIR_E]  = ab_data;
  assign a_tx_valid[DIR_N] = an_valid;
  assign a_tx_data[DIR_N]  = an_data;

  vpa_tile #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_a (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .scan_in (4'd0), .scan_out (a_scan_out),
    .uop_valid (a_uop_valid), .uop_data (a_uop_data), .uop_load (a_uop_load),
    .uop_addr (a_uop_addr), .uop_sel (a_uop_sel), .uop_hold (a_uop_hold),
    .lsw_valid (a_lsw_valid), .lsw_addr (a_lsw_addr), .lsw_data (a_lsw_data),
    .lsw_last (a_lsw_last), .lsw_ready (a_lsw_ready),
    .res_valid (a_res_valid), .res_data (a_res_data), .res_ready (a_res_ready),
    .res_afull (a_res_afull),
    .sts_busy (a_busy), .sts_err (a_err), .sts_row_done (a_row_done),
    .link_n_tx_valid (an_valid), .link_n_tx_data (an_data), .link_n_tx_stop (an_stop),
    .link_n_rx_valid (1'b0), .link_n_rx_data (32'd0), .link_n_rx_stop (),
    .link_ne_tx_valid (a_tx_valid[DIR_NE]), .link_ne_tx_data (a_tx_data[DIR_NE]), .link_ne_tx_stop (1'b0),
    .link_ne_rx_valid (1'b0), .link_ne_rx_data (32'd0), .link_ne_rx_stop (),
    .link_e_tx_valid (ab_valid), .link_e_tx_data (ab_data), .link_e_tx_stop (ab_stop),
    .link_e_rx_valid (ba_valid), .link_e_rx_data (ba_data), .link_e_rx_stop (ba_stop),
    .link_se_tx_valid (a_tx_valid[DIR_SE]), .link_se_tx_data (a_tx_data[DIR_SE]), .link_se_tx_stop (1'b0),
    .link_se_rx_valid (1'b0), .link_se_rx_data (32'd0), .link_se_rx_stop (),
    .link_s_tx_valid (a_tx_valid[DIR_S]), .link_s_tx_data (a_tx_data[DIR_S]), .link_s_tx_stop (1'b0),
    .link_s_rx_valid (1'b0), .link_s_rx_data (32'd0), .link_s_rx_stop (),
    .link_sw_tx_valid (a_tx_valid[DIR_SW]), .link_sw_tx_data (a_tx_data[DIR_SW]), .link_sw_tx_stop (1'b0),
    .link_sw_rx_valid (1'b0), .link_sw_rx_data (32'd0), .link_sw_rx_stop (),
    .link_w_tx_valid (a_tx_valid[DIR_W]), .link_w_tx_data (a_tx_data[DIR_W]), .link_w_tx_stop (1'b0),
    .link_w_rx_valid (1'b0), .link_w_rx_data (32'd0), .link_w_rx_stop (),
    .link_nw_tx_valid (a_tx_valid[DIR_NW]), .link_nw_tx_data (a_tx_data[DIR_NW]), .link_nw_tx_stop (1'b0),
    .link_nw_rx_valid (1'b0), .link_nw_rx_data (32'd0), .link_nw_rx_stop ()
  );

  vpa_tile #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_b (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .scan_in (4'd0), .scan_out (b_scan_out),
    .uop_valid (b_uop_valid), .uop_data (b_uop_data), .uop_load (b_uop_load),
    .uop_addr (b_uop_addr), .uop_sel (b_uop_sel), .uop_hold (b_uop_hold),
    .lsw_valid (1'b0), .lsw_addr (8'd0), .lsw_data (64'd0),
    .lsw_last (1'b0), .lsw_ready (),
    .res_valid (b_res_valid), .res_data (b_res_data), .res_ready (b_res_ready),
    .res_afull (b_res_afull),
    .sts_busy (b_busy), .sts_err (b_err), .sts_row_done (b_row_done),
    .link_n_tx_valid (), .link_n_tx_data (), .link_n_tx_stop (1'b0),
    .link_n_rx_valid (1'b0), .link_n_rx_data (32'd0), .link_n_rx_stop (),
    .link_ne_tx_valid (), .link_ne_tx_data (), .link_ne_tx_stop (1'b0),
    .link_ne_rx_valid (1'b0), .link_ne_rx_data (32'd0), .link_ne_rx_stop (),
    .link_e_tx_valid (), .link_e_tx_data (), .link_e_tx_stop (1'b0),
    .link_e_rx_valid (1'b0), .link_e_rx_data (32'd0), .link_e_rx_stop (),
    .link_se_tx_valid (), .link_se_tx_data (), .link_se_tx_stop (1'b0),
    .link_se_rx_valid (1'b0), .link_se_rx_data (32'd0), .link_se_rx_stop (),
    .link_s_tx_valid (), .link_s_tx_data (), .link_s_tx_stop (1'b0),
    .link_s_rx_valid (an_valid), .link_s_rx_data (an_data), .link_s_rx_stop (an_stop),
    .link_sw_tx_valid (), .link_sw_tx_data (), .link_sw_tx_stop (1'b0),
    .link_sw_rx_valid (1'b0), .link_sw_rx_data (32'd0), .link_sw_rx_stop (),
    .link_w_tx_valid (ba_valid), .link_w_tx_data (ba_data), .link_w_tx_stop (ba_stop),
    .link_w_rx_valid (ab_valid), .link_w_rx_data (ab_data), .link_w_rx_stop (ab_stop),
    .link_nw_tx_valid (), .link_nw_tx_data (), .link_nw_tx_stop (1'b0),
    .link_nw_rx_valid (1'b0), .link_nw_rx_data (32'd0), .link_nw_rx_stop ()
  );

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  // Send one micro-op a cycle to the tiles in the mask (bit 0 A, bit 1 B)
  task automatic send(input logic [1:0] mask, input logic [63:0] uop);
    a_uop_valid = 1'b1;
    a_uop_sel   = mask[0];
    a_uop_data  = uop;
    b_uop_valid = 1'b1;
    b_uop_sel   = mask[1];
    b_uop_data  = uop;
    tick();
    a_uop_valid = 1'b0;
    a_uop_sel   = 1'b0;
    b_uop_valid = 1'b0;
    b_uop_sel   = 1'b0;
  endtask

  task automatic load(input logic [1:0] mask, input int index, input logic [63:0] uop);
    a_uop_load = 1'b1;
    b_uop_load = 1'b1;
    a_uop_addr = 3'(index);
    b_uop_addr = 3'(index);
    send(mask, uop);
    a_uop_load = 1'b0;
    b_uop_load = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) send(2'b11, NOP);
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Issue log of tile A, indexed by the 16-bit tag in imm
  logic [71:0] tap_a_log [int];
  logic [71:0] tap_b_log [int];
  int          issue_cycle [int];
  int          a_issues = 0;
  int          b_issues = 0;
  int          a_stalls = 0;
  int          b_stalls = 0;
  int          hold_issues = 0;

  // Taps of every issue while recording, to compare loop and broadcast runs
  logic [143:0] tap_record [$];
  bit           recording = 1'b0;

  always @(posedge clk) begin
    if (rst_n && u_a.exec_issue && recording) begin
      tap_record.push_back({u_a.window_a, u_a.window_b});
    end
    if (rst_n && u_a.exec_issue) begin
      a_issues++;
      tap_a_log[int'(u_a.s1_uop[15:0])] = u_a.window_a;
      tap_b_log[int'(u_a.s1_uop[15:0])] = u_a.window_b;
      issue_cycle[int'(u_a.s1_uop[15:0])] = cycle;
    end
    if (rst_n && u_b.exec_issue) begin
      b_issues++;
    end
    if (rst_n && u_a.u_issue.s1_valid && !u_a.u_issue.s1_go) begin
      a_stalls++;
    end
    if (rst_n && u_b.u_issue.s1_valid && !u_b.u_issue.s1_go) begin
      b_stalls++;
    end
    if (rst_n && ((u_a.exec_issue && u_a.u_issue.u0_hold && u_a.u_issue.s1_from_loop) ||
                  (u_b.exec_issue && u_b.u_issue.u0_hold && u_b.u_issue.s1_from_loop))) begin
      hold_issues++;
    end
  end

  // Address model of tile A, checked on every read and write of the PE. In
  // table mode the access comes from the model's copy of the line-store
  // table, which the tests never use in the micro-op right after a CFG.
  int          model_base   [4];
  int          model_stride [4];
  int          model_rows   [4];
  int          model_row    [4];
  int          model_wc     = 0;
  int          model_ws     = 0;
  bit          model_table  = 1'b0;
  logic [21:0] model_entry  [16];
  int          address_checks = 0;
  int          address_errors = 0;
  int          wrap_checks    = 0;

  always @(posedge clk) begin
    logic [63:0] uop;
    logic [21:0] slot;
    int          ag;
    int          rows;
    int          row;
    int          word_sum;
    int          expected;
    uop = u_a.s1_uop;
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        model_base[g] = 0;
        model_stride[g] = 0;
        model_rows[g] = 0;
        model_row[g] = 0;
      end
      for (int k = 0; k < 16; k++) begin
        model_entry[k] = '0;
      end
      model_wc = 0;
      model_ws = 0;
      model_table = 1'b0;
    end else if (u_a.cfg_write) begin
      if (uop[53:48] >= 44 && uop[53:48] < 60) begin
        model_entry[uop[53:48] - 44] = uop[21:0];
      end
    end else if (u_a.state_write) begin
      if (uop[51:48] < 4) begin
        model_base[uop[49:48]]   = int'(uop[7:0]);
        model_stride[uop[49:48]] = int'(uop[15:8]);
        model_rows[uop[49:48]]   = int'(uop[18:16]);
        model_row[uop[49:48]]    = 0;
      end else if (uop[51:48] == 4) begin
        model_ws = int'(uop[5:0]);
        model_wc = model_ws;
      end else if (uop[51:48] == 7) begin
        model_table = uop[0];
      end
    end else if (u_a.exec_issue) begin
      if (model_table) begin
        slot = model_entry[uop[56:53]];
      end else begin
        slot = {uop[37:36], uop[39:38], 1'b0, uop[40], uop[46:41], uop[49:47], uop[51:50], uop[54:52], uop[56:55]};
      end
      if (slot[1:0] != 2'd0) begin
        ag = int'(slot[6:5]);
        rows = (model_rows[ag] == 0) ? 1 : model_rows[ag];
        row = int'(slot[9:7]);
        case (slot[17:16])
          2'd0: word_sum = int'(slot[15:10]);
          2'd3: word_sum = int'(slot[15:10]) + model_wc / 2;
          default: word_sum = int'(slot[15:10]) + model_wc;
        endcase
        if (slot[17] && word_sum >= model_stride[ag]) begin
          word_sum = word_sum - model_stride[ag];
          row++;
          wrap_checks++;
        end
        expected = (model_base[ag] + ((model_row[ag] + row) % rows) * model_stride[ag] + word_sum) % 256;
        address_checks++;
        if (!u_a.u_line_store.u_sram.enable || (int'(u_a.u_line_store.u_sram.address) != expected)) begin
          address_errors++;
          $display("address %0d, expected %0d, slot %06h", u_a.u_line_store.u_sram.address, expected, slot);
        end
      end
      if (uop[26]) begin
        for (int g = 0; g < 4; g++) begin
          model_row[g] = (model_row[g] + 1 >= model_rows[g]) ? 0 : model_row[g] + 1;
        end
        model_wc = model_ws;
      end else if (uop[27]) begin
        model_wc = (model_wc + 1) % 64;
      end
    end
  end

  // A refused word stays on the wire unchanged
  logic        held_expected = 1'b0;
  logic [31:0] held_data;
  int          hold_violations = 0;
  int          refusals = 0;

  always @(posedge clk) begin
    if (held_expected && (!ab_valid || ab_data != held_data)) begin
      hold_violations++;
    end
    held_expected <= rst_n && ab_valid && ab_stop;
    held_data     <= ab_data;
    if (rst_n && ab_valid && ab_stop) begin
      refusals++;
    end
  end

  int an_stop_seen = 0;

  always @(posedge clk) begin
    if (rst_n && an_valid && an_stop) begin
      an_stop_seen++;
    end
  end

  // Idle link data, on tile A's eight transmit links and B's west link
  logic [8:0]       watched_valid;
  logic [8:0][31:0] watched_data;
  logic [8:0][31:0] watched_before;
  int               cycles_since_reset = 0;
  int               idle_samples = 0;
  int               idle_toggles = 0;

  assign watched_valid = {ba_valid, a_tx_valid};
  assign watched_data  = {ba_data, a_tx_data};

  always @(posedge clk) begin
    if (cycles_since_reset > 2) begin
      for (int k = 0; k < 9; k++) begin
        if (!watched_valid[k]) begin
          idle_samples++;
          if (watched_data[k] !== watched_before[k]) begin
            idle_toggles++;
          end
        end
      end
    end
    cycles_since_reset <= rst_n ? cycles_since_reset + 1 : 0;
    watched_before     <= watched_data;
  end

  // Last cycle in which either tile ran its loop or held a result
  int quiet_cycle = 0;

  always @(posedge clk) begin
    if (a_busy || b_busy || b_res_valid || u_b.u_pe.valid_s2 || u_b.u_pe.valid_s6) begin
      quiet_cycle <= cycle;
    end
  end

  // Result occupancy of tile A against res_afull
  int a_held = 0;
  int afull_errors = 0;
  int afull_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      a_held = a_held + ((u_a.push_valid && !u_a.result_dropped) ? 1 : 0)
                      - ((a_res_valid && a_res_ready) ? 1 : 0);
    end
    #0.1;
    if (rst_n && (a_res_afull != (a_held >= 16))) begin
      afull_errors++;
    end
    if (a_res_afull) begin
      afull_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  int          row_done_count;
  int          start_cycle;
  int          busy_cycles;
  int          first_busy;
  int          sequence_errors;
  int          received;
  logic [63:0] stored_word;

  initial begin
    a_uop_valid = 0; a_uop_load = 0; a_uop_sel = 0; a_uop_hold = 0; a_uop_data = 0; a_uop_addr = 0;
    b_uop_valid = 0; b_uop_load = 0; b_uop_sel = 0; b_uop_hold = 0; b_uop_data = 0; b_uop_addr = 0;
    a_lsw_valid = 0; a_lsw_last = 0; a_lsw_addr = 0; a_lsw_data = 0;
    a_res_ready = 0; b_res_ready = 0;

    tick(4);
    rst_n = 1'b1;
    tick(2);

    // Reset state
    check(!a_res_valid && !a_res_afull && !a_busy && !a_err && !a_row_done, "reset outputs");
    check(a_lsw_ready && !ab_valid && !ab_stop && a_scan_out == 4'd0, "reset link and ready");

    send(2'b11, cfg_op(0, SEL_IMM));
    send(2'b11, cfg_op(4, 32'(DIR_E) << 29));
    send(2'b11, cfg_op(5, 32'(DIR_N) << 12));
    send(2'b11, cfg_op(6, 32'h00400000));
    send(2'b11, cfg_op(11, SEL_LINK));
    send(2'b11, cfg_op(13, 32'(DIR_W) << 28));
    send(2'b11, cfg_op(22, SEL_LINK_1));
    send(2'b11, cfg_op(26, 32'(DIR_S) << 26));
    send(2'b11, cfg_op(33, SEL_LINK));
    send(2'b11, cfg_op(35, 32'(DIR_N) << 28));

    // ---------------------------------------------------------------------------
    // Line-store writes only in free slots
    // ---------------------------------------------------------------------------

    for (int k = 0; k < 64; k++) begin
      u_a.u_line_store.u_sram.u_ram.mem[k] = 64'hDEAD;
    end
    fork
      begin
        tick(2);
        for (int k = 0; k < 6; k++) begin
          a_lsw_valid = 1'b1;
          a_lsw_addr  = 8'(k);
          a_lsw_data  = sram_word(k);
          a_lsw_last  = (k == 5);
          tick();
        end
        a_lsw_valid = 1'b0;
        a_lsw_last  = 1'b0;
      end
      begin
        // Reads of address 0 hold the port, so no word may drain
        repeat (16) send(2'b01, read_op(7, 0, 0, 32, 0));
      end
    join
    check(!a_lsw_ready, "lsw_ready low with words held");
    check(u_a.u_line_store.u_sram.u_ram.mem[0] == 64'hDEAD, "no drain while port busy");
    check(int'(u_a.u_line_store.u_write_fifo.count) == 6, "write FIFO holds 6");

    row_done_count = 0;
    for (int k = 0; k < 20; k++) begin
      send(2'b01, NOP);
      if (a_row_done) row_done_count++;
    end
    begin
      bit all_written;
      all_written = 1'b1;
      for (int k = 0; k < 6; k++) begin
        if (u_a.u_line_store.u_sram.u_ram.mem[k] != sram_word(k)) all_written = 0;
      end
      check(all_written, "all lsw words written in free slots");
    end
    check(row_done_count == 1, "one sts_row_done pulse");
    check(a_lsw_ready, "lsw_ready back high");

    // lsw_ready is high only while the FIFO is empty. A word enters the FIFO
    // one cycle after the port.
    send(2'b01, read_op(7, 0, 0, 32, 0));
    send(2'b01, read_op(7, 0, 0, 32, 0));
    for (int k = 0; k < 7; k++) begin
      a_lsw_valid = (k < 6);
      a_lsw_addr  = 8'(100 + k);
      a_lsw_data  = sram_word(100 + k);
      send(2'b01, read_op(7, 0, 0, 32, 0));
      a_lsw_valid = 1'b0;
      check(a_lsw_ready == (k == 0), "lsw_ready only while the FIFO is empty");
      check(int'(u_a.u_line_store.u_write_fifo.count) == k, "lsw word enters the FIFO a cycle later");
    end
    idle(12);

    // In broadcast mode a word sent with a free-slot micro-op is written
    // while that micro-op is in S1, so the FIFO never holds two
    begin
      int most;
      most = 0;
      for (int k = 0; k < 24; k++) begin
        a_lsw_valid = (k % 3 != 2);
        a_lsw_addr  = 8'(120 + k);
        a_lsw_data  = sram_word(120 + k);
        send(2'b01, (k % 3 == 2) ? read_op(7, 0, 0, 32, 0) : (EXEC | (64'h1 << 16)));
        a_lsw_valid = 1'b0;
        if (int'(u_a.u_line_store.u_write_fifo.count) > most) most = int'(u_a.u_line_store.u_write_fifo.count);
      end
      idle(4);
      check(most <= 1, "free-slot writes pass the FIFO one at a time");
      check(u_a.u_line_store.u_sram.u_ram.mem[142] == sram_word(142), "free-slot writes reach the SRAM");
    end

    // ---------------------------------------------------------------------------
    // Address generators against the model
    // ---------------------------------------------------------------------------

    begin
      for (int k = 0; k < 400; k++) begin
        int choice;
        choice = $urandom_range(0, 19);
        if (choice == 0) begin
          send(2'b01, state_op($urandom_range(0, 3),
                               {13'd0, 3'($urandom_range(0, 7)), 8'($urandom), 8'($urandom)}));
        end else if (choice == 1) begin
          send(2'b01, state_op(4, $urandom_range(0, 63)));
        end else begin
          send(2'b01, read_op($urandom_range(0, 7), $urandom_range(0, 3), $urandom_range(0, 7),
                              $urandom_range(0, 63), $urandom_range(0, 1)) |
                      ($urandom_range(0, 3) == 0 ? ROWEND : 64'd0) |
                      ($urandom_range(0, 1) == 0 ? WCINC : 64'd0) |
                      ($urandom_range(0, 7) == 0 ? field(55, 2, $urandom_range(2, 3)) : 64'd0));
        end
      end
      idle(4);
      check(address_checks > 300 && address_errors == 0, "address generator arithmetic");
      $display("address checks %0d, errors %0d", address_checks, address_errors);
    end

    // Table mode: random line-store entries with every word count mode,
    // the word sum kept below twice the stride
    begin
      int checks_before;
      checks_before = address_checks;
      for (int pass = 0; pass < 4; pass++) begin
        for (int g = 0; g < 4; g++) begin
          send(2'b01, state_op(g, {13'd0, 3'($urandom_range(1, 7)), 8'($urandom_range(40, 60)), 8'($urandom)}));
        end
        send(2'b01, state_op(4, $urandom_range(0, 30)));
        for (int k = 0; k < 16; k++) begin
          send(2'b01, cfg_op(44 + k, line_entry($urandom_range(1, 3), $urandom_range(6, 7), $urandom_range(0, 3),
                                                $urandom_range(0, 7), $urandom_range(0, 39), $urandom_range(0, 3), 0, 0)));
        end
        send(2'b01, state_op(7, 1));
        idle(2);
        for (int k = 0; k < 120; k++) begin
          send(2'b01, table_op($urandom_range(0, 15), 0, k) |
                      ($urandom_range(0, 15) == 0 ? ROWEND : 64'd0) |
                      ($urandom_range(0, 1) == 0 ? WCINC : 64'd0));
        end
        send(2'b01, state_op(7, 0));
        idle(2);
      end
      check(address_checks - checks_before > 300 && wrap_checks > 20 && address_errors == 0, "table-mode addresses with wrap");
      $display("table address checks %0d, wraps %0d, errors %0d", address_checks - checks_before, wrap_checks, address_errors);
    end

    // ---------------------------------------------------------------------------
    // Window read latency and advance order
    // ---------------------------------------------------------------------------

    for (int k = 0; k < 64; k++) begin
      u_a.u_line_store.u_sram.u_ram.mem[k] = sram_word(k);
    end
    send(2'b01, state_op(0, 5 | (1 << 16)));
    send(2'b01, state_op(1, 6 | (1 << 16)));
    idle(3);
    send(2'b01, advance_op(2, 0, 1));
    send(2'b01, advance_op(2, 0, 2));
    start_cycle = cycle;
    send(2'b01, read_op(0, 0, 0, 0, 0) | field(0, 16, 10));
    send(2'b01, read_op(3, 1, 0, 0, 0) | field(38, 2, 1) | field(36, 2, 1) | field(0, 16, 11));
    send(2'b01, advance_op(1, 0, 12));
    send(2'b01, advance_op(0, 7, 13));
    send(2'b01, advance_op(1, 0, 14));
    send(2'b01, advance_op(0, 6, 15));
    idle(4);
    check(issue_cycle[10] == start_cycle + 2, "micro-op in S1 two cycles after the ports");
    stored_word = sram_word(5);
    check(tap_a_log[13][23:0] == {stored_word[15:8], stored_word[7:0], 8'd0}, "lane 0 word seen two micro-ops after read");
    check(tap_b_log[13][23:0] == 24'd0, "advance acts before a landing read");
    check(tap_a_log[15][23:0] == {8'd0, stored_word[63:56], stored_word[55:48]}, "lane 0 after second advance");
    stored_word = sram_word(6);
    check(tap_b_log[15][23:0] == {stored_word[7:0], 16'd0}, "lane 3 word after queued landing");

    // ---------------------------------------------------------------------------
    // Pack register written by ls_op 3
    // ---------------------------------------------------------------------------

    send(2'b01, state_op(0, 200 | (1 << 16)));
    for (int k = 0; k < 8; k++) begin
      send(2'b01, EXEC | CV | PACKEN | field(0, 16, 17 * (k + 1)));
    end
    idle(7);
    send(2'b01, EXEC | field(55, 2, 3) | field(52, 3, 7));
    idle(2);
    check(u_a.u_line_store.u_sram.u_ram.mem[200] == 64'h8877665544332211, "pack word 0 write");

    // Pack 1 takes 4-bit elements. Its word is written with ls_op 2 and
    // appended to lane 4, where the next advance brings it into cur.
    send(2'b01, state_op(0, 201 | (1 << 16)));
    send(2'b01, advance_op(2, 0, 0));
    idle(2);
    for (int k = 0; k < 16; k++) begin
      send(2'b01, EXEC | CV | PACK1 | field(0, 16, k + 16));
    end
    idle(7);
    send(2'b01, EXEC | field(55, 2, 2) | field(52, 3, 4));
    check(int'(u_a.u_window.g_lane[4].u_lane.queue_count) == 0, "no landing before the write cycle");
    send(2'b01, EXEC | field(36, 2, 1));
    idle(2);
    check(u_a.u_line_store.u_sram.u_ram.mem[201] == 64'hFEDCBA9876543210, "pack word 1 of nibbles");
    check(u_a.u_window.g_lane[4].u_lane.cur == 64'hFEDCBA9876543210, "write-through reaches the lane before the next advance");
    check(u_a.u_window.g_lane[1].u_lane.cur != 64'hFEDCBA9876543210, "window A does not advance with window B");

    // Writing the window register restarts both element counters. The
    // elements of earlier micro-ops must have entered first.
    send(2'b01, state_op(0, 202 | (1 << 16)));
    for (int k = 0; k < 3; k++) begin
      send(2'b01, EXEC | CV | PACKEN | field(0, 16, 8'hE0 + k));
    end
    idle(7);
    send(2'b01, state_op(6, 0));
    for (int k = 0; k < 8; k++) begin
      send(2'b01, EXEC | CV | PACKEN | field(0, 16, 8'hA0 + k));
    end
    idle(7);
    send(2'b01, EXEC | field(55, 2, 3) | field(52, 3, 7));
    idle(2);
    check(u_a.u_line_store.u_sram.u_ram.mem[202] == 64'hA7A6A5A4A3A2A1A0, "SETR 6 clears the pack element counters");

    // ---------------------------------------------------------------------------
    // 4-bit windows, a read and a write-through landing at one edge
    // ---------------------------------------------------------------------------

    begin
      logic [127:0] lane_words;
      logic [23:0]  want;
      send(2'b01, state_op(0, 10 | (1 << 16)));
      send(2'b01, advance_op(2, 0, 0));
      send(2'b01, read_op(0, 0, 0, 0, 0));
      send(2'b01, read_op(0, 0, 0, 1, 0));
      idle(2);
      send(2'b01, advance_op(2, 0, 0));
      send(2'b01, state_op(6, 1));
      send(2'b01, EXEC | field(32, 4, 5) | field(0, 16, 40));
      send(2'b01, EXEC | field(32, 4, 15) | field(0, 16, 41));
      send(2'b01, state_op(6, 32'h10));
      send(2'b01, EXEC | field(32, 4, 5) | field(0, 16, 42));
      idle(3);
      lane_words = {sram_word(11), sram_word(10)};
      want = {4'h0, lane_words[4*7 +: 4], 4'h0, lane_words[4*6 +: 4], 4'h0, lane_words[4*5 +: 4]};
      check(tap_a_log[40][23:0] == want, "4-bit taps at position 5");
      want = {4'h0, lane_words[4*17 +: 4], 4'h0, lane_words[4*16 +: 4], 4'h0, lane_words[4*15 +: 4]};
      check(tap_a_log[41][23:0] == want, "4-bit taps at position 15 cross into cur");
      check(tap_a_log[42][23:0] == lane_words[8*5 +: 24], "8-bit taps after the window register write");
      send(2'b01, state_op(6, 0));

      send(2'b01, advance_op(2, 0, 0));
      send(2'b01, read_op(2, 0, 0, 0, 0));
      send(2'b01, EXEC | field(55, 2, 3) | field(52, 3, 2));
      idle(2);
      send(2'b01, advance_op(2, 0, 0));
      idle(3);
      check(u_a.u_window.g_lane[2].u_lane.prev == sram_word(10) && u_a.u_window.g_lane[2].u_lane.cur == 64'hA7A6A5A4A3A2A1A0,
            "read word queued ahead of a write-through landing at the same edge");
    end

    // ---------------------------------------------------------------------------
    // Enable entries in table mode
    // ---------------------------------------------------------------------------

    begin
      int results;
      send(2'b01, cfg_op(44, 0));
      send(2'b01, cfg_op(60, 32'h10 << 24));
      send(2'b01, state_op(7, 1));
      idle(2);
      send(2'b01, table_op(0, 3, 500) | CV);
      send(2'b01, table_op(0, 0, 501) | CV | RESPSH);
      send(2'b01, table_op(0, 2, 502) | CV | RESPSH);
      send(2'b01, state_op(7, 0));
      idle(10);
      results = 0;
      a_res_ready = 1'b1;
      while (a_res_valid) begin
        @(posedge clk);
        check(a_res_data == 16'd500, "only the enable entry with res_push pushes");
        results++;
        #0.1;
      end
      a_res_ready = 1'b0;
      check(results == 1, "table mode ignores the EXEC's res_push");
    end

    // ---------------------------------------------------------------------------
    // Result FIFO
    // ---------------------------------------------------------------------------

    send(2'b11, CLRERR);
    idle(2);
    check(!a_err && !b_err, "CLRERR clears the error flag");
    for (int k = 0; k < 40; k++) begin
      send(2'b01, EXEC | CV | RESPSH | field(0, 16, 1000 + k));
    end
    idle(8);
    check(a_res_afull && a_res_valid, "res_afull with a full FIFO");
    check(a_err, "push to a full result FIFO sets the error flag");
    sequence_errors = 0;
    received = 0;
    while (a_res_valid) begin
      a_res_ready = ($urandom_range(0, 2) != 0);
      @(posedge clk);
      if (a_res_valid && a_res_ready) begin
        if (a_res_data != 16'(1000 + received)) sequence_errors++;
        received++;
      end
      #0.1;
      a_res_ready = 1'b0;
    end
    check(received == 32 && sequence_errors == 0, "32 results kept in order, rest lost");
    check(afull_errors == 0 && afull_seen > 0, "res_afull tracks 16 or more held");
    $display("results %0d, sequence errors %0d, afull errors %0d", received, sequence_errors, afull_errors);

    // Pop with push at full rate
    a_res_ready = 1'b1;
    for (int k = 0; k < 30; k++) begin
      send(2'b01, EXEC | CV | RESPSH | field(0, 16, 2000 + k));
    end
    idle(10);
    check(!a_res_valid && afull_errors == 0 && a_held == 0, "result FIFO streams at one a cycle");
    a_res_ready = 1'b0;
    send(2'b11, CLRERR);

    // ---------------------------------------------------------------------------
    // Loop buffer
    // ---------------------------------------------------------------------------

    for (int k = 0; k < 3; k++) begin
      load(2'b01, k, EXEC | CV | RESPSH | field(0, 16, 300 + k));
    end
    send(2'b01, lbrun_op(2, 3));
    busy_cycles = 0;
    first_busy = -1;
    for (int k = 0; k < 16; k++) begin
      send(2'b01, (k < 8) ? (EXEC | CV | RESPSH | field(0, 16, 'hBAD)) : NOP);
      if (a_busy) busy_cycles++;
      if (a_busy && first_busy < 0) first_busy = k;  // k is cycle p + 2 + k
    end
    idle(10);
    check(busy_cycles == 9, "sts_busy for the nine loop micro-ops");
    check(first_busy == 1, "sts_busy rises three cycles after LBRUN");
    sequence_errors = 0;
    received = 0;
    a_res_ready = 1'b1;
    for (int k = 0; k < 12; k++) begin
      @(posedge clk);
      if (a_res_valid) begin
        if (a_res_data != 16'(300 + received % 3)) sequence_errors++;
        received++;
      end
      #0.1;
    end
    a_res_ready = 1'b0;
    check(received == 9 && sequence_errors == 0, "loop of 3 entries run 3 times, broadcasts ignored");

    // Iteration count 0 runs 65,536 times
    load(2'b01, 0, EXEC | field(0, 16, 77));
    a_issues = 0;
    send(2'b01, lbrun_op(0, 0));
    start_cycle = cycle;
    while (!a_busy) tick();
    while (a_busy && cycle - start_cycle < 70000) tick();
    check(a_issues == 65536, "LBRUN count 0 means 65,536");
    $display("loop issues %0d", a_issues);

    // uop_hold freezes loop issue
    load(2'b01, 0, EXEC | field(0, 16, 78));
    load(2'b01, 1, EXEC | field(0, 16, 79));
    a_issues = 0;
    send(2'b01, lbrun_op(1, 50));
    tick(10);
    a_uop_hold = 1'b1;
    tick(1);
    begin
      int frozen;
      frozen = a_issues;
      tick(20);
      check(a_issues == frozen, "uop_hold stops loop issue after its register");
      $display("hold: frozen %0d, after %0d", frozen, a_issues);
    end
    a_uop_hold = 1'b0;
    while (a_busy) tick();
    check(a_issues == 100 && hold_issues == 0, "held loop completes all 100 issues");

    // Loop reads with generator writes in the loop and random holds
    begin
      int checks_before;
      checks_before = address_checks;
      send(2'b01, state_op(1, 3 | (9 << 8) | (5 << 16)));
      load(2'b01, 0, read_op(0, 1, 2, 3, 1) | WCINC);
      load(2'b01, 1, state_op(1, 40 | (7 << 8) | (3 << 16)));
      load(2'b01, 2, read_op(1, 1, 5, 7, 1) | ROWEND);
      load(2'b01, 3, read_op(2, 1, 1, 60, 1) | WCINC);
      load(2'b01, 4, state_op(4, 9));
      load(2'b01, 5, read_op(3, 1, 6, 2, 1) | ROWEND);
      load(2'b01, 6, read_op(4, 1, 4, 1, 1) | WCINC);
      load(2'b01, 7, read_op(5, 1, 3, 0, 1) | field(55, 2, 3) | ROWEND);
      send(2'b01, lbrun_op(7, 40));
      while (!a_busy) tick();
      while (a_busy) begin
        a_uop_hold = ($urandom_range(0, 3) == 0);
        tick();
      end
      a_uop_hold = 1'b0;
      idle(4);
      check(address_checks - checks_before == 240 && address_errors == 0, "loop addresses with holds and generator writes");
      $display("loop address checks %0d, errors %0d", address_checks - checks_before, address_errors);
    end

    // Loop micro-ops in table mode take their accesses from the line-store
    // table, with wrap, under random holds
    begin
      int checks_before;
      int wraps_before;
      checks_before = address_checks;
      wraps_before  = wrap_checks;
      send(2'b01, state_op(2, 17 | (40 << 8) | (3 << 16)));
      send(2'b01, state_op(4, 30));
      for (int k = 0; k < 8; k++) begin
        send(2'b01, cfg_op(44 + k, line_entry(1, 7, 2, k % 4, 10 + 3 * k, k % 4, 0, 0)));
      end
      send(2'b01, state_op(7, 1));
      idle(2);
      for (int k = 0; k < 8; k++) begin
        load(2'b01, k, table_op(7 - k, 0, k) | ((k % 3 == 0) ? WCINC : 64'd0) | ((k == 7) ? ROWEND : 64'd0));
      end
      send(2'b01, lbrun_op(7, 20));
      while (!a_busy) tick();
      while (a_busy) begin
        a_uop_hold = ($urandom_range(0, 3) == 0);
        tick();
      end
      a_uop_hold = 1'b0;
      send(2'b01, state_op(7, 0));
      idle(4);
      check(address_checks - checks_before == 160 && wrap_checks > wraps_before && address_errors == 0,
            "loop addresses from the line-store table");
      $display("table loop address checks %0d, wraps %0d, errors %0d", address_checks - checks_before,
               wrap_checks - wraps_before, address_errors);
    end

    // Window taps of a loop with random holds match the same micro-ops sent
    // in broadcast mode
    begin
      logic [63:0]  body [8];
      logic [143:0] broadcast_taps [$];
      int           mismatches;
      // Every advance comes at least two micro-ops after the reads it
      // consumes, so holds cannot change what it sees
      body[0] = read_op(0, 0, 0, 0, 1) | WCINC;
      body[1] = read_op(3, 0, 1, 0, 1) | field(0, 16, 1);
      body[2] = advance_op(0, 3, 2);
      body[3] = advance_op(1, 3, 3);
      body[4] = read_op(1, 0, 2, 1, 1) | field(0, 16, 4);
      body[5] = advance_op(0, 5, 5);
      body[6] = advance_op(1, 7, 6);
      body[7] = advance_op(2, 1, 7) | ROWEND;
      for (int run = 0; run < 2; run++) begin
        send(2'b01, state_op(0, 2 | (12 << 8) | (4 << 16)));
        send(2'b01, state_op(4, 0));
        send(2'b01, advance_op(2, 0, 0));
        send(2'b01, advance_op(2, 0, 0));
        idle(4);
        tap_record.delete();
        recording = 1'b1;
        if (run == 0) begin
          for (int k = 0; k < 80; k++) send(2'b01, body[k % 8]);
          idle(4);
          broadcast_taps = tap_record;
        end else begin
          for (int k = 0; k < 8; k++) load(2'b01, k, body[k]);
          send(2'b01, lbrun_op(7, 10));
          while (!a_busy) tick();
          while (a_busy) begin
            a_uop_hold = ($urandom_range(0, 2) == 0);
            tick();
          end
          a_uop_hold = 1'b0;
          idle(4);
        end
        recording = 1'b0;
      end
      mismatches = 0;
      for (int k = 0; k < 80; k++) begin
        if (k >= tap_record.size() || k >= broadcast_taps.size() || tap_record[k] != broadcast_taps[k]) mismatches++;
      end
      check(tap_record.size() == 80 && broadcast_taps.size() == 80 && mismatches == 0,
            "loop taps under holds match broadcast taps");
      $display("window taps: loop %0d, broadcast %0d, mismatches %0d", tap_record.size(), broadcast_taps.size(), mismatches);
    end

    // ---------------------------------------------------------------------------
    // Loop-mode stream on the n link, 6 words in 8 cycles
    // ---------------------------------------------------------------------------

    send(2'b11, CLRERR);
    for (int k = 0; k < 8; k++) begin
      load(2'b01, k, EXEC | CV | SEND1 | field(0, 16, TAG_BASE + k));
      load(2'b10, k, EXEC | CV | LINK1 | POP1 | RESPSH);
    end
    a_stalls = 0;
    b_stalls = 0;
    b_res_ready = 1'b1;
    send(2'b11, lbrun_op(7, 63));
    sequence_errors = 0;
    received = 0;
    start_cycle = cycle;
    while ((a_busy || b_busy || b_res_valid || cycle - start_cycle < 10 || cycle - quiet_cycle < 12) && cycle - start_cycle < 5000) begin
      @(posedge clk);
      if (b_res_valid && b_res_ready) begin
        if (b_res_data != 16'(TAG_BASE + received % 8)) sequence_errors++;
        received++;
      end
      #0.1;
    end
    check(received == 504 && sequence_errors == 0, "n link carries every word once");
    check(a_stalls >= 160 && a_stalls <= 170, "sender passes 6 words in 8 cycles on n");
    check(!a_err && !b_err && hold_violations == 0, "no error on the n stream");
    $display("n stream: received %0d, A stalls %0d, B stalls %0d", received, a_stalls, b_stalls);

    // ---------------------------------------------------------------------------
    // Link under random stalls
    // ---------------------------------------------------------------------------

    a_stalls = 0;
    b_stalls = 0;
    send(2'b11, lbrun_op(7, 375));
    sequence_errors = 0;
    received = 0;
    start_cycle = cycle;
    while ((a_busy || b_busy || b_res_valid || cycle - start_cycle < 10 || cycle - quiet_cycle < 12) && cycle - start_cycle < 40000) begin
      b_res_ready = ($urandom_range(0, 9) < 4);
      a_uop_hold  = ($urandom_range(0, 9) == 0);
      @(posedge clk);
      if (b_res_valid && b_res_ready) begin
        if (b_res_data != 16'(TAG_BASE + received % 8)) sequence_errors++;
        received++;
      end
      b_uop_hold = b_res_afull;
      #0.1;
    end
    a_uop_hold = 1'b0;
    b_uop_hold = 1'b0;
    b_res_ready = 1'b0;
    check(received == 3000 && sequence_errors == 0, "stalled n link loses and repeats nothing");
    check(a_stalls > 0 && an_stop_seen > 0, "stalls reached the sender");
    check(!a_err && !b_err && hold_issues == 0, "no error under stalls");
    $display("random stalls: received %0d, n refusals %0d, A stalls %0d, B stalls %0d",
             received, an_stop_seen, a_stalls, b_stalls);

    // ---------------------------------------------------------------------------
    // Loop-mode stream on the e link, 1 word in 8 cycles
    // ---------------------------------------------------------------------------

    for (int k = 0; k < 8; k++) begin
      load(2'b01, k, EXEC | CV | SEND0 | field(0, 16, TAG_BASE + k));
      load(2'b10, k, EXEC | CV | LINKRD | RX_POP | RESPSH);
    end
    a_stalls = 0;
    refusals = 0;
    b_res_ready = 1'b1;
    send(2'b11, lbrun_op(7, 4));
    sequence_errors = 0;
    received = 0;
    start_cycle = cycle;
    while ((a_busy || b_busy || b_res_valid || cycle - start_cycle < 10 || cycle - quiet_cycle < 12) && cycle - start_cycle < 5000) begin
      @(posedge clk);
      if (b_res_valid && b_res_ready) begin
        if (b_res_data != 16'(TAG_BASE + received % 8)) sequence_errors++;
        received++;
      end
      #0.1;
    end
    b_res_ready = 1'b0;
    check(received == 32 && sequence_errors == 0, "e link carries every word once");
    check(a_stalls >= 31 * 7 && a_stalls <= 31 * 7 + 2, "sender passes 1 word in 8 cycles on e");
    check(!a_err && !b_err && hold_violations == 0, "no error on the e stream");
    $display("e stream: received %0d, A stalls %0d", received, a_stalls);

    // ---------------------------------------------------------------------------
    // Broadcast link errors
    // ---------------------------------------------------------------------------

    for (int k = 0; k < 20; k++) begin
      send(2'b01, EXEC | CV | SEND1 | field(0, 16, k));
    end
    idle(10);
    check(a_err && !b_err, "transmit overflow in broadcast mode sets the error flag");
    check(int'(u_a.u_router.g_link[DIR_N].u_tx.occupancy) == 6 && an_stop, "n path full at 6, receiver stopped");
    b_res_ready = 1'b0;
    sequence_errors = 0;
    received = 0;
    for (int k = 0; k < 6 + LINK_DEPTH; k++) begin
      send(2'b10, EXEC | CV | LINK1 | POP1 | RESPSH);
    end
    idle(10);
    b_res_ready = 1'b1;
    while (b_res_valid) begin
      @(posedge clk);
      if (b_res_data != 16'(received)) sequence_errors++;
      received++;
      #0.1;
    end
    b_res_ready = 1'b0;
    check(!b_err, "reading held words is no error");
    check(received == 6 + LINK_DEPTH && sequence_errors == 0, "n path and FIFO keep the first words");
    send(2'b11, CLRERR);

    // Consecutive words on e pass while the receiver has room, the register
    // taking a word at the edge its own word leaves
    for (int k = 0; k < LINK_DEPTH + 1; k++) begin
      send(2'b01, EXEC | CV | SEND0 | field(0, 16, 50 + k));
    end
    idle(10);
    check(!a_err, "e burst of LINK_DEPTH + 1 words fits");
    check(ab_valid && ab_stop, "e register holds the last word");
    send(2'b01, EXEC | CV | SEND0 | field(0, 16, 99));
    idle(10);
    check(a_err, "e word refused by a full register sets the error flag");
    received = 0;
    sequence_errors = 0;
    for (int k = 0; k < LINK_DEPTH + 1; k++) begin
      send(2'b10, EXEC | CV | LINKRD | RX_POP | RESPSH);
    end
    idle(10);
    b_res_ready = 1'b1;
    while (b_res_valid) begin
      @(posedge clk);
      if (b_res_data != 16'(50 + received)) sequence_errors++;
      received++;
      #0.1;
    end
    b_res_ready = 1'b0;
    check(received == LINK_DEPTH + 1 && sequence_errors == 0 && !b_err, "e burst received in order");
    send(2'b11, CLRERR);
    idle(2);

    // Two sends to one direction lose send 1 and set the flag
    send(2'b01, cfg_op(5, 32'(DIR_E) << 12));
    send(2'b01, EXEC | CV | SEND0 | SEND1 | field(0, 16, 7));
    idle(10);
    check(a_err, "two sends to one direction set the error flag");
    send(2'b01, cfg_op(5, 32'(DIR_N) << 12));
    send(2'b10, EXEC | CV | LINKRD | RX_POP | RESPSH);
    idle(10);
    check(b_res_valid && b_res_data == 16'd7 && !b_err, "send 0 keeps its word");
    b_res_ready = 1'b1;
    send(2'b10, EXEC | CV | LINKRD);
    idle(2);
    check(b_err, "send 1 of the clash was lost");
    while (b_res_valid) tick();
    b_res_ready = 1'b0;

    send(2'b11, CLRERR);
    send(2'b10, EXEC | CV | EMPTY);
    idle(2);
    check(b_err, "empty LINK read in broadcast mode sets the error flag");
    send(2'b11, CLRERR);
    send(2'b10, state_op(5, 1 << DIR_N));
    send(2'b10, EXEC | CV | EMPTY);
    idle(2);
    check(!a_err && !b_err, "masked receive link reads without error");

    // ---------------------------------------------------------------------------
    // Idle link data
    // ---------------------------------------------------------------------------

    check(idle_samples > 0 && idle_toggles == 0, "tx_data held while tx_valid is low");
    $display("idle link samples %0d, data changes %0d", idle_samples, idle_toggles);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "shell test failed at LINK_DEPTH %0d", LINK_DEPTH);
    end
    $finish;
  end

  // A hung run fails
  initial begin
    #400000;
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "shell test timed out at cycle %0d", cycle);
  end

endmodule
