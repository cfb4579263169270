// ============================================================================
// vpa_array_tb.sv  Self-checking testbench of vpa_array
// ============================================================================

`timescale 1ns / 1ps

module vpa_array_tb;

  import vpa_model::*;
  import vpa_tb_program::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_ERR          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_START_PC     = 12'h014;
  localparam logic [11:0] REG_ROW_WIDTH    = 12'h020;
  localparam logic [11:0] REG_STRIP_WIDTH  = 12'h024;
  localparam logic [11:0] REG_APRON        = 12'h028;
  localparam logic [11:0] REG_STRIPS       = 12'h02C;
  localparam logic [11:0] REG_STRIP_LIMIT  = 12'h030;
  localparam logic [11:0] REG_RAW_LAYOUT   = 12'h034;
  localparam logic [11:0] REG_RES_FORMAT   = 12'h038;
  localparam logic [11:0] REG_ROWS         = 12'h03C;
  localparam logic [11:0] REG_OUT_WIDTH    = 12'h040;
  localparam logic [11:0] REG_STRIP_TILES  = 12'h044;
  localparam logic [11:0] REG_THRESH0      = 12'h048;
  localparam logic [11:0] REG_THRESH1      = 12'h04C;
  localparam logic [11:0] REG_RESULT_TILES = 12'h050;
  localparam logic [11:0] REG_UCODE        = 12'h400;

  localparam int KERNEL_WORKLOAD = 3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int ERR_GEOM       = 0;
  localparam int ERR_UCODE_BUSY = 1;
  localparam int ERR_FRAME      = 2;
  localparam int ERR_LINK       = 3;
  localparam int ERR_CORE_RESET = 4;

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

  vpa_array dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tdest   (m_axis_tdest),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  real    high_ns;
  real    low_ns;
  longint cycle;
  longint watchdog_limit;
  int     errors;
  string  test_name;

  // ctl_clk toggles at each clk rise, so the rising edges align
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    watchdog_limit = 200000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog: %s hung at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every input changes away from the edge that samples it: AXI4-Lite
  // requests 100 ps after a ctl_clk edge, s_axis, m_axis_tready and the
  // resets at a falling clk edge or at a chosen phase. Verilator runs a
  // nonblocking assignment in an initial block as a blocking one, so an
  // input changed on the edge itself races the registers behind the clock
  // gates of a netlist. Outputs are sampled at the rising edge, except
  // s_axis_tready, a register, at the falling edge before it.

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axil_abort;

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  // 100 ps past a ctl_clk edge
  task automatic axil_drive_point();
    #0.1;
  endtask

  // One process drives the port and serves requests in order, so that the
  // handshake code exists once however many tasks call it
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axil_request_t;

  axil_request_t axil_queue[$];
  logic [1:0]    axil_resp_of[int];
  logic [31:0]   axil_data_of[int];
  int            axil_issued;
  int            axil_served;

  // A transfer gives up when axil_abort is set, because a control reset
  // drops its response. A transfer asked for on the edge that ended the
  // previous one drives its request at once, so that program loads take
  // two ctl_clk cycles a word instead of three.
  task automatic axil_transfer(input axil_request_t request, output logic [31:0] data,
                               output logic [1:0] resp, input bit back_to_back);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    address_done = !request.write;
    data_done = 0;
    waited = 0;
    data = 'x;
    resp = 2'bxx;
    if (!back_to_back)
      @(posedge ctl_clk);
    axil_drive_point();
    if (request.write) begin
      s_axil_awaddr = request.address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = request.data;
      s_axil_wstrb = request.strobe;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = request.address;
      s_axil_arvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      address_taken = request.write ? s_axil_awready === 1'b1 : s_axil_arready === 1'b1;
      data_taken = request.write ? s_axil_wready === 1'b1 : s_axil_arready === 1'b1;
      waited++;
      axil_drive_point();
      if (request.write) begin
        if (!address_done && address_taken) begin
          address_done = 1;
          s_axil_awvalid = 1'b0;
        end
        if (!data_done && data_taken) begin
          data_done = 1;
          s_axil_wvalid = 1'b0;
        end
      end else if (address_taken) begin
        address_done = 1;
        data_done = 1;
        s_axil_arvalid = 1'b0;
      end
      if (axil_abort || waited > 4000) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        if (!axil_abort)
          fail($sformatf("access to 0x%03h not accepted", request.address));
        return;
      end
    end
    waited = 0;
    while (1) begin
      @(posedge ctl_clk);
      if (request.write && s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        return;
      end
      if (!request.write && s_axil_rvalid === 1'b1) begin
        resp = s_axil_rresp;
        data = s_axil_rdata;
        return;
      end
      waited++;
      if (axil_abort || waited > 4000) begin
        if (!axil_abort)
          fail($sformatf("no response for 0x%03h", request.address));
        return;
      end
    end
  endtask

  initial begin
    axil_request_t request;
    logic [31:0] data;
    logic [1:0] resp;
    realtime last_done;
    axil_issued = 0;
    axil_served = 0;
    last_done = -1.0;
    forever begin
      wait (axil_queue.size() > 0);
      request = axil_queue.pop_front();
      axil_transfer(request, data, resp, $realtime == last_done);
      last_done = $realtime;
      axil_served++;
      axil_data_of[axil_served] = data;
      axil_resp_of[axil_served] = resp;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] resp, input logic [3:0] strobe = 4'hF);
    axil_request_t request;
    int ticket;
    if (!loading && address >= REG_UCODE)
      forget_microcode();
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    axil_queue.push_back(request);
    axil_issued++;
    ticket = axil_issued;
    wait (axil_served >= ticket);
    resp = axil_resp_of[ticket];
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] resp);
    axil_request_t request;
    int ticket;
    request.write = 0;
    request.address = address;
    request.data = 0;
    request.strobe = 0;
    axil_queue.push_back(request);
    axil_issued++;
    ticket = axil_issued;
    wait (axil_served >= ticket);
    resp = axil_resp_of[ticket];
    data = axil_data_of[ticket];
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axil_write(address, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h: response %b", data, address, resp));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(address, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of 0x%03h: response %b", address, resp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] field = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & field) !== (expected & field))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & field,
                     expected & field));
  endtask

  // Microcode words as last loaded, and the low half that the slave holds.
  // Any other microcode write or either reset forgets them.
  logic [63:0] ucode_shadow[256];
  bit          ucode_known[256];
  logic [31:0] held_low;
  bit          held_known;
  bit          loading;

  function automatic void forget_microcode();
    foreach (ucode_known[n])
      ucode_known[n] = 0;
    held_known = 0;
  endfunction

  always @(negedge ctl_rst_n or negedge rst_n)
    held_known = 0;

  // Words that the store already holds are skipped, and so is a low half
  // that the slave already holds
  task automatic load_program(vpa_program code);
    int address;
    if (!code.fits())
      fail($sformatf("program of %0d words from %0d does not fit the microcode store",
                     code.words.size(), code.base));
    loading = 1;
    foreach (code.words[i]) begin
      address = code.base + i;
      if (ucode_known[address] && ucode_shadow[address] === code.words[i])
        continue;
      if (!held_known || held_low !== code.words[i][31:0])
        write_reg(REG_UCODE + 12'(8 * address), code.words[i][31:0]);
      write_reg(REG_UCODE + 12'(8 * address + 4), code.words[i][63:32]);
      ucode_shadow[address] = code.words[i];
      ucode_known[address] = 1;
      held_low = code.words[i][31:0];
      held_known = 1;
    end
    loading = 0;
  endtask

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  plane_t frame;
  int     frame_width;
  int     frame_rows;
  int     input_gap_percent;
  bit     stream_busy;
  bit     frame_user;

  function automatic void random_frame(int width, int rows);
    frame_width = width;
    frame_rows = rows;
    frame = new[width * rows];
    foreach (frame[i])
      frame[i] = $urandom_range(255);
  endfunction

  // Offered at a falling edge, taken at the next rising edge if tready is high
  task automatic send_beat(logic [127:0] data, bit last, bit user);
    if (clk !== 1'b0)
      @(negedge clk);
    while (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame();
    logic [127:0] data;
    int beats;
    stream_busy = 1;
    beats = (frame_width + 15) / 16;
    for (int row = 0; row < frame_rows; row++) begin
      for (int beat = 0; beat < beats; beat++) begin
        data = '0;
        for (int lane = 0; lane < 16; lane++)
          if (16 * beat + lane < frame_width)
            data[8 * lane +: 8] = 8'(frame[row * frame_width + 16 * beat + lane]);
        send_beat(data, beat == beats - 1, frame_user && row == 0 && beat == 0);
      end
    end
    stream_busy = 0;
  endtask

  // Row short_row ends with tlast after short_beats beats
  task automatic send_short_frame(int short_row, int short_beats);
    logic [127:0] data;
    int beats;
    int count;
    beats = (frame_width + 15) / 16;
    for (int row = 0; row < frame_rows; row++) begin
      count = (row == short_row) ? short_beats : beats;
      for (int beat = 0; beat < count; beat++) begin
        data = '0;
        for (int lane = 0; lane < 16; lane++)
          if (16 * beat + lane < frame_width)
            data[8 * lane +: 8] = 8'(frame[row * frame_width + 16 * beat + lane]);
        send_beat(data, beat == count - 1, row == 0 && beat == 0);
      end
    end
  endtask

  // ==========================================================================
  // Result stream
  // ==========================================================================

  int     expected[8][$];
  int     strip_count;
  int     out_width;
  int     result_bits;
  int     column[8];
  int     rows_seen[8];
  bit     first_beat[8];
  longint row_done_cycle[8][$];
  longint last_beat_cycle;
  longint beats_seen;
  bit     monitor_on;

  // Result backpressure
  longint ready_low_until;
  int     ready_low_percent;
  int     ready_hold_cycles;

  // Hold before the last results of a frame
  bit     tail_hold;
  int     tail_threshold;
  bit     frame_loaded;

  // The sink of the run-state checks drives tready itself (sink_manual)
  bit     sink_manual;
  logic   ready_next;

  // Chosen at the rising edge, driven at the falling edge
  always @(posedge clk) begin
    if (!sink_manual) begin
      if (cycle < ready_low_until)
        ready_next <= 1'b0;
      else if (tail_hold && frame_loaded && results_left() <= tail_threshold)
        ready_next <= 1'b0;
      else if (ready_low_percent > 0)
        ready_next <= ($urandom_range(99) >= ready_low_percent);
      else
        ready_next <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (!sink_manual)
      m_axis_tready <= ready_next;
  end

  function automatic void expect_clear(int strips, int width, int bits);
    strip_count = strips;
    out_width = width;
    result_bits = bits;
    beats_seen = 0;
    for (int s = 0; s < 8; s++) begin
      expected[s].delete();
      row_done_cycle[s].delete();
      column[s] = 0;
      rows_seen[s] = 0;
      first_beat[s] = 1;
    end
  endfunction

  function automatic int results_left();
    int left;
    left = 0;
    for (int s = 0; s < 8; s++)
      left += expected[s].size();
    return left;
  endfunction

  function automatic void check_beat();
    int strip;
    int lanes;
    int count;
    int value;
    bit last;
    strip = int'(m_axis_tdest);
    beats_seen++;
    last_beat_cycle = cycle;
    if (strip >= strip_count || expected[strip].size() == 0) begin
      fail($sformatf("unexpected beat for strip %0d", strip));
      return;
    end
    lanes = 128 / result_bits;
    count = out_width - column[strip];
    if (count > lanes)
      count = lanes;
    for (int lane = 0; lane < lanes; lane++) begin
      value = (result_bits == 8) ? int'(m_axis_tdata[8 * lane +: 8]) : int'(m_axis_tdata[16 * lane +: 16]);
      if (lane < count) begin
        if (expected[strip].size() == 0) begin
          fail($sformatf("strip %0d: more results than expected", strip));
        end else if (expected[strip][0] >= 0 && value != expected[strip][0]) begin
          fail($sformatf("strip %0d row %0d column %0d: result %0d, expected %0d", strip,
                         rows_seen[strip], column[strip] + lane, value, expected[strip][0]));
          void'(expected[strip].pop_front());
        end else begin
          void'(expected[strip].pop_front());
        end
      end else if (value != 0) begin
        fail($sformatf("strip %0d: unused lane %0d holds %0d", strip, lane, value));
      end
    end
    column[strip] += count;
    last = (column[strip] == out_width);
    if (m_axis_tlast !== last)
      fail($sformatf("strip %0d row %0d: tlast %b, expected %b", strip, rows_seen[strip], m_axis_tlast, last));
    if (m_axis_tuser !== first_beat[strip])
      fail($sformatf("strip %0d: tuser %b, expected %b", strip, m_axis_tuser, first_beat[strip]));
    first_beat[strip] = 0;
    if (last) begin
      column[strip] = 0;
      rows_seen[strip]++;
      row_done_cycle[strip].push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (monitor_on && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      check_beat();
  end

  task automatic wait_results(longint limit);
    longint start;
    start = cycle;
    while (results_left() > 0 && cycle - start < limit)
      @(posedge clk);
    if (results_left() > 0)
      fail($sformatf("%0d results missing after %0d cycles", results_left(), limit));
  endtask

  // Steady-state rate over whole rows
  function automatic real measured_rate(int first_row, int last_row, int pixels_per_row);
    longint start;
    longint stop;
    start = 0;
    stop = 0;
    for (int s = 0; s < strip_count; s++) begin
      if (row_done_cycle[s].size() <= last_row)
        return 0.0;
      if (row_done_cycle[s][first_row] > start)
        start = row_done_cycle[s][first_row];
      if (row_done_cycle[s][last_row] > stop)
        stop = row_done_cycle[s][last_row];
    end
    return real'(pixels_per_row * (last_row - first_row)) / real'(stop - start);
  endfunction

  // Broadcast tiles make their results together; seen from outside, every
  // strip must finish a row within one row time of the others
  function automatic void check_lockstep(int row_cycles);
    longint earliest;
    longint latest;
    for (int row = 0; row < row_done_cycle[0].size(); row++) begin
      earliest = row_done_cycle[0][row];
      latest = earliest;
      for (int s = 1; s < strip_count; s++) begin
        if (row_done_cycle[s].size() <= row)
          continue;
        if (row_done_cycle[s][row] < earliest)
          earliest = row_done_cycle[s][row];
        if (row_done_cycle[s][row] > latest)
          latest = row_done_cycle[s][row];
      end
      if (latest - earliest > row_cycles)
        fail($sformatf("row %0d: strips finish %0d cycles apart", row, latest - earliest));
    end
  endfunction

  // ==========================================================================
  // Runs on the array
  // ==========================================================================

  typedef struct {
    int kernel;
    int strips;
    int width;
    int rows;
    int raw_rows;
    int bits;
    int strip_tiles;
    int result_tiles;
    int strip_limit;
    int window;
    bit spread;
    bit odd_rows;
  } geometry_t;

  function automatic geometry_t geometry(int kernel, int strips, int width, int rows);
    geometry_t g;
    g.kernel = kernel;
    g.strips = strips;
    g.width = width;
    g.rows = rows;
    g.bits = 8;
    g.strip_tiles = 8'hFF;
    g.result_tiles = 8'hFF;
    g.strip_limit = 512;
    g.window = 0;
    g.spread = 0;
    g.odd_rows = 0;
    g.raw_rows = 256 / ((width + 2 + 7) / 8);
    if (g.raw_rows > 7)
      g.raw_rows = 7;
    return g;
  endfunction

  // Tiles that carry strips
  function automatic int used_tiles(int strips, int tiles);
    int used;
    int count;
    used = 0;
    count = 0;
    for (int t = 0; t < 8; t++) begin
      if (tiles[t] && count < strips) begin
        used |= 1 << t;
        count++;
      end
    end
    return used;
  endfunction

  function automatic int stride_of(geometry_t g);
    return (g.width + 2 + 7) / 8;
  endfunction

  task automatic write_geometry(geometry_t g, int apron);
    write_reg(REG_ROW_WIDTH, g.strips * g.width + 2 * apron);
    write_reg(REG_STRIP_WIDTH, g.width);
    write_reg(REG_APRON, apron);
    write_reg(REG_STRIPS, g.strips);
    write_reg(REG_STRIP_LIMIT, g.strip_limit);
    write_reg(REG_RAW_LAYOUT, {13'h0, 3'(g.raw_rows), 8'(stride_of(g)), 8'h0});
    write_reg(REG_RES_FORMAT, (g.bits == 16) ? 1 : 0);
    write_reg(REG_ROWS, g.rows);
    write_reg(REG_OUT_WIDTH, g.width);
    write_reg(REG_STRIP_TILES, g.strip_tiles);
    write_reg(REG_RESULT_TILES, g.result_tiles);
    write_reg(REG_START_PC, 0);
  endtask

  task automatic start_program();
    write_reg(REG_CTRL, 32'h1);
  endtask

  task automatic wait_done(int limit);
    logic [31:0] status;
    logic [31:0] error_flags;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (!(status[0] === 1'b0 && status[1] === 1'b1) && polls < limit);
    if (status[15:8] !== 8'h00)
      fail($sformatf("loop buffers still running after HALT: STATUS 0x%08h", status));
    if (status[0] !== 1'b0 || status[1] !== 1'b1) begin
      read_reg(REG_ERR, error_flags);
      fail($sformatf("program did not finish: STATUS 0x%08h ERR 0x%08h", status, error_flags));
    end
  endtask

  // Expected results by strip
  function automatic void expect_filter(geometry_t g);
    plane_t result;
    int result_width;
    if (g.kernel == KERNEL_WORKLOAD)
      harris_frame(frame, frame_width, frame_rows, result);
    else
      filter_frame(g.kernel, frame, frame_width, frame_rows, result);
    result_width = frame_width - 2;
    expect_clear(g.strips, g.width, g.bits);
    for (int s = 0; s < g.strips; s++)
      for (int row = 0; row < frame_rows - 2; row++)
        for (int col = 0; col < g.width; col++)
          expected[s].push_back(result[row * result_width + s * g.width + col]);
  endfunction

  // Filter with one NOP after every row, so that consecutive row ends fall
  // on alternate clock parities
  function automatic void odd_row_program(vpa_program p, geometry_t g);
    int groups;
    int outer;
    groups = (g.width + 7) / 8;
    p.mask(used_tiles(g.strips, g.strip_tiles));
    p.context_load(0, kernel_context(g.kernel, g.window));
    line_store_setup(p, stride_of(g), g.raw_rows);
    filter_prologue(p, g.window);
    outer = p.loop(g.rows - 2);
    for (int group = 0; group < groups; group++)
      for (int slot = 0; slot < 8; slot++)
        p.exec(filter_slot(0, group, groups, slot, g.width, g.window, g.spread));
    p.nop();
    p.loop_end(outer);
    p.halt();
  endfunction

  // Load, start, stream and check one frame
  task automatic run_filter(geometry_t g, output real rate);
    vpa_program code;
    code = new();
    if (g.kernel == KERNEL_WORKLOAD)
      workload_program(code, g.width, g.rows - 2, stride_of(g), g.raw_rows);
    else if (g.odd_rows)
      odd_row_program(code, g);
    else
      filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                     used_tiles(g.strips, g.strip_tiles), g.window, g.spread);
    load_program(code);
    write_geometry(g, 1);
    random_frame(g.strips * g.width + 2, g.rows);
    expect_filter(g);
    frame_loaded = 1;
    monitor_on = 1;
    start_program();
    if (ready_hold_cycles > 0)
      ready_low_until = cycle + ready_hold_cycles;
    stream_busy = 1;
    fork
      send_frame();
    join_none
    wait_results(8 * g.width * g.rows + ready_hold_cycles + 5000);
    wait (stream_busy == 0);
    wait_done(100);
    frame_loaded = 0;
    rate = measured_rate(2, g.rows - 3, g.strips * g.width);
  endtask

  // ==========================================================================
  // Run: filter and median
  // ==========================================================================

  task automatic test_filter();
    geometry_t g;
    real rate;
    g = geometry(KERNEL_GAUSS, 8, 64, 24);
    run_filter(g, rate);
    check_lockstep(8 * ((g.width + 7) / 8));
    $display("FIGURE filter_px_per_cycle %0.2f", rate);
    check_rate(rate, expected_rate(g.strips, g.width, 0));

    // Median with every read rotated over the four generators
    g = geometry(KERNEL_MEDIAN, 8, 64, 24);
    g.spread = 1;
    run_filter(g, rate);
    check_lockstep(8 * ((g.width + 7) / 8));
    $display("median rate %0.2f px/cycle", rate);
    check_rate(rate, expected_rate(g.strips, g.width, 0));

    test_queues();
  endtask

  // The row loop has no overhead, so any stall shows against the schedule
  function automatic void check_rate(real rate, real expected);
    if (rate < expected - 0.005)
      fail($sformatf("steady-state rate %0.3f px/cycle, schedule gives %0.3f", rate, expected));
  endfunction

  // Narrow rows, random input gaps
  task automatic test_narrow();
    geometry_t g;
    real rate;
    input_gap_percent = 40;

    // Each generator steps its rows at both clock parities. A row count
    // is seen only at a row end, so rows of a whole number of groups would
    // test it at one parity alone.
    g = geometry(KERNEL_GAUSS, 8, 16, 20);
    g.window = 1;
    g.spread = 1;
    g.odd_rows = 1;
    run_filter(g, rate);

    // START alone starts the frame, so the first beat needs no tuser
    g = geometry(KERNEL_MEDIAN, 5, 24, 9);
    g.window = 1;
    g.strip_tiles = 8'b1011_0101;
    g.result_tiles = 8'b1011_0101;
    frame_user = 0;
    run_filter(g, rate);
    frame_user = 1;
    input_gap_percent = 0;
  endtask

  // ==========================================================================
  // Run: power workload
  // ==========================================================================

  task automatic test_workload();
    geometry_t g;
    real rate;
    g = geometry(KERNEL_WORKLOAD, 8, 64, 30);
    g.bits = 16;
    run_filter(g, rate);
    $display("FIGURE workload_px_per_cycle %0.2f", rate);
    check_rate(rate, expected_rate(g.strips, g.width, 0));
  endtask

  // ==========================================================================
  // Runs: pair graphs
  // ==========================================================================

  localparam int PAIR_CANNY  = 0;
  localparam int PAIR_HARRIS = 1;

  // Expected results of strip s, with the four results of each row of the
  // last strip that lie beyond the frame left unchecked (-1)
  function automatic void expect_pair(plane_t result, int width, int out_rows);
    int result_width;
    result_width = 4 * width - 4;
    expect_clear(4, width, 8);
    for (int s = 0; s < 4; s++)
      for (int row = 0; row < out_rows; row++)
        for (int col = 0; col < width; col++)
          expected[s].push_back((s * width + col < result_width)
                                ? result[row * result_width + s * width + col] : -1);
  endfunction

  // Setup program, then one frame; rate over the steady rows
  task automatic run_pair(int graph, int width, int rows, output real rate);
    vpa_program setup;
    vpa_program code;
    pair_layout_t layout;
    plane_t result;
    logic [31:0] error_flags;
    geometry_t g;
    int low;
    int high;
    bit ok;

    setup = new();
    code = new();
    ok = 0;
    if (graph == PAIR_CANNY) begin
      layout = canny_layout(width);
      ok = canny_pair_programs(width, rows, setup, code);
      low = $urandom_range(3, 1);
      high = $urandom_range(8, low + 1);
    end else begin
`ifdef VPA_TB_HARRIS
      layout = vpa_tb_harris::harris_layout(width);
      ok = vpa_tb_harris::harris_pair_programs(width, rows, setup, code);
`else
      fail("Harris pair program not built");
      return;
`endif
      low = $urandom_range(4, 1);
      high = $urandom_range(12, low + 1);
    end
    if (!ok)
      fail($sformatf("pair program for W = %0d is not consistent", width));
    $display("pair program W %0d: setup %0d words, frame %0d words", width, setup.words.size(),
             code.words.size());

    g = geometry(KERNEL_GAUSS, 4, width, rows);
    g.strip_tiles = PAIR_TILES_A;
    g.result_tiles = PAIR_TILES_B;
    g.strip_limit = layout.strip_limit;
    g.raw_rows = layout.raw_rows;
    load_program(setup);
    write_geometry(g, 1);
    write_reg(REG_RAW_LAYOUT, {13'h0, 3'(layout.raw_rows), 8'(layout.stride), 8'h0});
    write_reg(REG_THRESH0, low);
    write_reg(REG_THRESH1, high);
    write_reg(REG_ERR, 32'h1F);
    start_program();
    wait_done(200);

    load_program(code);
    random_frame(4 * width + 2, rows);
    if (graph == PAIR_CANNY)
      canny_pair_frame(frame, frame_width, frame_rows, low, high, result);
    else
      harris_pair_frame(frame, frame_width, frame_rows, low, high, result);
    expect_pair(result, width, rows - 6);
    frame_loaded = 1;
    monitor_on = 1;
    start_program();
    stream_busy = 1;
    fork
      send_frame();
    join_none
    wait_results(longint'(8 * (width + 24)) * rows * 4 + 20000);
    wait (stream_busy == 0);
    wait_done(400);
    frame_loaded = 0;
    read_reg(REG_ERR, error_flags);
    if (error_flags !== 32'h0)
      fail($sformatf("ERR 0x%08h after the pair frame", error_flags));
    rate = measured_rate(1, rows - 8, 4 * width - 4);
  endtask

  // Widest strip at full rate, narrowest with random input gaps and result
  // backpressure, then one column past the limit
  task automatic test_pair(int graph, int widest, string figure);
    geometry_t g;
    real rate;
    int width;

    // +width=W runs that strip width alone, without a figure
    width = 0;
    void'($value$plusargs("width=%d", width));
    if (width > 0) begin
      input_gap_percent = 20;
      run_pair(graph, width, 12, rate);
      input_gap_percent = 0;
      $display("%s at W = %0d: %0.3f px/cycle with input gaps", figure, width, rate);
      return;
    end
    run_pair(graph, widest, 12, rate);
    $display("FIGURE %s %0.3f", figure, rate);
    if (graph == PAIR_CANNY)
      check_rate(rate, pair_expected_rate(4, widest, 8));
`ifdef VPA_TB_HARRIS
    else
      check_rate(rate, vpa_tb_harris::harris_expected_rate(widest));
`endif
    input_gap_percent = 40;
    ready_low_percent = 40;
    run_pair(graph, 10, 14, rate);
    input_gap_percent = 0;
    ready_low_percent = 0;
    g = geometry(KERNEL_GAUSS, 4, widest + 1, 12);
    g.strip_tiles = PAIR_TILES_A;
    g.result_tiles = PAIR_TILES_B;
    g.strip_limit = widest + 2;
    expect_geometry_error(g, 1, 4 * (widest + 1) + 2, "pair strip one column over its limit");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // A program that relies on exact register timing, run while tready drops
  // for 60 cycles at a time. No tile then holds 16 results, so no hold may
  // stall the issue.
  bit probing;

  always @(posedge clk) begin
    if (probing && cycle % 150 == 0)
      ready_low_until <= cycle + 60;
  end

  task automatic test_stall_probe();
    vpa_program code;
    code = new();
    probe_program(code);
    load_program(code);
    expect_clear(8, PROBE_PASSES, 16);
    for (int t = 0; t < 8; t++)
      repeat (PROBE_PASSES)
        expected[t].push_back(PROBE_FIRST);
    probing = 1;
    run_pushes(PROBE_PASSES);
    probing = 0;
    wait_cycles(70);
  endtask

  task automatic test_backpressure();
    geometry_t g;
    real rate;

    test_stall_probe();
    input_gap_percent = 25;
    ready_hold_cycles = 1000;
    ready_low_percent = 30;
    g = geometry(KERNEL_GAUSS, 8, 32, 10);
    run_filter(g, rate);
    g = geometry(KERNEL_MEDIAN, 8, 32, 10);
    g.bits = 16;
    run_filter(g, rate);
    ready_hold_cycles = 20;
    g = geometry(KERNEL_SOBEL, 8, 40, 8);
    g.bits = 16;
    run_filter(g, rate);

    // Geometry rewritten after HALT
    ready_hold_cycles = 0;
    ready_low_percent = 0;
    tail_hold = 1;
    tail_threshold = 64;
    g = geometry(KERNEL_SOBEL, 8, 32, 10);
    g.bits = 16;
    fork
      run_filter(g, rate);
      begin
        wait (frame_loaded && results_left() <= tail_threshold);
        wait_done(400);
        write_reg(REG_OUT_WIDTH, 5);
        write_reg(REG_STRIPS, 1);
        write_reg(REG_RESULT_TILES, 8'h01);
        write_reg(REG_RES_FORMAT, 0);
        wait_cycles(20);
        tail_hold = 0;
      end
    join
    input_gap_percent = 0;
  endtask

  // ==========================================================================
  // Run: AXI4-Lite
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    logic [31:0] field;
    logic [31:0] reset_value;
  } register_t;

  function automatic void register_list(output register_t list[$]);
    register_t r;
    list.delete();
    r.reset_value = 0;
    r.address = REG_IRQ_ENABLE;   r.field = 32'h3;    list.push_back(r);
    r.address = REG_START_PC;     r.field = 32'hFF;   list.push_back(r);
    r.address = REG_ROW_WIDTH;    r.field = 32'h1FFF; list.push_back(r);
    r.address = REG_STRIP_WIDTH;  r.field = 32'h3FF;  list.push_back(r);
    r.address = REG_APRON;        r.field = 32'h7;    list.push_back(r);
    r.address = REG_STRIPS;       r.field = 32'hF;    list.push_back(r);
    r.address = REG_STRIP_LIMIT;  r.field = 32'h3FF;  list.push_back(r);
    r.address = REG_RAW_LAYOUT;   r.field = 32'h7FFFF; list.push_back(r);
    r.address = REG_RES_FORMAT;   r.field = 32'h1;    list.push_back(r);
    r.address = REG_ROWS;         r.field = 32'h1FFF; list.push_back(r);
    r.address = REG_OUT_WIDTH;    r.field = 32'h3FF;  list.push_back(r);
    r.address = REG_THRESH0;      r.field = 32'hFFFF_FFFF; list.push_back(r);
    r.address = REG_THRESH1;      r.field = 32'hFFFF_FFFF; list.push_back(r);
    r.reset_value = 32'hFF;
    r.address = REG_STRIP_TILES;  r.field = 32'hFF;   list.push_back(r);
    r.address = REG_RESULT_TILES; r.field = 32'hFF;   list.push_back(r);
  endfunction

  // IRQ_STATUS.DONE may be set again by a program that ends after a reset
  task automatic check_reset_values(bit done_allowed = 0);
    register_t list[$];
    register_list(list);
    foreach (list[i])
      expect_reg(list[i].address, list[i].reset_value);
    expect_reg(REG_CTRL, 0);
    expect_reg(REG_ERR, 0);
    expect_reg(REG_IRQ_STATUS, 0, done_allowed ? 32'h2 : 32'h3);
  endtask

  task automatic test_axil();
    register_t list[$];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [1:0] resp;
    vpa_program code;

    // Reset values and patterns
    check_reset_values();
    register_list(list);
    foreach (list[i]) begin
      pattern = $urandom();
      write_reg(list[i].address, pattern);
      expect_reg(list[i].address, pattern & list[i].field);
      write_reg(list[i].address, ~pattern);
      expect_reg(list[i].address, ~pattern & list[i].field);
    end
    expect_reg(REG_STATUS, 0, 32'hFF03);

    // Unmapped addresses
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      case (k)
        0: address = 12'h018;
        1: address = 12'h054;
        2: address = 12'h100;
        3: address = 12'h3FC;
        4: address = 12'hC00;
        default: address = 12'hFFC;
      endcase
      axil_write(address, 32'h1234_5678, resp);
      if (resp !== RESP_DECERR)
        fail($sformatf("write to unmapped 0x%03h: response %b", address, resp));
      axil_read(address, data, resp);
      if (resp !== RESP_DECERR)
        fail($sformatf("read of unmapped 0x%03h: response %b", address, resp));
    end

    // Partial strobes
    write_reg(REG_START_PC, 32'h5A);
    for (int k = 0; k < 5; k++) begin
      logic [3:0] strobe;
      strobe = (k == 0) ? 4'h0 : (k == 1) ? 4'h1 : (k == 2) ? 4'h7 : (k == 3) ? 4'hE : 4'h8;
      axil_write(REG_START_PC, 32'hA5, resp, strobe);
      if (resp !== RESP_SLVERR)
        fail($sformatf("wstrb %h: response %b", strobe, resp));
      axil_write(REG_UCODE + 12'h10, 32'hDEAD_BEEF, resp, strobe);
      if (resp !== RESP_SLVERR)
        fail($sformatf("UCODE wstrb %h: response %b", strobe, resp));
    end
    expect_reg(REG_START_PC, 32'h5A);

    // Microcode readback
    for (int n = 0; n < 256; n += 17) begin
      write_reg(REG_UCODE + 12'(8 * n), 32'h1000_0000 + n);
      write_reg(REG_UCODE + 12'(8 * n + 4), 32'h2000_0000 + n);
    end
    for (int n = 0; n < 256; n += 17) begin
      expect_reg(REG_UCODE + 12'(8 * n), 32'h1000_0000 + n);
      expect_reg(REG_UCODE + 12'(8 * n + 4), 32'h2000_0000 + n);
    end

    // Held low half
    write_reg(REG_UCODE + 12'h10, 32'hAAAA_0001);
    expect_reg(REG_UCODE + 12'h10, 32'h1000_0000 + 2, 32'h0);
    write_reg(REG_UCODE + 12'h14, 32'hBBBB_0002);
    expect_reg(REG_UCODE + 12'h10, 32'hAAAA_0001);
    expect_reg(REG_UCODE + 12'h14, 32'hBBBB_0002);

    // Write and read together
    @(posedge ctl_clk);
    axil_drive_point();
    s_axil_awaddr = REG_OUT_WIDTH;
    s_axil_wdata = 32'h123;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = REG_OUT_WIDTH;
    s_axil_arvalid = 1'b1;
    begin
      bit write_done;
      bit read_done;
      bit response_done;
      bit address_taken;
      bit data_taken;
      bit read_taken;
      int guard;
      write_done = 0;
      read_done = 0;
      response_done = 0;
      guard = 0;
      while (!(read_done && response_done) && guard < 200) begin
        guard++;
        @(posedge ctl_clk);
        address_taken = (s_axil_awready === 1'b1);
        data_taken = (s_axil_wready === 1'b1);
        read_taken = (s_axil_arready === 1'b1);
        if (s_axil_bvalid === 1'b1) begin
          response_done = 1;
          if (s_axil_bresp !== RESP_OKAY)
            fail("same-cycle write: response not OKAY");
        end
        if (s_axil_rvalid === 1'b1) begin
          read_done = 1;
          if (s_axil_rdata !== 32'h123)
            fail($sformatf("same-cycle read returned 0x%08h, expected the new value 0x123", s_axil_rdata));
        end
        axil_drive_point();
        if (address_taken)
          s_axil_awvalid = 1'b0;
        if (data_taken)
          s_axil_wvalid = 1'b0;
        if (read_taken)
          s_axil_arvalid = 1'b0;
      end
      if (!(read_done && response_done))
        fail("same-cycle write and read did not both complete");
    end

    // DONE interrupt
    code = new();
    idle_program(code, 40);
    load_program(code);
    write_geometry(geometry(KERNEL_GAUSS, 8, 16, 4), 1);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    if (irq !== 1'b0)
      fail("irq high before the program ran");
    start_program();
    wait_done(100);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1);
    @(posedge ctl_clk);
    if (irq !== 1'b1)
      fail("irq low with DONE enabled");
    write_reg(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1);
    @(posedge ctl_clk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS.DONE cleared");

    // Thresholds reach r14 and r15
    code = new();
    threshold_sum_program(code);
    load_program(code);
    write_reg(REG_THRESH0, 32'h0000_1234);
    write_reg(REG_THRESH1, 32'h0000_0101);
    write_reg(REG_RES_FORMAT, 1);
    write_reg(REG_OUT_WIDTH, 1);
    expect_clear(8, 1, 16);
    for (int s = 0; s < 8; s++)
      expected[s].push_back(16'h1335);
    monitor_on = 1;
    start_program();
    wait_results(2000);
    wait_done(100);
    write_reg(REG_IRQ_STATUS, 32'h1);

    // Microcode access while running
    code = new();
    idle_program(code, 3000);
    load_program(code);
    start_program();
    expect_reg(REG_STATUS, 32'h1, 32'h3);
    axil_write(REG_UCODE + 12'h0, 32'hFFFF_FFFF, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("microcode write while running: response %b", resp));
    axil_write(REG_UCODE + 12'h4, 32'hFFFF_FFFF, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("microcode write while running: response %b", resp));
    axil_read(REG_UCODE + 12'h0, data, resp);
    if (resp !== RESP_SLVERR || data !== 0)
      fail($sformatf("microcode read while running: response %b data 0x%08h", resp, data));
    expect_reg(REG_ERR, 32'h1 << ERR_UCODE_BUSY, 32'h1F);
    write_reg(REG_IRQ_ENABLE, 32'h2);
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2);
    @(posedge ctl_clk);
    if (irq !== 1'b1)
      fail("irq low with ERROR enabled");

    // START while running
    start_program();
    wait_done(2000);
    expect_reg(REG_UCODE + 12'h0, code.words[0][31:0]);
    expect_reg(REG_UCODE + 12'h4, code.words[0][63:32]);
    write_reg(REG_ERR, 32'h1 << ERR_UCODE_BUSY);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
    write_reg(REG_IRQ_STATUS, 32'h3);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3);
    @(posedge ctl_clk);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS cleared");

    // Link error and CLRERR
    code = new();
    link_error_program(code);
    load_program(code);
    write_reg(REG_IRQ_ENABLE, 32'h2);
    start_program();
    wait_done(100);
    expect_reg(REG_ERR, 32'h1 << ERR_LINK, 32'h1F);
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2);
    if (irq !== 1'b1)
      fail("irq low after a link error");
    code = new();
    clear_error_program(code);
    load_program(code);
    start_program();
    wait_done(100);
    write_reg(REG_ERR, 32'h1F);
    write_reg(REG_IRQ_STATUS, 32'h3);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3);
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // LINK selected where no unit consumes it is not a read and raises no
    // error. With the multiplier on, the same selects read the empty FIFOs.
    for (int reads = 0; reads < 2; reads++) begin
      code = new();
      link_free_program(code, reads);
      load_program(code);
      start_program();
      wait_done(100);
      expect_reg(REG_ERR, reads << ERR_LINK, 32'h1F);
      code = new();
      clear_error_program(code);
      load_program(code);
      start_program();
      wait_done(100);
      write_reg(REG_ERR, 32'h1F);
      write_reg(REG_IRQ_STATUS, 32'h3);
    end

    // Loop control, every body word pushing its own marker
    begin
      int markers[$];
      code = new();
      loop_program(code, markers);
      load_program(code);
      write_reg(REG_RES_FORMAT, 1);
      write_reg(REG_OUT_WIDTH, markers.size());
      expect_clear(8, markers.size(), 16);
      for (int s = 0; s < 8; s++)
        foreach (markers[i])
          expected[s].push_back(markers[i]);
      monitor_on = 1;
      start_program();
      wait_results(2000);
      wait_done(100);
      write_reg(REG_IRQ_STATUS, 32'h3);
    end

    // Nonzero START_PC
    code = new(200);
    idle_program(code, 5);
    load_program(code);
    write_reg(REG_START_PC, 200);
    start_program();
    wait_done(100);
    write_reg(REG_START_PC, 0);
    write_reg(REG_IRQ_ENABLE, 0);
    write_reg(REG_IRQ_STATUS, 32'h3);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  bit check_core_ready;
  bit check_ctl_ready;
  int core_edges_after;
  int ctl_edges_after;

  // No handshake may complete while the logic behind it is in reset: from
  // the assertion to the second edge after the release
  always @(posedge clk) begin
    if (check_core_ready) begin
      if (rst_n === 1'b0)
        core_edges_after <= 0;
      else
        core_edges_after <= core_edges_after + 1;
      if (rst_n === 1'b0 || core_edges_after < 2) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high while the core is in reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid high while the core is in reset");
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (check_ctl_ready) begin
      if (ctl_rst_n === 1'b0)
        ctl_edges_after <= 0;
      else
        ctl_edges_after <= ctl_edges_after + 1;
      if (ctl_rst_n === 1'b0 || ctl_edges_after < 2) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("AXI4-Lite ready high while the control logic is in reset");
      end
    end
  end

  // Random point within a cycle
  task automatic random_phase();
    @(posedge clk);
    #(period_ns * real'($urandom_range(5, 95)) / 100.0);
  endtask

  task automatic test_resets();
    geometry_t g;
    vpa_program code;
    real rate;
    logic [31:0] data;
    logic [1:0] resp;

    g = geometry(KERNEL_GAUSS, 8, 32, 12);
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows);

    // Core reset alone, mid-frame
    load_program(code);
    write_reg(REG_UCODE + 12'h7F0, 32'h1111_7F0);
    write_reg(REG_UCODE + 12'h7F4, 32'h2222_7F4);
    write_geometry(g, 1);
    random_frame(g.strips * g.width + 2, g.rows);
    expect_filter(g);
    monitor_on = 0;
    start_program();
    stream_busy = 1;
    fork
      send_frame();
    join_none
    wait_cycles($urandom_range(150, 400));
    random_phase();
    check_core_ready = 1;
    rst_n = 1'b0;
    #0.001;
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready not low at the core reset assertion");
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid not low at the core reset assertion");
    disable fork;

    // The first beat of the frame is held valid through the reset; the
    // splitter may take it only after the release and the next START
    stream_busy = 1;
    fork
      send_frame();
    join_none

    // Microcode access during the core reset: either refused until the
    // reset ends or answered with SLVERR and no effect
    fork
      begin
        axil_write(REG_UCODE + 12'h7F4, 32'h0BAD_0BAD, resp);
        if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
          fail($sformatf("microcode write around core reset: response %b", resp));
      end
      begin
        wait_cycles(300);
        random_phase();
        rst_n = 1'b1;
      end
    join
    wait (core_edges_after >= 4);
    check_core_ready = 0;

    // Registers kept, RUN clear
    expect_reg(REG_ROW_WIDTH, g.strips * g.width + 2);
    expect_reg(REG_RAW_LAYOUT, {13'h0, 3'(g.raw_rows), 8'(stride_of(g)), 8'h0});
    expect_reg(REG_STATUS, 0, 32'h1);
    read_reg(REG_UCODE + 12'h7F4, data);
    if (resp === RESP_OKAY && data !== 32'h0BAD_0BAD)
      fail("microcode write answered OKAY around core reset but not performed");
    if (resp === RESP_SLVERR && data !== 32'h2222_7F4)
      fail("microcode write answered SLVERR around core reset but performed");
    if (resp === RESP_SLVERR)
      expect_reg(REG_ERR, 32'h1 << ERR_CORE_RESET, 32'h1 << ERR_CORE_RESET);
    write_reg(REG_ERR, 32'h1F);
    write_reg(REG_IRQ_STATUS, 32'h3);

    // Same frame after the core reset
    load_program(code);
    expect_filter(g);
    monitor_on = 1;
    start_program();
    wait_results(10000);
    wait (stream_busy == 0);
    wait_done(100);

    // Control reset alone, mid-frame
    expect_filter(g);
    start_program();
    fork
      send_frame();
      begin
        wait_cycles($urandom_range(100, 300));
        fork
          begin
            axil_read(REG_ROW_WIDTH, data, resp);
          end
          begin
            wait_cycles(2);
            random_phase();
            check_ctl_ready = 1;
            axil_abort = 1;
            ctl_rst_n = 1'b0;
            #0.001;
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
              fail("AXI4-Lite ready not low at the control reset assertion");
          end
        join
        axil_idle();
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_awaddr = REG_THRESH0;
        s_axil_wdata = 32'h77;
        s_axil_wstrb = 4'hF;
        wait_cycles(40);
        random_phase();
        ctl_rst_n = 1'b1;
        axil_abort = 0;

        // Write held across the release
        begin
          int guard;
          bit address_done;
          bit data_done;
          bit address_taken;
          bit data_taken;
          address_done = 0;
          data_done = 0;
          guard = 0;
          while (!(address_done && data_done) && guard < 20) begin
            guard++;
            @(posedge ctl_clk);
            address_taken = (s_axil_awready === 1'b1);
            data_taken = (s_axil_wready === 1'b1);
            axil_drive_point();
            if (address_taken) begin
              address_done = 1;
              s_axil_awvalid = 1'b0;
            end
            if (data_taken) begin
              data_done = 1;
              s_axil_wvalid = 1'b0;
            end
          end
          if (!(address_done && data_done))
            fail("write held across the control reset release not accepted");
          guard = 0;
          do begin
            @(posedge ctl_clk);
            guard++;
          end while (s_axil_bvalid !== 1'b1 && guard < 20);
          if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== RESP_OKAY)
            fail("write after the control reset release: no OKAY response");
        end
        check_ctl_ready = 0;
      end
    join
    wait_results(10000);

    // Registers at reset values
    expect_reg(REG_THRESH0, 32'h77);
    write_reg(REG_THRESH0, 0);
    check_reset_values(1);
    expect_reg(REG_UCODE + 12'h0, code.words[0][31:0]);
    expect_reg(REG_UCODE + 12'h4, code.words[0][63:32]);

    // New frame after the control reset
    write_geometry(g, 1);
    random_frame(g.strips * g.width + 2, g.rows);
    expect_filter(g);
    start_program();
    send_frame();
    wait_results(10000);
    wait_done(100);
  endtask

  // ==========================================================================
  // Run: clock phases
  // ==========================================================================

  task automatic test_phase();
    vpa_program code;
    logic [31:0] data;

    // DONE on either clk phase
    write_geometry(geometry(KERNEL_GAUSS, 8, 16, 4), 1);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    for (int length = 20; length < 24; length++) begin
      code = new();
      idle_program(code, length);
      load_program(code);
      start_program();
      wait_done(100);
      expect_reg(REG_IRQ_STATUS, 32'h1, 32'h3);
      if (irq !== 1'b1)
        fail($sformatf("idle loop of %0d: irq low after DONE", length));
      write_reg(REG_IRQ_STATUS, 32'h1);
      wait_cycles(8);
      expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3);
      if (irq !== 1'b0)
        fail($sformatf("idle loop of %0d: DONE seen twice", length));
    end

    // START acts once
    code = new();
    single_result_program(code, 16'h5A);
    load_program(code);
    monitor_on = 1;
    for (int delay = 0; delay < 2; delay++) begin
      expect_clear(8, 1, 8);
      for (int s = 0; s < 8; s++)
        expected[s].push_back(8'h5A);
      write_reg(REG_OUT_WIDTH, 1);
      wait_cycles(delay);
      start_program();
      wait_results(2000);
      wait_done(100);
      wait_cycles(100);
      if (beats_seen != 8)
        fail($sformatf("START gave %0d result beats, expected 8", beats_seen));
    end

    // ABORT and restart
    for (int delay = 0; delay < 2; delay++) begin
      code = new();
      idle_program(code, 60000);
      load_program(code);
      write_reg(REG_IRQ_STATUS, 32'h3);
      start_program();
      wait_cycles(20 + delay);
      write_reg(REG_CTRL, 32'h2);
      wait_cycles(8);
      read_reg(REG_STATUS, data);
      if (data[0] !== 1'b0)
        fail("RUN still set after ABORT");
      if (data[1] !== 1'b0)
        fail("DONE set after ABORT");
      code = new();
      idle_program(code, 4);
      load_program(code);
      start_program();
      wait_done(100);
    end

    // W1C clears once
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_STRIP_LIMIT, 8);
    start_program();
    expect_reg(REG_ERR, 32'h1 << ERR_GEOM, 32'h1F);
    write_reg(REG_ERR, 32'h0);
    expect_reg(REG_ERR, 32'h1 << ERR_GEOM, 32'h1F);
    write_reg(REG_ERR, 32'h1 << ERR_GEOM);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
    write_reg(REG_IRQ_STATUS, 32'h3);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3);
  endtask

  // ==========================================================================
  // Run: geometry limits
  // ==========================================================================

  task automatic expect_geometry_error(geometry_t g, int apron, int row_width, string what);
    logic [31:0] data;
    write_geometry(g, apron);
    write_reg(REG_ROW_WIDTH, row_width);
    write_reg(REG_ERR, 32'h1F);
    write_reg(REG_IRQ_STATUS, 32'h3);
    start_program();
    wait_cycles(20);
    read_reg(REG_ERR, data);
    if (data[ERR_GEOM] !== 1'b1)
      fail($sformatf("%s: ERR.GEOM not set", what));
    read_reg(REG_STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: program running (STATUS 0x%08h)", what, data));
    read_reg(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: program ran (IRQ_STATUS 0x%08h)", what, data));
    write_reg(REG_ERR, 32'h1F);
  endtask

  task automatic test_geometry();
    geometry_t g;
    vpa_program code;
    real rate;

    code = new();
    idle_program(code, 4);
    load_program(code);

    // Illegal geometries
    g = geometry(KERNEL_GAUSS, 1, 100, 4);
    g.strip_limit = 101;
    expect_geometry_error(g, 1, 102, "W + 2A above STRIP_LIMIT");
    g.strip_limit = 102;
    g.width = 100;
    write_geometry(g, 1);
    start_program();
    wait_done(100);
    g = geometry(KERNEL_GAUSS, 1, 511, 4);
    g.strip_limit = 1023;
    expect_geometry_error(g, 1, 513, "W + 2A above 512");
    g = geometry(KERNEL_GAUSS, 8, 64, 4);
    g.strips = 0;
    expect_geometry_error(g, 1, 2, "zero strips");
    g.strips = 9;
    expect_geometry_error(g, 1, 9 * 64 + 2, "nine strips");
    g = geometry(KERNEL_GAUSS, 8, 64, 4);
    expect_geometry_error(g, 1, 8 * 64 + 3, "ROW_WIDTH one above");
    expect_geometry_error(g, 1, 8 * 64 + 1, "ROW_WIDTH one below");
    expect_geometry_error(g, 2, 8 * 64 + 2, "apron not matching ROW_WIDTH");

    // Largest legal strip
    g = geometry(KERNEL_GAUSS, 1, 510, 6);
    run_filter(g, rate);
    g = geometry(KERNEL_MEDIAN, 2, 254, 5);
    run_filter(g, rate);

    // A row closed early by tlast; results are not judged, and the program
    // is stopped with ABORT if it waits for the missing words
    g = geometry(KERNEL_GAUSS, 8, 16, 6);
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows);
    load_program(code);
    write_geometry(g, 1);
    write_reg(REG_ERR, 32'h1F);
    random_frame(g.strips * g.width + 2, g.rows);
    monitor_on = 0;
    start_program();
    send_short_frame(2, 3);
    wait_cycles(200);
    expect_reg(REG_ERR, 32'h1 << ERR_FRAME, 32'h1 << ERR_FRAME);
    write_reg(REG_CTRL, 32'h2);
    wait_cycles(200);
    expect_reg(REG_STATUS, 0, 32'h1);
    write_reg(REG_ERR, 32'h1F);
  endtask

  // ==========================================================================
  // Run: links
  // ==========================================================================

  task automatic run_chain(int source, input int hops[$], input int directions[$],
                           int words, int gap, output real rate, input int delay = 0);
    vpa_program code;
    geometry_t g;
    logic [31:0] status;
    code = new();
    link_chain_program(code, source, hops, directions, words, gap, delay);
    load_program(code);
    g = geometry(KERNEL_GAUSS, 1, 64, 4);
    g.bits = 16;
    g.result_tiles = 1 << hops[hops.size() - 1];
    write_geometry(g, 0);
    expect_clear(1, 64, 16);
    for (int k = 0; k < words; k++)
      expected[0].push_back(link_fold(writeback_value(chain_immediate(k % 8))));
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    do
      read_reg(REG_STATUS, status);
    while (status[0] === 1'b1 && status[15:8] === 8'h00);
    if (status[15:8] === 8'h00)
      fail($sformatf("no loop buffer seen running: STATUS 0x%08h", status));
    wait_results(20 * words + 5000);
    wait_done(200);
    expect_reg(REG_ERR, 32'h0, 32'h1 << ERR_LINK);
    rate = measured_rate(1, words / 64 - 1, 64);
  endtask

  task automatic test_links();
    int hops[$];
    int directions[$];
    real rate;
    int only;
    int gap;

    // Single chain (+chain, +gap)
    only = 0;
    gap = 0;
    void'($value$plusargs("chain=%d", only));
    void'($value$plusargs("gap=%d", gap));
    if (only == 1) begin
      hops = '{6, 1, 0, 4, 5, 2, 7};
      directions = '{DIR_NW, DIR_SW, DIR_W, DIR_N, DIR_E, DIR_SE, DIR_NE};
      run_chain(3, hops, directions, 512, gap, rate);
      return;
    end
    if (only == 2) begin
      hops = '{2, 5, 4, 0, 1, 6, 3};
      directions = '{DIR_SW, DIR_NW, DIR_W, DIR_S, DIR_E, DIR_NE, DIR_SE};
      run_chain(7, hops, directions, 512, gap, rate);
      return;
    end

    // Chain 1, receiver never idle
    hops = '{6, 1, 0, 4, 5, 2, 7};
    directions = '{DIR_NW, DIR_SW, DIR_W, DIR_N, DIR_E, DIR_SE, DIR_NE};
    run_chain(3, hops, directions, 512, 0, rate);
    $display("link chain rate %0.3f words/cycle", rate);
    if (rate < 0.12)
      fail($sformatf("link chain carries %0.3f words a cycle with a consuming receiver", rate));

    // Chain 2 with stalls
    hops = '{2, 5, 4, 0, 1, 6, 3};
    directions = '{DIR_SW, DIR_NW, DIR_W, DIR_S, DIR_E, DIR_NE, DIR_SE};
    run_chain(7, hops, directions, 512, 2, rate);
    ready_low_percent = 50;
    run_chain(7, hops, directions, 512, 0, rate);
    ready_low_until = cycle + 600;
    ready_low_percent = 30;
    hops = '{6, 1, 0, 4, 5, 2, 7};
    directions = '{DIR_NW, DIR_SW, DIR_W, DIR_N, DIR_E, DIR_SE, DIR_NE};
    run_chain(3, hops, directions, 512, 1, rate);
    ready_low_percent = 0;

    // One diagonal hop to a receiver that starts late
    run_chain(7, '{2}, '{DIR_SW}, 128, 0, rate, 48);

    run_mesh('{DIR_N, DIR_NE, DIR_E, DIR_SE}, '{8, 2, 3, 3});
    run_mesh('{DIR_S, DIR_SW, DIR_W, DIR_NW}, '{7, 3, 2, 3});
    run_loop_checks();
  endtask

  // Loop-buffer entries, a broadcast to a waiting loop, and full paths in
  // loop mode
  task automatic run_loop_checks();
    vpa_program code;
    geometry_t g;
    int results[$];
    code = new();
    loop_check_program(code);
    load_program(code);
    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    write_geometry(g, 0);
    write_reg(REG_ROW_WIDTH, 8 * 16);
    write_reg(REG_OUT_WIDTH, LOOP_CHECK_RESULTS);
    expect_clear(8, LOOP_CHECK_RESULTS, 16);
    for (int t = 0; t < 8; t++) begin
      results.delete();
      loop_check_expected(t, results);
      foreach (results[k])
        expected[t].push_back(results[k]);
    end
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    wait_results(20000);
    wait_done(200);
    expect_reg(REG_ERR, 32'h0, 32'h1 << ERR_LINK);
  endtask

  // Every tile bursts towards each direction and pops the opposite FIFO
  task automatic run_mesh(input int directions[$], input int bursts[$]);
    vpa_program code;
    geometry_t g;
    int total;
    int peer;
    code = new();
    mesh_program(code, directions, bursts);
    load_program(code);
    total = 0;
    foreach (bursts[i])
      total += bursts[i] + MESH_ALTERNATE + (i == 0);
    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    write_geometry(g, 0);
    write_reg(REG_ROW_WIDTH, 8 * 16);
    write_reg(REG_OUT_WIDTH, total);
    expect_clear(8, total, 16);
    for (int t = 0; t < 8; t++)
      foreach (directions[i]) begin
        peer = neighbour_tile(t, (directions[i] + 4) % 8);
        for (int k = 0; k < bursts[i] + MESH_ALTERNATE + (i == 0); k++)
          expected[t].push_back((peer < 0) ? 0 : link_fold(mesh_register(peer) + k));
      end
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    wait_results(20000);
    wait_done(200);
    expect_reg(REG_ERR, 32'h0, 32'h1 << ERR_LINK);
  endtask

  // ==========================================================================
  // Run: loop buffers
  // ==========================================================================

  // Lanes 0 to 5 of the window, prev in columns 0 to 7 and cur in 8 to 15
  typedef int window_t[6][16];

  // Window register bits that the model takes into account (the splits)
  int window_bits = 0;

  task automatic test_loopbuf();
    geometry_t g;
    vpa_program code;
    plane_t gauss;
    plane_t median;
    int result_width;
    int tiles;

    g = geometry(KERNEL_GAUSS, 8, 32, 10);
    tiles = 8'h0F;
    code = new();
    loopbuf_program(code, tiles, g.width, g.rows - 2, stride_of(g), g.raw_rows);
    load_program(code);
    write_geometry(g, 1);
    random_frame(g.strips * g.width + 2, g.rows);
    filter_frame(KERNEL_GAUSS, frame, frame_width, frame_rows, gauss);
    filter_frame(KERNEL_MEDIAN, frame, frame_width, frame_rows, median);
    result_width = frame_width - 2;
    expect_clear(g.strips, g.width, 8);
    for (int s = 0; s < g.strips; s++)
      for (int row = 0; row < frame_rows - 2; row++)
        for (int col = 0; col < g.width; col++)
          expected[s].push_back(tiles[s] ? gauss[row * result_width + s * g.width + col]
                                          : median[row * result_width + s * g.width + col]);
    monitor_on = 1;
    start_program();
    send_frame();
    wait_results(60000);
    wait_done(100);

    test_datapath(0);
    test_lanes();
    test_packed();
    test_kernels(0);
    test_kernels(1);
    for (int first = 0; first < 4; first++)
      test_selects(first);
    test_multiplier_selects();
    test_wide_products();
    test_readback();
    test_writeback();
    for (int sweep = 0; sweep < 2; sweep++)
      test_sweep(sweep);
  endtask

  // Window of the sweeps for tile t: words 1 and 2 of the rows, lane 4
  // word 1 and zeros. Bytes past the frame's right edge are zero.
  function automatic void sweep_window_of(int t, int width, output window_t w);
    int row_of_lane[6];
    int x;
    row_of_lane = '{0, 1, 2, 3, 1, 2};
    for (int lane = 0; lane < 6; lane++)
      for (int column = 0; column < 16; column++) begin
        x = t * width + 8 + column;
        w[lane][column] = ((lane == 4 && column >= 8) || x >= frame_width)
                        ? 0 : frame[row_of_lane[lane] * frame_width + x];
      end
  endfunction

  // Every select code in operands A and B of one context
  task automatic test_selects(int first);
    geometry_t g;
    vpa_program code;
    window_t w;
    exec_t e;
    int unsigned registers[16];
    int results;

    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    foreach (registers[r])
      registers[r] = $urandom();
    code = new();
    select_program(code, first, stride_of(g), g.raw_rows, registers);
    load_program(code);
    write_geometry(g, 1);
    results = SELECT_CODES;
    write_reg(REG_OUT_WIDTH, results);
    random_frame(g.strips * g.width + 2, g.rows);
    expect_clear(8, results, 16);
    for (int t = 0; t < 8; t++) begin
      sweep_window_of(t, g.width, w);
      for (int i = 0; i < SELECT_CODES; i++) begin
        e = exec_blank();
        e.win_pos = i % 8;
        e.imm = select_immediate(first, i);
        expected[t].push_back(datapath_value(select_config(first, i), e, registers, w));
      end
    end
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    send_frame();
    wait_results(20000);
    wait_done(100);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
  endtask

  // Window taps as both multiplier operands of every context
  task automatic test_multiplier_selects();
    geometry_t g;
    vpa_program code;
    window_t w;
    exec_t e;
    int unsigned registers[16];
    int results;

    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    foreach (registers[r])
      registers[r] = 0;
    code = new();
    multiplier_select_program(code, stride_of(g), g.raw_rows);
    load_program(code);
    write_geometry(g, 1);
    results = 4 * MULTIPLIER_TAPS;
    write_reg(REG_OUT_WIDTH, results);
    random_frame(g.strips * g.width + 2, g.rows);
    expect_clear(8, results, 16);
    for (int t = 0; t < 8; t++) begin
      sweep_window_of(t, g.width, w);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < MULTIPLIER_TAPS; i++) begin
          e = exec_blank();
          e.win_pos = i % 8;
          expected[t].push_back(datapath_value(multiplier_config(c, i), e, registers, w) & 32'hFFFF);
        end
    end
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    send_frame();
    wait_results(20000);
    wait_done(100);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
  endtask

  // Stripes along the anti-diagonal, four columns bright and four dark, so
  // that the kernels see large Sobel sums of both signs. Bright is 230 to
  // 255 in even strips, where three bright taps pass 512, and 110 to 160
  // in odd strips, where they stay below it. Row 3 repeats row 0, so that
  // window B (rows 3, 1 and 2) sees the stripes too.
  function automatic void edge_frame(int width, int rows, int strip_width);
    int value;
    random_frame(width, rows);
    for (int row = 0; row < rows; row++)
      for (int x = 0; x < width; x++) begin
        value = frame[row * width + x];
        if ((x - row % 3 + 8) % 8 inside {[1:4]})
          frame[row * width + x] = ((x / strip_width) % 2 == 0) ? 230 + value % 26 : 110 + value % 51;
        else
          frame[row * width + x] = value % 21;
      end
  endfunction

  // Every window kernel on both windows, split and whole
  task automatic test_kernels(bit edges);
    geometry_t g;
    vpa_program code;
    window_t w;
    exec_t e;
    int unsigned registers[16];
    int results;

    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    code = new();
    kernel_program(code, stride_of(g), g.raw_rows);
    load_program(code);
    write_geometry(g, 1);
    results = 2 * KERNEL_CONFIGS;
    write_reg(REG_OUT_WIDTH, results);
    if (edges)
      edge_frame(g.strips * g.width + 2, g.rows, g.width);
    else
      random_frame(g.strips * g.width + 2, g.rows);
    expect_clear(8, results, 16);
    foreach (registers[r])
      registers[r] = 0;
    for (int t = 0; t < 8; t++) begin
      sweep_window_of(t, g.width, w);
      for (int i = 0; i < KERNEL_CONFIGS; i++) begin
        window_bits = (i >= KERNEL_SPLIT) ? (WINDOW_A_SPLIT | WINDOW_B_SPLIT) : 0;
        for (int high = 0; high < 2; high++) begin
          e = exec_blank();
          e.win_pos = kernel_offset(i, high);
          expected[t].push_back(datapath_value(kernel_config(i, high), e, registers, w));
        end
      end
    end
    window_bits = 0;
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    send_frame();
    wait_results(20000);
    wait_done(100);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
  endtask

  // Pack words of both destinations written through into every lane
  task automatic test_lanes();
    vpa_program code;
    code = new();
    lane_check_program(code);
    load_program(code);
    expect_clear(8, LANE_CHECK_RESULTS, 16);
    for (int t = 0; t < 8; t++)
      for (int lane = 0; lane < 6; lane++)
        for (int k = 0; k < 8; k++)
          expected[t].push_back((16 * t + 3 + lane_check_immediate(lane, k)) & 8'hFF);
    run_pushes(LANE_CHECK_RESULTS);
  endtask

  // Every tap code in every packed-operand lane, on the stored rows
  task automatic test_packed();
    geometry_t g;
    vpa_program code;
    window_t w;
    exec_t e;
    int results;
    int second_half[8];
    int later[8][$];

    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    code = new();
    packed_program(code, stride_of(g), g.raw_rows, 0, PACKED_CONFIGS / 2);
    load_program(code);
    write_geometry(g, 1);
    results = 3 * (PACKED_CONFIGS / 2 + 1);
    write_reg(REG_OUT_WIDTH, results);
    random_frame(g.strips * g.width + 2, g.rows);
    expect_clear(8, results, 16);
    for (int t = 0; t < 8; t++) begin
      int unsigned registers[16];
      foreach (registers[r])
        registers[r] = 0;
      sweep_window_of(t, g.width, w);
      for (int i = 0; i < PACKED_CONFIGS; i++)
        for (int sample = 0; sample < 3; sample++) begin
          if (i == PACKED_CONFIGS / 2 + 1 && sample == 0)
            second_half[t] = expected[t].size();
          e = exec_blank();
          e.win_pos = packed_offset(i, sample);
          expected[t].push_back(datapath_value(packed_config(i, sample == 2), e, registers, w)
                                & 32'hFFFF);
        end
    end
    for (int t = 0; t < 8; t++)
      while (expected[t].size() > second_half[t])
        later[t].push_front(expected[t].pop_back());
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    send_frame();
    wait_results(20000);
    wait_done(100);

    // The remaining settings in a second program on the same window
    code = new();
    packed_program(code, stride_of(g), g.raw_rows, PACKED_CONFIGS / 2 + 1, PACKED_CONFIGS - 1);
    load_program(code);
    expect_clear(8, later[0].size(), 16);
    for (int t = 0; t < 8; t++)
      expected[t] = later[t];
    write_reg(REG_OUT_WIDTH, later[0].size());
    start_program();
    wait_results(20000);
    wait_done(100);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
  endtask

  // ==========================================================================
  // Datapath check
  // ==========================================================================

  function automatic int window_tap(input window_t w, int code, int offset);
    if (code < 9)
      return w[code / 3][offset + code % 3];
    if (code < 18)
      return w[3 + (code - 9) / 3][offset + (code - 9) % 3];
    return 0;
  endfunction

  function automatic void window_taps(input window_t w, int window, int offset, output int taps[9]);
    for (int k = 0; k < 9; k++)
      taps[k] = window_tap(w, 9 * window + k, offset);
  endfunction

  // Empty links read as zero, with LINK_MASK set
  function automatic int unsigned operand_value(exec_t e, int code, int lanes,
                                                input int unsigned registers[16],
                                                input window_t w,
                                                input int unsigned packed_operands[4]);
    if (code < 16)
      return registers[code];
    if (code < 34)
      return window_tap(w, code - 16, e.win_pos % 8);
    if (code == OP_IMM)
      return (lanes == LANES_TWO || lanes == LANES_FOUR) ? (e.imm & 32'hFFFF)
                                                         : 32'(signed'(16'(e.imm)));
    if (code >= OP_PK0 && code <= OP_PK3)
      return packed_operands[code - OP_PK0];
    return 0;
  endfunction

  function automatic int unsigned packed_value(packed_t k, exec_t e, input window_t w);
    int lanes[2];
    int taps[9];
    int result;
    if (k.kernel == KERNEL_PAIR) begin
      for (int lane = 0; lane < 2; lane++) begin
        lanes[lane] = window_tap(w, k.p[lane], e.win_pos % 8);
        if (k.subtract[lane])
          lanes[lane] -= window_tap(w, k.q[lane], e.win_pos % 8);
        else
          lanes[lane] += window_tap(w, k.q[lane], e.win_pos % 8);
      end
      return {16'(lanes[1]), 16'(lanes[0])};
    end
    window_taps(w, k.window, e.win_pos % 8, taps);
    kernel_lanes(k.kernel, taps, (window_bits & (k.window ? WINDOW_B_SPLIT : WINDOW_A_SPLIT)) != 0,
                 0, lanes);
    result = 0;
    for (int lane = 0; lane < 2; lane++)
      result |= int'(lane_shift16(lanes[lane], k.shift, k.right)) << (16 * lane);
    return result;
  endfunction

  // Values of one EXEC at every destination source: post, ALU 1 to 3,
  // product and sorter, then zero
  function automatic void datapath_sources(context_t c, exec_t e, input int unsigned registers[16],
                                           input window_t w, output int unsigned sources[8]);
    int unsigned packed_operands[4];
    int unsigned operands[7];
    int unsigned product;
    int unsigned sorter;
    int unsigned chain[4];
    int unsigned post;
    int unsigned alu3_a;
    int unsigned alu3_b;
    int unsigned factor_a;
    int unsigned factor_b;
    int taps[9];
    int codes[7];
    int lanes[7];

    for (int n = 0; n < 4; n++)
      packed_operands[n] = packed_value(c.pk[n], e, w);
    codes = '{c.a_sel, c.b_sel[0], c.b_sel[1], c.b_sel[2], c.b_sel[3], c.mul_a_sel, c.mul_b_sel};
    lanes = '{c.alu_lanes[0], c.alu_lanes[0], c.alu_lanes[1], c.alu_lanes[2], c.alu_lanes[3],
              LANES_ONE, LANES_ONE};
    foreach (codes[k])
      operands[k] = operand_value(e, codes[k], lanes[k], registers, w, packed_operands);

    chain[0] = alu_result(c.alu_op[0], c.alu_shift[0], c.alu_lanes[0], operands[0], operands[1]);
    chain[1] = alu_result(c.alu_op[1], c.alu_shift[1], c.alu_lanes[1], chain[0], operands[2]);
    chain[2] = alu_result(c.alu_op[2], c.alu_shift[2], c.alu_lanes[2], chain[1], operands[3]);

    // Multiplier and sorter
    factor_a = (c.mul_mode == MUL_WIDE && c.mul_a_alu0) ? chain[0] : operands[5];
    factor_b = (c.mul_mode == MUL_WIDE && c.mul_b_alu0) ? chain[0] : operands[6];
    product = lane_multiplier_result(c.mul_mode, c.mul_signed, factor_a, factor_b, chain[0],
                                     c.byte_a, c.byte_b, c.lane_on, c.lane_negate, c.lane_shift,
                                     c.lane_sat);
    window_taps(w, (c.sorter == SORT_MEDIAN_B) ? 1 : 0, e.win_pos % 8, taps);
    case (c.sorter)
      SORT_MEDIAN_A, SORT_MEDIAN_B: sorter = median_window(taps);
      SORT_SUPPRESS: sorter = suppress_window(taps);
      SORT_CODED: sorter = suppress_coded_window(taps, registers[14] & 255, registers[15] & 255);
      SORT_LOCAL_MAX: sorter = local_max_window(taps, registers[14] & 255, registers[15] & 255);
      default: sorter = 0;
    endcase

    alu3_a = c.alu3_a_product ? product : chain[2];
    alu3_b = c.alu3_b_product ? product : c.alu3_b_sorter ? sorter : operands[4];
    chain[3] = alu_result(c.alu_op[3], c.alu_shift[3], c.alu_lanes[3], alu3_a, alu3_b);
    case (c.post_source)
      POST_ALU1: post = chain[1];
      POST_ALU2: post = chain[2];
      POST_ALU3: post = chain[3];
      POST_PRODUCT: post = product;
      POST_SORTER: post = sorter;
      default: post = 0;
    endcase
    // Element by element: this Verilator drops function results that stand
    // after the first element of an assignment pattern
    sources[0] = post_result(post, c.post_shift, c.post_sat);
    sources[1] = chain[1];
    sources[2] = chain[2];
    sources[3] = chain[3];
    sources[4] = product;
    sources[5] = sorter;
    sources[6] = 0;
    sources[7] = 0;
  endfunction

  // Pushed value (low 16 bits of its source)
  function automatic int unsigned datapath_value(context_t c, exec_t e,
                                                 input int unsigned registers[16],
                                                 input window_t w);
    int unsigned sources[8];
    datapath_sources(c, e, registers, w, sources);
    return sources[c.push_source] & 32'hFFFF;
  endfunction

  function automatic int unsigned datapath_written(context_t c, exec_t e,
                                                   input int unsigned registers[16],
                                                   input window_t w);
    int unsigned sources[8];
    datapath_sources(c, e, registers, w, sources);
    return sources[c.wb_source];
  endfunction

  // Random contexts and micro-ops in every tile, broadcast and from the loop
  // buffers, each result pushed and compared with the model
  task automatic test_datapath(int round);
    geometry_t g;
    vpa_program code;
    vpa_program operations;
    datapath_t d;
    window_t w;
    int unsigned registers[16];
    int row_of_lane[5];
    int pixel;
    int results;

    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    d = random_datapath(round);
    code = new();
    operations = new();
    datapath_program(code, operations, d, stride_of(g), g.raw_rows);
    load_program(code);
    write_geometry(g, 1);
    results = d.ops.size();
    write_reg(REG_OUT_WIDTH, results);
    random_frame(g.strips * g.width + 2, g.rows);

    // Lane 4 had one word when it advanced by two, so its cur is zero
    expect_clear(8, results, 16);
    row_of_lane = '{0, 1, 2, 3, 1};
    for (int t = 0; t < 8; t++) begin
      for (int lane = 0; lane < 6; lane++)
        for (int column = 0; column < 16; column++) begin
          if (lane == 4 && column >= 8)
            pixel = 0;
          else if (lane < 5)
            pixel = frame[row_of_lane[lane] * frame_width + t * g.width + column];
          else
            pixel = d.stored[column / 8][8 * (column % 8) +: 8];
          w[lane][column] = pixel;
        end
      registers = d.registers;
      for (int j = 0; j < results; j++) begin
        expected[t].push_back(datapath_value(d.contexts[d.ops[j].ctx], d.ops[j], registers, w));
        if (d.ops[j].wb_en)
          registers[d.ops[j].wb_reg] = datapath_written(d.contexts[d.ops[j].ctx], d.ops[j],
                                                        registers, w);
      end
    end
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    send_frame();
    wait_done(100);
    load_program(operations);
    start_program();
    wait_results(20000);
    wait_done(100);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
  endtask

  // Start a loaded program without a frame and check the pushes of every tile
  task automatic run_pushes(int count);
    geometry_t g;
    g = geometry(KERNEL_GAUSS, 8, 16, 4);
    g.bits = 16;
    write_geometry(g, 1);
    write_reg(REG_OUT_WIDTH, count);
    monitor_on = 1;
    write_reg(REG_ERR, 32'h1F);
    start_program();
    wait_results(20000);
    wait_done(100);
    expect_reg(REG_ERR, 32'h0, 32'h1F);
  endtask

  // 16x16 products of negative operands, both halves
  task automatic test_wide_products();
    vpa_program code;
    int unsigned registers[16];
    window_t w;
    foreach (registers[r])
      registers[r] = $urandom() | 32'h0000_8001;
    code = new();
    wide_program(code, registers);
    load_program(code);
    expect_clear(8, 2 * WIDE_PRODUCTS, 16);
    foreach (w[lane, column])
      w[lane][column] = 0;
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < WIDE_PRODUCTS; i++)
        for (int ctx = 0; ctx < 2; ctx++)
          expected[t].push_back(datapath_value(wide_config(i, ctx == 0), exec_blank(), registers, w));
    run_pushes(2 * WIDE_PRODUCTS);
  endtask

  task automatic test_readback();
    vpa_program code;
    int unsigned registers[16];
    window_t w;
    exec_t e;
    foreach (registers[r])
      registers[r] = $urandom();
    code = new();
    readback_program(code, registers);
    load_program(code);
    expect_clear(8, 32, 16);
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 16; r++) begin
        expected[t].push_back(registers[r] & 32'hFFFF);
        expected[t].push_back(registers[r] >> 16);
      end
    run_pushes(32);

    code = new();
    compare_program(code, registers);
    load_program(code);
    expect_clear(8, COMPARE_CONFIGS, 16);
    foreach (w[lane, column])
      w[lane][column] = 0;
    e = exec_blank();
    for (int t = 0; t < 8; t++) begin
      int unsigned tile_registers[16];
      tile_registers = registers;
      tile_registers[1] = compare_operand(registers[1], t, 1);
      tile_registers[2] = compare_operand(registers[1], t, 2);
      for (int i = 0; i < COMPARE_CONFIGS; i++)
        expected[t].push_back(datapath_value(compare_config(i), e, tile_registers, w));
    end
    run_pushes(COMPARE_CONFIGS);
  endtask

  task automatic test_writeback();
    vpa_program code;
    int immediates[16];
    int unsigned value;
    foreach (immediates[r])
      immediates[r] = $urandom_range(16'hFFFF);
    code = new();
    writeback_program(code, immediates);
    load_program(code);
    expect_clear(8, 32, 16);
    for (int t = 0; t < 8; t++)
      for (int r = 0; r < 16; r++) begin
        value = writeback_value(immediates[r]);
        expected[t].push_back(value & 32'hFFFF);
        expected[t].push_back(value >> 16);
      end
    run_pushes(32);
  endtask

  task automatic test_sweep(int sweep);
    vpa_program code;
    int unsigned registers[16];
    int unsigned tile_registers[16];
    context_t c;
    exec_t e;
    window_t w;
    int half;
    foreach (registers[r])
      registers[r] = $urandom();
    e = exec_blank();
    foreach (w[lane, column])
      w[lane][column] = 0;
    half = SWEEP_CONFIGS / 2;
    for (int part = 0; part < 2; part++) begin
      code = new();
      sweep_program(code, sweep, registers, part * half, part * half + half - 1);
      load_program(code);
      expect_clear(8, 2 * half, 16);
      for (int t = 0; t < 8; t++) begin
        tile_registers = registers;
        tile_registers[1] = sweep_operand(registers[1], t);
        tile_registers[6] = sweep_operand(registers[6], t);
        for (int i = part * half; i < part * half + half; i++)
          for (int shifted = 0; shifted < 2; shifted++) begin
            c = sweep_config(sweep_base(shifted), sweep, i);
            expected[t].push_back(datapath_value(c, e, tile_registers, w));
          end
      end
      run_pushes(2 * half);
    end
  endtask

  // ==========================================================================
  // Window queues and held contexts
  // ==========================================================================

  localparam int QUEUE_BASE     = 240;
  localparam int QUEUE_RESULTS  = 2 + 2 * 24;
  localparam int QUEUE_FACTOR   = 32'h0907_0604;
  localparam int QUEUE_LANES[2] = '{0, 3};

  function automatic int queue_immediate(int word, int k);
    return (37 * (8 * word + k) + 11) & 8'hFF;
  endfunction

  function automatic int unsigned queue_operand(int t);
    return 32'h0302_0105 + t;
  endfunction

  // Four-lane products with crossed byte selects, all taken from word 3
  function automatic context_t queue_multiply_context();
    context_t c;
    c = context_blank();
    c.mul_a_sel = OP_R0 + 2;
    c.mul_b_sel = OP_R0 + 3;
    c.mul_mode = MUL_FOUR;
    for (int lane = 0; lane < 4; lane++)
      set_mul_lane(c, lane, BYTE_OPERAND + lane, BYTE_OPERAND + 3 - lane, 0);
    c.post_source = POST_PRODUCT;
    return c;
  endfunction

  // Context 1 multiplies before and after a SETR of r14. Then lanes 0 and 3
  // each take three reads on consecutive cycles and a write-through that
  // lands with the third read, with two words queued and no advance. Both
  // late words are lost, so the lane shows the first two words and then
  // zeros.
  function automatic void queue_program(vpa_program p);
    context_t c;
    exec_t e;
    c = context_blank();
    c.a_sel = OP_R0 + 1;
    c.b_sel[0] = OP_IMM;
    c.alu_op[0] = ALU_ADD;
    p.mask(8'hFF);
    p.context_load(0, c);
    p.context_load(1, queue_multiply_context());
    p.context_load(2, lane_tap_context(0));
    p.set_generator(1, QUEUE_BASE, 8, 1);
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, 16 * t + 3);
      p.setr(2, queue_operand(t));
    end
    p.mask(8'hFF);
    p.setr(3, QUEUE_FACTOR);
    p.set_window(0);
    p.nop(6);

    // Context kept across a register write
    e = exec_blank();
    e.ctx = 1;
    e.cv = 1;
    e.res_push = 1;
    p.exec(e);
    p.setr(14, 0);
    p.nop();
    p.exec(e);

    // Stored words 0 to 2
    for (int word = 0; word < 3; word++) begin
      for (int k = 0; k < 8; k++) begin
        e = exec_blank();
        e.cv = 1;
        e.pack0 = 1;
        e.imm = queue_immediate(word, k);
        p.exec(e);
      end
      p.nop(6);
      e = exec_blank();
      e.ls_op = LS_WRITE0;
      e.ls_lane = LANE_NONE;
      e.ls_ag = 1;
      e.ls_word = word;
      p.exec(e);
    end

    for (int i = 0; i < 2; i++) begin
      if (i > 0)
        p.context_word_load(2, lane_tap_context(QUEUE_LANES[i]), 0);

      // Empty queues
      for (int k = 0; k < 2; k++) begin
        e = exec_blank();
        e.win_adv_a = 2;
        e.win_adv_b = 2;
        p.exec(e);
      end

      // Pack word for the write-through
      for (int k = 0; k < 8; k++) begin
        e = exec_blank();
        e.cv = 1;
        e.pack0 = 1;
        e.imm = queue_immediate(3 + i, k);
        p.exec(e);
      end
      p.nop(6);

      // Three reads, then the write-through
      for (int word = 0; word < 4; word++) begin
        e = exec_blank();
        e.ls_op = (word < 3) ? LS_READ : LS_WRITE0;
        e.ls_lane = QUEUE_LANES[i];
        e.ls_ag = 1;
        e.ls_word = (word < 3) ? word : 4;
        p.exec(e);
      end
      p.nop();

      // Two single advances, then prev after each further advance
      for (int k = 0; k < 2; k++) begin
        e = exec_blank();
        e.win_adv_a = 1;
        e.win_adv_b = 1;
        p.exec(e);
      end
      for (int word = 0; word < 3; word++) begin
        for (int k = 0; k < 8; k++) begin
          e = exec_blank();
          e.ctx = 2;
          e.cv = 1;
          e.res_push = 1;
          e.win_pos = k;
          p.exec(e);
        end
        e = exec_blank();
        e.win_adv_a = 1;
        e.win_adv_b = 1;
        p.exec(e);
      end
    end
    p.nop(8);
    p.halt();
  endfunction

  task automatic test_queues();
    vpa_program code;
    int unsigned registers[16];
    window_t w;
    int product;

    code = new();
    queue_program(code);
    load_program(code);
    foreach (registers[r])
      registers[r] = 0;
    foreach (w[lane, column])
      w[lane][column] = 0;
    expect_clear(8, QUEUE_RESULTS, 16);
    for (int t = 0; t < 8; t++) begin
      registers[2] = queue_operand(t);
      registers[3] = QUEUE_FACTOR;
      product = datapath_value(queue_multiply_context(), exec_blank(), registers, w);
      repeat (2)
        expected[t].push_back(product);
      for (int i = 0; i < 2; i++)
        for (int word = 0; word < 3; word++)
          for (int k = 0; k < 8; k++)
            expected[t].push_back((word < 2) ? (16 * t + 3 + queue_immediate(word, k)) & 8'hFF : 0);
    end
    run_pushes(QUEUE_RESULTS);
  endtask

  // ==========================================================================
  // Run state: host, source, sink and cases
  // ==========================================================================

  string  case_name;
  int     case_faults;
  int     case_run0;
  int     cases_run;
  int     cases_failed;

  function automatic void case_fail(string message);
    errors++;
    case_faults++;
    if (case_faults <= 4)
      $display("BENCH FAIL %s: cycle %0d: %s: %s", test_name, cycle, case_name, message);
  endfunction

  // --------------------------------------------------------------------------
  // Control host
  // --------------------------------------------------------------------------

  // The host samples the slave host_lag before each ctl_clk edge and acts on
  // what it saw at that edge, as a host behind host_lag of wire and logic
  real         host_lag;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  bit          host_answered;
  longint      host_accept_cycle;
  longint      start_cycle;
  int          host_address_seen;
  int          host_data_seen;
  int          host_read_seen;

  // Handshakes as the slave took them
  int          slave_address_taken;
  int          slave_data_taken;
  int          slave_read_taken;

  always @(posedge ctl_clk) begin
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
      slave_address_taken++;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
      slave_data_taken++;
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
      slave_read_taken++;
  end

  task automatic host_align();
    @(posedge ctl_clk);
    #0.1;
  endtask

  task automatic host_step();
    #(2.0 * period_ns - 0.1 - host_lag);
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_rvalid = s_axil_rvalid;
    seen_rresp = s_axil_rresp;
    seen_rdata = s_axil_rdata;
    @(posedge ctl_clk);
    #0.1;
  endtask

  // With aligned set the caller is 100 ps past a ctl_clk edge already
  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [1:0] resp, output logic [31:0] read_data,
                             input bit aligned = 0);
    bit address_done;
    bit data_done;
    int waited;
    string kind;
    kind = write ? "write" : "read";
    host_answered = 0;
    resp = RESP_DECERR;
    read_data = '0;
    if (!aligned)
      host_align();
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end

    // Request
    address_done = 0;
    data_done = !write;
    waited = 0;
    while (!(address_done && data_done)) begin
      host_step();
      if (seen_bvalid === 1'b1 || seen_rvalid === 1'b1)
        case_fail($sformatf("response to 0x%03h before the host saw it accepted", address));
      if (write) begin
        if (!address_done && seen_awready === 1'b1) begin
          address_done = 1;
          s_axil_awvalid = 1'b0;
          host_address_seen++;
        end
        if (!data_done && seen_wready === 1'b1) begin
          data_done = 1;
          s_axil_wvalid = 1'b0;
          host_data_seen++;
        end
      end else if (seen_arready === 1'b1) begin
        address_done = 1;
        s_axil_arvalid = 1'b0;
        host_read_seen++;
      end
      waited++;
      if (waited > 400) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        case_fail($sformatf("access to 0x%03h not accepted in 400 ctl_clk cycles", address));
        return;
      end
    end
    host_accept_cycle = cycle;

    // Response
    waited = 0;
    while (1) begin
      host_step();
      if (write && seen_bvalid === 1'b1) begin
        resp = seen_bresp;
        host_answered = 1;
        break;
      end
      if (!write && seen_rvalid === 1'b1) begin
        resp = seen_rresp;
        read_data = seen_rdata;
        host_answered = 1;
        break;
      end
      waited++;
      if (waited > 200) begin
        case_fail($sformatf("%s of 0x%03h seen accepted at cycle %0d, no response in %0d cycles",
                            kind, address, host_accept_cycle,
                            cycle - host_accept_cycle));
        return;
      end
    end
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data,
                            input bit aligned = 0);
    logic [1:0] resp;
    logic [31:0] unused;
    host_access(1, address, data, resp, unused, aligned);
    if (host_answered && resp !== RESP_OKAY)
      case_fail($sformatf("write of 0x%08h to 0x%03h: response %b", data, address, resp));
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    host_access(0, address, 0, resp, data);
    if (host_answered && resp !== RESP_OKAY)
      case_fail($sformatf("read of 0x%03h: response %b", address, resp));
  endtask

  task automatic host_start();
    host_write(REG_CTRL, 32'h1);
    start_cycle = host_accept_cycle;
  endtask

  task automatic host_clear_errors();
    host_write(REG_ERR, 32'h1F);
    host_write(REG_IRQ_STATUS, 32'h3);
  endtask

  // Returns 100 ps past the ctl_clk edge from which a request is accepted
  // at cycle target or just after
  task automatic host_wait_cycle(longint target);
    do
      host_align();
    while (cycle + 2 < target);
  endtask

  task automatic host_wait_done(int polls);
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      host_read(REG_STATUS, status);
      count++;
    end while (!(status[0] === 1'b0 && status[1] === 1'b1) && count < polls);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      case_fail($sformatf("program did not finish: STATUS 0x%08h", status));
  endtask

  task automatic host_expect_errors(logic [4:0] flags_due, string when);
    logic [31:0] flags;
    host_read(REG_ERR, flags);
    if (flags[4:0] !== flags_due)
      case_fail($sformatf("ERR 0x%02h %s, expected 0x%02h", flags[4:0], when, flags_due));
  endtask

  // --------------------------------------------------------------------------
  // Pixel source
  // --------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           user;
  } pixel_beat_t;

  pixel_beat_t source_beats[$];
  int          source_first;
  int          source_count;
  bit          source_busy;
  bit          source_stop;
  int          source_sent;

  function automatic void make_image(output plane_t image, input int width, input int rows);
    image = new[width * rows];
    foreach (image[i])
      image[i] = $urandom_range(255);
  endfunction

  function automatic logic [127:0] frame_beat(const ref plane_t image, input int width,
                                              input int row, input int beat);
    logic [127:0] data;
    data = '0;
    for (int lane = 0; lane < 16; lane++)
      if (16 * beat + lane < width)
        data[8 * lane +: 8] = 8'(image[row * width + 16 * beat + lane]);
    return data;
  endfunction

  // Beats first to first + count - 1 of the frame's beat sequence, tuser on
  // beat 0 if user is set
  function automatic void add_beats(ref pixel_beat_t beats[$], const ref plane_t image,
                                    input int width, input int first, input int count,
                                    input bit user);
    pixel_beat_t b;
    int row_beats;
    row_beats = (width + 15) / 16;
    for (int k = first; k < first + count; k++) begin
      b.data = frame_beat(image, width, k / row_beats, k % row_beats);
      b.last = (k % row_beats == row_beats - 1);
      b.user = user && k == 0;
      beats.push_back(b);
    end
  endfunction

  // Each beat is offered at a falling edge and held until the array takes it
  task automatic source_run();
    @(negedge clk);
    while (source_beats.size() > 0 && !source_stop) begin
      s_axis_tdata = source_beats[0].data;
      s_axis_tlast = source_beats[0].last;
      s_axis_tuser = source_beats[0].user;
      s_axis_tvalid = 1'b1;
      while (s_axis_tready !== 1'b1 && !source_stop)
        @(negedge clk);
      if (source_stop)
        break;
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      void'(source_beats.pop_front());
      source_sent++;
    end
    source_beats.delete();
    s_axis_tvalid = 1'b0;
    source_busy = 0;
  endtask

  task automatic source_wait(longint limit);
    longint start;
    start = cycle;
    while (source_busy && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic source_abandon();
    if (source_busy) begin
      source_stop = 1;
      wait (source_busy == 0);
      source_stop = 0;
    end
  endtask

  // Beats numbered from first in the messages
  task automatic source_start_beats(input pixel_beat_t beats[$], input int first = 0);
    source_wait(2000);
    if (source_busy) begin
      case_fail($sformatf("s_axis: %0d earlier beats still not taken", source_first + source_count
                          - source_sent));
      source_abandon();
    end
    source_beats = beats;
    source_first = first;
    source_count = beats.size();
    source_sent = source_first;
    source_busy = 1;
    fork
      source_run();
    join_none
  endtask

  task automatic source_start(const ref plane_t image, input int width, input int first,
                              input int count, input bit user);
    pixel_beat_t beats[$];
    add_beats(beats, image, width, first, count, user);
    source_start_beats(beats, first);
  endtask

  // --------------------------------------------------------------------------
  // Result sink
  // --------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic [127:0] care;
    bit           last;
    bit           user;
    int           bits;
    int           count;
    int           run;
    int           row;
    int           beat;
  } beat_t;

  // Cycles after the ABORT response in which beats of the aborted run may
  // still leave. Later only the beat offered at that point may leave.
  localparam int ABORT_SETTLE = 16;

  bit           sink_check;
  bit           sink_ready;
  int           sink_every;
  int           sink_percent;
  int           sink_switch_at;
  bit           sink_switch_ready;
  int           sink_switch_every;
  beat_t        beats_due[8][$];
  int           due_results[8][$];
  int           beats_taken;
  int           run_index;
  int           run_results[1024];
  int           run_wrong[1024];
  int           run_misframed[1024];
  longint       last_offer_cycle;
  int           aborted_run;
  longint       abort_cycle;
  bit           settle_marked;
  bit           held_allowed;
  bit           offer_waiting;
  logic [132:0] offer_payload;

  // tready high one cycle in sink_every, or always with sink_every 0, and
  // then in sink_percent of the cycles at random
  always @(negedge clk) begin
    if (sink_manual)
      m_axis_tready <= sink_ready && (sink_every == 0 || cycle % sink_every == 0)
                       && (sink_percent >= 100 || $urandom_range(99) < sink_percent);
  end

  function automatic int beats_left();
    int left;
    left = 0;
    for (int s = 0; s < 8; s++)
      left += beats_due[s].size();
    return left;
  endfunction

  // Beats due for the next run, from due_results by strip. Beats still due
  // from an aborted run are dropped.
  function automatic void queue_run(int strips, int width, int bits);
    beat_t b;
    int lanes;
    int count;
    int value;
    int rows;
    run_index++;
    run_results[run_index] = 0;
    run_wrong[run_index] = 0;
    run_misframed[run_index] = 0;
    for (int s = 0; s < 8; s++)
      while (beats_due[s].size() > 0 && beats_due[s][0].run == aborted_run)
        void'(beats_due[s].pop_front());
    aborted_run = -1;
    lanes = 128 / bits;
    for (int s = 0; s < strips; s++) begin
      rows = due_results[s].size() / width;
      for (int row = 0; row < rows; row++)
        for (int first = 0; first < width; first += lanes) begin
          b.data = '0;
          b.care = '1;
          count = (width - first < lanes) ? width - first : lanes;
          for (int lane = 0; lane < count; lane++) begin
            value = due_results[s][row * width + first + lane];
            if (bits == 8) begin
              b.data[8 * lane +: 8] = 8'(value);
              if (value < 0)
                b.care[8 * lane +: 8] = '0;
            end else begin
              b.data[16 * lane +: 16] = 16'(value);
              if (value < 0)
                b.care[16 * lane +: 16] = '0;
            end
            if (value >= 0)
              run_results[run_index]++;
          end
          b.last = (first + lanes >= width);
          b.user = (row == 0 && first == 0);
          b.bits = bits;
          b.count = count;
          b.run = run_index;
          b.row = row;
          b.beat = first / lanes;
          beats_due[s].push_back(b);
        end
      due_results[s].delete();
    end
  endfunction

  function automatic void take_beat();
    beat_t b;
    int dest;
    int lanes;
    int wrong;
    int filled;
    int value;
    int due;
    bit judged;
    string first_wrong;
    dest = int'(m_axis_tdest);
    beats_taken++;
    if (beats_due[dest].size() == 0) begin
      case_fail($sformatf("strip %0d: beat with no result due (tuser %b, tlast %b)", dest,
                          m_axis_tuser, m_axis_tlast));
      return;
    end
    b = beats_due[dest].pop_front();
    if (settle_marked && b.run == aborted_run) begin
      if (held_allowed)
        held_allowed = 0;
      else
        case_fail($sformatf("strip %0d: beat of the aborted run left %0d cycles after ABORT", dest,
                            cycle - abort_cycle));
    end

    // Results
    lanes = 128 / b.bits;
    wrong = 0;
    filled = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (b.bits == 8) begin
        value = int'(m_axis_tdata[8 * lane +: 8]);
        due = int'(b.data[8 * lane +: 8]);
        judged = b.care[8 * lane];
      end else begin
        value = int'(m_axis_tdata[16 * lane +: 16]);
        due = int'(b.data[16 * lane +: 16]);
        judged = b.care[16 * lane];
      end
      if (lane >= b.count && value != 0) begin
        filled++;
      end else if (judged && value != due) begin
        if (wrong == 0)
          first_wrong = $sformatf("lane %0d: %0d, expected %0d", lane, value, due);
        wrong++;
      end
    end
    if (wrong > 0) begin
      run_wrong[b.run] += wrong;
      case_fail($sformatf("run %0d strip %0d row %0d beat %0d: %0d of %0d results wrong (%s)",
                          b.run - case_run0 + 1, dest, b.row, b.beat, wrong, b.count, first_wrong));
    end

    // Framing
    if (filled > 0 || m_axis_tlast !== b.last || m_axis_tuser !== b.user)
      run_misframed[b.run]++;
    if (filled > 0)
      case_fail($sformatf("run %0d strip %0d row %0d beat %0d: %0d unused lanes not zero",
                          b.run - case_run0 + 1, dest, b.row, b.beat, filled));
    if (m_axis_tlast !== b.last || m_axis_tuser !== b.user) begin
      case_fail($sformatf("run %0d strip %0d row %0d beat %0d: tlast %b tuser %b, expected %b %b",
                          b.run - case_run0 + 1, dest, b.row, b.beat, m_axis_tlast, m_axis_tuser,
                          b.last, b.user));
    end
  endfunction

  always @(posedge clk) begin
    logic [132:0] payload;
    if (sink_check) begin
      // AXI4-Stream: an offered beat stays offered and unchanged until taken
      payload = {m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (offer_waiting && (m_axis_tvalid !== 1'b1 || payload !== offer_payload))
        case_fail("m_axis: an offered beat was withdrawn or changed before it was taken");
      offer_waiting = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
      offer_payload = payload;
      if (m_axis_tvalid === 1'b1)
        last_offer_cycle = cycle;

      if (aborted_run >= 0 && !settle_marked && cycle >= abort_cycle + ABORT_SETTLE) begin
        settle_marked = 1;
        held_allowed = (m_axis_tvalid === 1'b1);
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_beat();
        if (beats_taken == sink_switch_at) begin
          sink_ready = sink_switch_ready;
          sink_every = sink_switch_every;
        end
      end
    end
  end

  task automatic sink_drain(longint limit);
    longint start;
    beat_t b;
    int strip;
    start = cycle;
    while (beats_left() > 0 && cycle - start < limit)
      @(posedge clk);
    if (beats_left() > 0) begin
      strip = 0;
      while (beats_due[strip].size() == 0)
        strip++;
      b = beats_due[strip][0];
      case_fail($sformatf("%0d result beats never left, first run %0d strip %0d row %0d beat %0d",
                          beats_left(), b.run - case_run0 + 1, strip, b.row, b.beat));
      for (int s = 0; s < 8; s++)
        beats_due[s].delete();
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  function automatic void case_begin(string name);
    case_name = name;
    case_faults = 0;
    case_run0 = run_index + 1;
  endfunction

  function automatic void case_end();
    cases_run++;
    if (case_faults > 0) begin
      cases_failed++;
      for (int run = case_run0; run <= run_index; run++)
        if (run_wrong[run] > 0 || run_misframed[run] > 0)
          $display("%s: %s: run %0d: %0d of %0d results wrong, %0d beats misframed", test_name,
                   case_name, run - case_run0 + 1, run_wrong[run], run_results[run],
                   run_misframed[run]);
      $display("%s: %s: FAILED (%0d faults)", test_name, case_name, case_faults);
    end
  endfunction

  function automatic void cases_summary();
    $display("%s: %0d cases, %0d failed", test_name, cases_run, cases_failed);
  endfunction

  // Core reset alone, which keeps registers and microcode
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(posedge ctl_clk);
  endtask

  // Every stream case starts from a core reset, so that a failing case
  // leaves nothing to the next
  task automatic stream_case_begin(string name);
    source_abandon();
    sink_check = 0;
    sink_manual = 1;
    sink_ready = 1;
    sink_every = 0;
    sink_percent = 100;
    sink_switch_at = -1;
    for (int s = 0; s < 8; s++)
      beats_due[s].delete();
    aborted_run = -1;
    settle_marked = 0;
    held_allowed = 0;
    offer_waiting = 0;
    beats_taken = 0;
    host_lag = 0.05;
    core_reset_pulse();
    case_begin(name);
    last_offer_cycle = cycle;
    sink_check = 1;
  endtask

  function automatic void due_filter(geometry_t g, const ref plane_t image);
    plane_t result;
    int width;
    width = g.strips * g.width + 2;
    filter_frame(g.kernel, image, width, g.rows, result);
    for (int s = 0; s < g.strips; s++)
      for (int row = 0; row < g.rows - 2; row++)
        for (int col = 0; col < g.width; col++)
          due_results[s].push_back(result[row * (width - 2) + s * g.width + col]);
    queue_run(g.strips, g.width, g.bits);
  endfunction

  // Columns of the last strip beyond the frame are not judged
  function automatic void due_pair(const ref plane_t image, input int width, input int rows,
                                   input int low, input int high);
    plane_t result;
    int result_width;
    canny_pair_frame(image, 4 * width + 2, rows, low, high, result);
    result_width = 4 * width - 4;
    for (int s = 0; s < 4; s++)
      for (int row = 0; row < rows - 6; row++)
        for (int col = 0; col < width; col++)
          due_results[s].push_back((s * width + col < result_width)
                                   ? result[row * result_width + s * width + col] : -1);
    queue_run(4, width, 8);
  endfunction

  task automatic abort_write(bit aligned);
    host_write(REG_CTRL, 32'h2, aligned);
    abort_cycle = cycle;
    aborted_run = run_index;
    settle_marked = 0;
    $display("%s: %s: ABORT %0d cycles after START, %0d result beats out", test_name, case_name,
             host_accept_cycle - start_cycle, beats_taken);
  endtask

  // The host's wait after ABORT, with every beat of the aborted frame that
  // the source still offers taken by the array meanwhile
  task automatic abort_settle();
    logic [31:0] status;
    int count;
    if (!sink_ready) begin
      wait_cycles(40);
      sink_ready = 1;
    end
    count = 0;
    do begin
      host_read(REG_STATUS, status);
      count++;
    end while (!(status[0] === 1'b0 && status[15:8] === 8'h00) && count < 200);
    if (status[0] !== 1'b0 || status[15:8] !== 8'h00)
      case_fail($sformatf("STATUS 0x%08h after ABORT", status));
    source_wait(300);
    if (source_busy)
      case_fail($sformatf("s_axis: %0d beats of the aborted frame not taken %0d cycles after ABORT",
                          source_first + source_count - source_sent, cycle - abort_cycle));
    while (cycle - last_offer_cycle < 200)
      @(posedge clk);
    host_expect_errors(0, "after ABORT");
    host_clear_errors();
  endtask

  task automatic run_finish(longint limit, logic [4:0] flags_due);
    sink_drain(limit);
    source_wait(limit);
    if (source_busy)
      case_fail($sformatf("s_axis: %0d beats not taken",
                          source_first + source_count - source_sent));
    host_wait_done(400);
    host_expect_errors(flags_due, "after the run");
  endtask

  // ==========================================================================
  // Run: ABORT in the collector and the window lanes
  // ==========================================================================

  // ABORT after_cycles after START, or once after_beats result beats have
  // left. With hold set tready falls after that beat, so that the next one
  // is held on m_axis across ABORT.
  task automatic abort_filter_case(string what, geometry_t g, int after_cycles, int after_beats,
                                   bit hold);
    vpa_program code;
    plane_t image;
    int width;
    int beats;
    longint start;
    string held;
    held = hold ? ", next beat held" : "";
    if (after_beats > 0)
      stream_case_begin($sformatf("%s, ABORT after %0d result beats%s", what, after_beats, held));
    else
      stream_case_begin($sformatf("%s, ABORT %0d cycles after START", what, after_cycles));
    width = g.strips * g.width + 2;
    beats = (width + 15) / 16;
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();

    // Aborted run, its frame queued at START
    make_image(image, width, g.rows);
    due_filter(g, image);
    if (hold) begin
      sink_switch_at = after_beats;
      sink_switch_ready = 0;
      sink_switch_every = 0;
    end
    source_start(image, width, 0, g.rows * beats, 1);
    host_start();
    if (after_beats > 0) begin
      start = cycle;
      while (beats_taken < after_beats && cycle - start < 5000)
        @(posedge clk);
      abort_write(0);
    end else begin
      host_wait_cycle(start_cycle + after_cycles);
      abort_write(1);
    end
    abort_settle();

    // Next run
    make_image(image, width, g.rows);
    due_filter(g, image);
    host_start();
    source_start(image, width, 0, g.rows * beats, 1);
    run_finish(5000, 0);
    case_end();
  endtask

  task automatic test_abort();
    geometry_t g;
    int after[$];

    // Collector: Sobel magnitude, 16-bit, three beats a row
    g = geometry(KERNEL_SOBEL, 1, 24, 8);
    g.bits = 16;
    after = '{1, 3, 5, 7, 8, 13};
    foreach (after[i])
      abort_filter_case("collector", g, 0, after[i], 0);
    abort_filter_case("collector", g, 0, 6, 1);
    abort_filter_case("collector", g, 0, 7, 1);

    // Window lanes: 3x3 Gaussian, three strips of 11
    g = geometry(KERNEL_GAUSS, 3, 11, 5);
    after = '{4, 8, 12, 16, 24, 36, 48, 60};
    foreach (after[i])
      abort_filter_case("window lanes", g, after[i], 0, 0);
    cases_summary();
  endtask

  // ==========================================================================
  // Run: ABORT in the links
  // ==========================================================================

  task automatic pair_setup(vpa_program setup);
    load_program(setup);
    host_clear_errors();
    host_start();
    host_wait_done(400);
  endtask

  // Canny pair: setup, frame with ABORT, then setup and a new frame, as the
  // tiles' contexts and tables are lost with ABORT
  task automatic abort_pair_case(int width, int after_cycles);
    vpa_program setup;
    vpa_program code;
    pair_layout_t layout;
    geometry_t g;
    plane_t image;
    int rows;
    int beats;
    int low;
    int high;
    stream_case_begin($sformatf("links, Canny pair W %0d, ABORT %0d cycles after START", width,
                                after_cycles));
    rows = 9;
    beats = (4 * width + 2 + 15) / 16;
    setup = new();
    code = new();
    layout = canny_layout(width);
    if (!canny_pair_programs(width, rows, setup, code))
      case_fail($sformatf("pair program for W = %0d is not consistent", width));
    low = $urandom_range(3, 1);
    high = $urandom_range(8, low + 1);
    g = geometry(KERNEL_GAUSS, 4, width, rows);
    g.strip_tiles = PAIR_TILES_A;
    g.result_tiles = PAIR_TILES_B;
    g.strip_limit = layout.strip_limit;
    g.raw_rows = layout.raw_rows;
    write_geometry(g, 1);
    write_reg(REG_RAW_LAYOUT, {13'h0, 3'(layout.raw_rows), 8'(layout.stride), 8'h0});
    write_reg(REG_THRESH0, low);
    write_reg(REG_THRESH1, high);

    // Aborted frame
    pair_setup(setup);
    load_program(code);
    make_image(image, 4 * width + 2, rows);
    due_pair(image, width, rows, low, high);
    host_start();
    source_start(image, 4 * width + 2, 0, rows * beats, 1);
    host_wait_cycle(start_cycle + after_cycles);
    abort_write(1);
    abort_settle();

    // Setup again and a new frame
    pair_setup(setup);
    load_program(code);
    make_image(image, 4 * width + 2, rows);
    due_pair(image, width, rows, low, high);
    host_start();
    source_start(image, 4 * width + 2, 0, rows * beats, 1);
    run_finish(longint'(8 * (width + 24)) * rows * 4 + 20000, 0);
    case_end();
  endtask

  task automatic test_abort_links();
    abort_pair_case(10, 60);
    abort_pair_case(10, 100);
    abort_pair_case(23, 80);
    abort_pair_case(39, 60);
    abort_pair_case(39, 100);
    cases_summary();
  endtask

  // ==========================================================================
  // Run: ABORT in the input stage, and tuser within a row
  // ==========================================================================

  localparam int TAIL_STOPS = 0;
  localparam int TAIL_REST  = 1;
  localparam int TAIL_NEXT  = 2;

  // Rows 0 and 1 and part_beats beats of row 2 under a program that never
  // ends a row, with RAW_ROWS 2, so that row 2 waits in the input stage.
  // After ABORT the source stops, sends the rest of the frame, or sends the
  // rest and the next frame before START.
  task automatic abort_input_case(int part_beats, int tail);
    vpa_program code;
    geometry_t g;
    plane_t image;
    int width;
    int beats;
    string how;
    case (tail)
      TAIL_STOPS: how = "source stops";
      TAIL_REST:  how = "source sends the rest of the frame";
      default:    how = "source sends the rest and the next frame before START";
    endcase
    stream_case_begin($sformatf("input stage, %0d beats of row 2 waiting, %s", part_beats, how));
    g = geometry(KERNEL_GAUSS, 1, 40, 8);
    g.raw_rows = 2;
    width = 42;
    beats = 3;
    code = new();
    read_loop_program(code, stride_of(g), g.raw_rows, 60000);
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();

    // Aborted run, which pushes no result
    make_image(image, width, g.rows);
    queue_run(1, g.width, 8);
    host_start();
    source_start(image, width, 0, 2 * beats + part_beats, 1);
    source_wait(400);
    if (source_busy)
      $display("%s: %s: %0d of %0d beats taken before ABORT", test_name, case_name, source_sent,
               2 * beats + part_beats);
    wait_cycles(20);
    abort_write(0);
    if (tail != TAIL_STOPS)
      source_start(image, width, 2 * beats + part_beats, (g.rows - 2) * beats - part_beats, 0);
    abort_settle();

    // Gaussian with RAW_ROWS 7 on a new frame
    g.raw_rows = 7;
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_reg(REG_RAW_LAYOUT, {13'h0, 3'(g.raw_rows), 8'(stride_of(g)), 8'h0});
    make_image(image, width, g.rows);
    due_filter(g, image);
    if (tail == TAIL_NEXT) begin
      source_start(image, width, 0, g.rows * beats, 1);
      wait_cycles(40);
      host_start();
    end else begin
      host_start();
      source_start(image, width, 0, g.rows * beats, 1);
    end
    run_finish(5000, 0);
    case_end();
  endtask

  // cut_beats beats of a frame, then a whole frame whose tuser beat ends the
  // first one in row 0
  task automatic tuser_cut_case(int cut_beats, bit cut_user);
    vpa_program code;
    geometry_t g;
    plane_t cut;
    plane_t image;
    int width;
    stream_case_begin($sformatf("input stage, tuser after %0d beats of row 0, first tuser %0d",
                                cut_beats, cut_user));
    g = geometry(KERNEL_GAUSS, 1, 40, 8);
    width = 42;
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();
    make_image(cut, width, g.rows);
    make_image(image, width, g.rows);
    due_filter(g, image);
    host_start();
    source_start(cut, width, 0, cut_beats, cut_user);
    source_start(image, width, 0, g.rows * 3, 1);
    run_finish(5000, 5'(1 << ERR_FRAME));
    case_end();
  endtask

  task automatic test_abort_input();
    abort_input_case(2, TAIL_STOPS);
    abort_input_case(1, TAIL_STOPS);
    abort_input_case(2, TAIL_REST);
    abort_input_case(1, TAIL_NEXT);
    tuser_cut_case(1, 1);
    tuser_cut_case(2, 1);
    tuser_cut_case(2, 0);
    cases_summary();
  endtask

  // ==========================================================================
  // Run: START with results of the previous run held
  // ==========================================================================

  // Gaussian, two strips of 39: tready high one cycle in 40 from the last
  // output row until DONE, then low; START of the next frame at once and
  // tready back ready_delay cycles later
  task automatic restart_held_case(int ready_delay);
    vpa_program code;
    geometry_t g;
    plane_t image;
    logic [31:0] status;
    stream_case_begin($sformatf("last row held, same program, tready back %0d cycles after START",
                                ready_delay));
    g = geometry(KERNEL_GAUSS, 2, 39, 6);
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();
    make_image(image, 80, g.rows);
    due_filter(g, image);
    sink_switch_at = 2 * 3 * 3;
    sink_switch_ready = 1;
    sink_switch_every = 40;
    host_start();
    source_start(image, 80, 0, g.rows * 5, 1);
    host_wait_done(2000);
    sink_ready = 0;
    sink_every = 0;
    $display("%s: %s: %0d result beats of the first frame out at DONE", test_name, case_name,
             beats_taken);

    make_image(image, 80, g.rows);
    due_filter(g, image);
    host_start();
    host_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      case_fail($sformatf("STATUS 0x%08h after START with results held", status));
    source_start(image, 80, 0, g.rows * 5, 1);
    while (cycle < start_cycle + ready_delay)
      @(posedge clk);
    sink_ready = 1;
    run_finish(5000, 0);
    case_end();
  endtask

  // Sobel magnitude, 16-bit, one strip of 16, none of it out at HALT; then
  // the Gaussian on eight strips of 35, loaded and started at once
  task automatic restart_format_case(int ready_delay);
    vpa_program code;
    geometry_t g;
    plane_t image;
    stream_case_begin($sformatf("%s, tready back %0d cycles after START",
                                "whole frame held, new program and geometry", ready_delay));
    g = geometry(KERNEL_SOBEL, 1, 16, 6);
    g.bits = 16;
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();
    sink_ready = 0;
    make_image(image, 18, g.rows);
    due_filter(g, image);
    host_start();
    source_start(image, 18, 0, g.rows * 2, 1);
    host_wait_done(2000);
    $display("%s: %s: %0d result beats of the first frame out at DONE", test_name, case_name,
             beats_taken);

    g = geometry(KERNEL_GAUSS, 8, 35, 6);
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    make_image(image, 282, g.rows);
    due_filter(g, image);
    host_start();
    source_start(image, 282, 0, g.rows * 18, 1);
    while (cycle < start_cycle + ready_delay)
      @(posedge clk);
    sink_ready = 1;
    run_finish(5000, 0);
    case_end();
  endtask

  task automatic test_restart();
    int delays[$];
    delays = '{20, 80, 150, 220};
    foreach (delays[i])
      restart_held_case(delays[i]);
    delays = '{20, 120, 220};
    foreach (delays[i])
      restart_format_case(delays[i]);
    cases_summary();
  endtask

  // ==========================================================================
  // Run: microcode access cut by the core reset
  // ==========================================================================

  localparam int CUT_WORD = 37;

  localparam int CUT_HIGH_WRITE = 0;
  localparam int CUT_LOW_WRITE  = 1;
  localparam int CUT_LOW_READ   = 2;
  localparam int CUT_HIGH_READ  = 3;

  // Word CUT_WORD holds 0x1111111122222222. rst_n alone falls
  // cycles_after clk cycles and phase ns after the access's accepting edge.
  task automatic ucode_cut_case(int kind, int cycles_after, real phase, int low_cycles);
    logic [11:0] low_address;
    logic [11:0] high_address;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] flags;
    logic [31:0] data_due;
    logic [63:0] word_due;
    string what;
    string answer;
    low_address = REG_UCODE + 12'(8 * CUT_WORD);
    high_address = low_address + 12'h4;
    case (kind)
      CUT_HIGH_WRITE: what = "high-half write";
      CUT_LOW_WRITE:  what = "low-half write";
      CUT_LOW_READ:   what = "low-half read";
      default:        what = "high-half read";
    endcase
    case_begin($sformatf("%s, rst_n falls %0d cycles %0.2f ns after the accepting edge, low %0d",
                         what, cycles_after, phase, low_cycles));
    host_lag = 0.05;
    host_write(low_address, 32'h2222_2222);
    host_write(high_address, 32'h1111_1111);
    host_clear_errors();

    // The slave is idle, so the access is accepted on the first edge
    host_align();
    fork
      case (kind)
        CUT_HIGH_WRITE: host_access(1, high_address, 32'h3333_3333, resp, data, 1);
        CUT_LOW_WRITE:  host_access(1, low_address, 32'h4444_4444, resp, data, 1);
        CUT_LOW_READ:   host_access(0, low_address, 0, resp, data, 1);
        default:        host_access(0, high_address, 0, resp, data, 1);
      endcase
      begin
        #(2.0 * period_ns - 0.1 + real'(cycles_after) * period_ns + phase);
        rst_n = 1'b0;
        #(real'(low_cycles) * period_ns);
        rst_n = 1'b1;
      end
    join
    repeat (8)
      @(posedge ctl_clk);

    if (!host_answered)
      answer = "no response";
    else if (resp === RESP_OKAY)
      answer = "OKAY";
    else if (resp === RESP_SLVERR)
      answer = "SLVERR";
    else
      answer = $sformatf("response %b", resp);
    if (!host_answered || (resp !== RESP_OKAY && resp !== RESP_SLVERR))
      case_fail(answer);
    host_read(REG_ERR, flags);
    if (flags[ERR_CORE_RESET] !== (resp === RESP_SLVERR))
      case_fail($sformatf("ERR.CORE_RESET %b after %s", flags[ERR_CORE_RESET], answer));

    // A high-half write after the reset shows the held low half
    if (kind == CUT_LOW_WRITE)
      host_write(high_address, 32'h5555_5555);
    host_read(low_address, low);
    host_read(high_address, high);
    case (kind)
      CUT_HIGH_WRITE: word_due = (resp === RESP_OKAY) ? 64'h3333_3333_2222_2222
                                                      : 64'h1111_1111_2222_2222;
      CUT_LOW_WRITE:  word_due = (resp === RESP_OKAY) ? 64'h5555_5555_4444_4444
                                                      : 64'h5555_5555_2222_2222;
      default:        word_due = 64'h1111_1111_2222_2222;
    endcase
    if ({high, low} !== word_due)
      case_fail($sformatf("word reads 0x%08h_%08h after %s, expected 0x%08h_%08h", high, low,
                          answer, word_due[63:32], word_due[31:0]));
    if (kind == CUT_LOW_READ || kind == CUT_HIGH_READ) begin
      if (resp !== RESP_OKAY)
        data_due = 32'h0;
      else
        data_due = (kind == CUT_LOW_READ) ? 32'h2222_2222 : 32'h1111_1111;
      if (data !== data_due)
        case_fail($sformatf("read returned 0x%08h with %s, expected 0x%08h", data, answer,
                            data_due));
    end
    host_clear_errors();
    case_end();
  endtask

  task automatic test_ucode_reset();
    int index;
    forget_microcode();
    index = 0;
    for (int kind = 0; kind < 4; kind++) begin
      ucode_cut_case(kind, 0, -0.2, 6 + index++ % 6);
      for (int after = 0; after < 5; after++) begin
        ucode_cut_case(kind, after, 0.05, 6 + index++ % 6);
        ucode_cut_case(kind, after, 0.5, 6 + index++ % 6);
      end
    end
    cases_summary();
  endtask

  // ==========================================================================
  // Run: AXI4-Lite host that samples the readies late
  // ==========================================================================

  // rst_n alone falls before_edge ns before the edge at which the idle slave
  // would take the request, while the host samples lag ns before each edge
  task automatic late_host_case(bit write, real lag, real before_edge);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] value;
    int          address_seen;
    int          data_seen;
    int          read_seen;
    int          address_taken;
    int          data_taken;
    int          read_taken;
    string       what;
    what = write ? "write of THRESH0" : "read of STATUS";
    case_begin($sformatf("%s, host samples %0.2f ns and rst_n falls %0.2f ns before the edge",
                         what, lag, before_edge));
    value = $urandom();
    host_lag = lag;
    address_seen = host_address_seen;
    data_seen = host_data_seen;
    read_seen = host_read_seen;
    address_taken = slave_address_taken;
    data_taken = slave_data_taken;
    read_taken = slave_read_taken;
    host_align();
    fork
      host_access(write, write ? REG_THRESH0 : REG_STATUS, value, resp, data, 1);
      begin
        #(2.0 * period_ns - 0.1 - before_edge);
        rst_n = 1'b0;
        #(8.0 * period_ns + 0.37);
        rst_n = 1'b1;
      end
    join

    // No second response
    for (int k = 0; k < 8; k++) begin
      host_step();
      if (seen_bvalid === 1'b1 || seen_rvalid === 1'b1)
        case_fail("response with no request outstanding");
    end
    host_lag = 0.05;

    address_seen = host_address_seen - address_seen;
    data_seen = host_data_seen - data_seen;
    read_seen = host_read_seen - read_seen;
    address_taken = slave_address_taken - address_taken;
    data_taken = slave_data_taken - data_taken;
    read_taken = slave_read_taken - read_taken;
    if (address_seen != address_taken || data_seen != data_taken || read_seen != read_taken)
      case_fail($sformatf("host saw %0d AW, %0d W and %0d AR handshakes, slave took %0d, %0d, %0d",
                          address_seen, data_seen, read_seen, address_taken, data_taken,
                          read_taken));
    if (host_answered && resp !== RESP_OKAY)
      case_fail($sformatf("response %b", resp));
    if (host_answered && write && resp === RESP_OKAY) begin
      host_read(REG_THRESH0, data);
      if (data !== value)
        case_fail($sformatf("THRESH0 reads 0x%08h after an OKAY write of 0x%08h", data, value));
    end
    case_end();
  endtask

  task automatic test_late_host();
    real lags[$];
    real befores[$];
    lags = '{0.2, 0.6, 0.74};
    befores = '{0.1, 0.3, 0.5, 0.7, 1.0, 1.5};
    foreach (lags[i])
      foreach (befores[j]) begin
        late_host_case(0, lags[i], befores[j]);
        late_host_case(1, lags[i], befores[j]);
      end
    cases_summary();
  endtask

  // ==========================================================================
  // Run: results pushed in tiles outside the strips
  // ==========================================================================

  localparam int STALE_FIRST  = 16'h110;
  localparam int STALE_SECOND = 16'h220;

  // One 8-pixel strip a tile, one row, four 16-bit results a strip row, no
  // frame, as every tile pushes its results without reading the line store
  task automatic push_geometry(int strips, int result_tiles);
    geometry_t g;
    g = geometry(KERNEL_GAUSS, strips, 8, 1);
    g.bits = 16;
    g.strip_limit = 8;
    g.result_tiles = result_tiles;
    write_geometry(g, 0);
    write_reg(REG_RAW_LAYOUT, {13'h0, 3'd1, 8'd1, 8'h0});
    write_reg(REG_OUT_WIDTH, 4);
  endtask

  function automatic void due_pushes(int strips, int first);
    for (int s = 0; s < strips; s++)
      for (int k = 0; k < 4; k++)
        due_results[s].push_back(first + k);
    queue_run(strips, 4, 16);
  endfunction

  // Run 1 takes strip 0 from tile 0 and leaves the four results of every
  // other tile, or with overflow_tile set also 36 more in that tile, whose
  // FIFO then loses pushes. Run 2 makes strips of those tiles and must show
  // its own results alone.
  task automatic stale_case(int overflow_tile, int strips, int result_tiles);
    vpa_program code;
    logic [4:0] flags;
    if (overflow_tile >= 0)
      stream_case_begin($sformatf("40 pushes in tile %0d, then %0d strips from tiles 0x%02h",
                                  overflow_tile, strips, result_tiles));
    else
      stream_case_begin($sformatf("4 pushes in tiles 1 to 7, then %0d strips from tiles 0x%02h",
                                  strips, result_tiles));
    flags = (overflow_tile >= 0) ? 5'(1 << ERR_LINK) : 5'h0;

    // Run 1
    code = new();
    push_four_program(code, STALE_FIRST, overflow_tile);
    load_program(code);
    push_geometry(1, 8'hFF);
    host_clear_errors();
    due_pushes(1, STALE_FIRST);
    host_start();
    run_finish(2000, flags);

    // Run 2, which clears the link flags. Until its CLRERR acts, the flag
    // left by run 1 sets ERR.LINK again after the clear before START.
    code = new();
    push_four_program(code, STALE_SECOND, -1, overflow_tile >= 0);
    load_program(code);
    push_geometry(strips, result_tiles);
    host_clear_errors();
    due_pushes(strips, STALE_SECOND);
    host_start();
    run_finish(2000, flags);
    if (overflow_tile >= 0) begin
      host_clear_errors();
      host_expect_errors(0, "after run 2 and a clear");
    end
    wait_cycles(200);
    case_end();
  endtask

  task automatic test_stale_results();
    stale_case(-1, 8, 8'hFF);
    stale_case(7, 8, 8'hFF);
    stale_case(-1, 4, 8'hAA);
    cases_summary();
  endtask

  // ==========================================================================
  // Run: a row cut short by tuser ahead of START
  // ==========================================================================

  // Part of row 0 of one frame, tuser on its first beat and no tlast, then a
  // whole frame, both queued before START. tready is high in 70% of cycles.
  task automatic cut_rows_case(geometry_t g, int cut_beats);
    vpa_program code;
    plane_t cut;
    plane_t image;
    pixel_beat_t beats[$];
    int width;
    int row_beats;
    width = g.strips * g.width + 2;
    row_beats = (width + 15) / 16;
    stream_case_begin($sformatf("Gaussian, %0d strips of %0d, %0d rows, %0d of %0d beats cut",
                                g.strips, g.width, g.rows, cut_beats, row_beats));
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();
    sink_percent = 70;
    make_image(cut, width, 1);
    make_image(image, width, g.rows);
    due_filter(g, image);
    add_beats(beats, cut, width, 0, cut_beats, 1);
    add_beats(beats, image, width, 0, g.rows * row_beats, 1);
    source_start_beats(beats);
    wait_cycles(40);
    host_start();
    run_finish(10000, 5'(1 << ERR_FRAME));
    case_end();
  endtask

  // Even cases take 7 or 8 strips of 23 or 24 and 8 or 9 rows. There the
  // even write lane needs 16 words a row and finds 12 free slots, so the
  // splitter falls behind the program and a row wait that opens one row
  // early lets the last group read a row not yet written. Odd cases take any
  // geometry of the range.
  task automatic test_cut_rows();
    geometry_t g;
    int row_beats;
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0)
        g = geometry(KERNEL_GAUSS, $urandom_range(8, 7), $urandom_range(24, 23),
                     $urandom_range(9, 8));
      else
        g = geometry(KERNEL_GAUSS, $urandom_range(8, 4), $urandom_range(49, 20),
                     $urandom_range(9, 6));
      row_beats = (g.strips * g.width + 2 + 15) / 16;
      cut_rows_case(g, $urandom_range(row_beats - 1, 1));
    end
    cases_summary();
  endtask

  // ==========================================================================
  // Run: two frames queued before START
  // ==========================================================================

  // Both frames are offered back to back before START. Run 1 must take the
  // first frame alone, and the skid buffer may hold two beats of the second
  // across DONE. Run 2 takes the second frame whole.
  task automatic frame_queue_case(geometry_t g);
    vpa_program code;
    plane_t first;
    plane_t second;
    pixel_beat_t beats[$];
    int width;
    int row_beats;
    int early;
    string kind;
    width = g.strips * g.width + 2;
    row_beats = (width + 15) / 16;
    kind = (g.kernel == KERNEL_MEDIAN) ? "median" : "Gaussian";
    stream_case_begin($sformatf("%s, %0d strips of %0d, %0d rows, two frames queued", kind,
                                g.strips, g.width, g.rows));
    code = new();
    filter_program(code, g.kernel, g.width, g.rows - 2, stride_of(g), g.raw_rows,
                   used_tiles(g.strips, g.strip_tiles));
    load_program(code);
    write_geometry(g, 1);
    host_clear_errors();
    make_image(first, width, g.rows);
    make_image(second, width, g.rows);
    add_beats(beats, first, width, 0, g.rows * row_beats, 1);
    add_beats(beats, second, width, 0, g.rows * row_beats, 1);
    source_start_beats(beats);
    wait_cycles(40);

    // Run 1
    due_filter(g, first);
    host_start();
    sink_drain(5000);
    host_wait_done(400);
    host_expect_errors(0, "after run 1");
    early = source_sent - g.rows * row_beats;
    $display("%s: %s: %0d of %0d beats of frame 2 taken before its START", test_name, case_name,
             early, g.rows * row_beats);
    if (early > 2)
      case_fail($sformatf("s_axis: %0d beats of frame 2 taken before its START", early));

    // Run 2
    due_filter(g, second);
    host_start();
    run_finish(5000, 0);
    case_end();
  endtask

  task automatic test_frame_queue();
    geometry_t g;
    frame_queue_case(geometry(KERNEL_GAUSS, 1, 16, 6));
    for (int i = 0; i < 4; i++) begin
      g = geometry($urandom_range(KERNEL_MEDIAN, KERNEL_GAUSS), $urandom_range(8, 1),
                   $urandom_range(39, 10), $urandom_range(10, 5));
      frame_queue_case(g);
    end
    cases_summary();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit    setup_done;
  bit    first_done;
  string then_name;

  initial begin
    int seed;
    setup_done = 0;
    errors = 0;
    test_name = "none";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    then_name = "";
    first_done = 0;
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Idle inputs, resets asserted
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    ready_next = 1'b1;
    ready_low_until = 0;
    ready_low_percent = 0;
    ready_hold_cycles = 0;
    input_gap_percent = 0;
    frame_user = 1;
    probing = 0;
    tail_hold = 0;
    tail_threshold = 0;
    frame_loaded = 0;
    monitor_on = 0;
    axil_abort = 0;
    loading = 0;
    forget_microcode();
    check_core_ready = 0;
    check_ctl_ready = 0;
    sink_manual = 0;
    sink_check = 0;
    sink_percent = 100;
    source_busy = 0;
    source_stop = 0;
    host_lag = 0.05;
    run_index = 0;
    aborted_run = -1;
    cases_run = 0;
    cases_failed = 0;
    core_edges_after = 0;
    ctl_edges_after = 0;
    expect_clear(0, 1, 8);
    axil_idle();
    repeat (8) @(posedge ctl_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(posedge ctl_clk);

    setup_done = 1;
  end

  // A second test named by +then runs in the same run once the first is done,
  // which keeps the bench within its run count
  task automatic finish_or_continue();
    if (then_name == "") begin
      finish_run();
    end else begin
      wait_cycles(50);
      if (results_left() != 0)
        fail($sformatf("%0d results never arrived", results_left()));
      monitor_on = 0;
      first_done = 1;
    end
  endtask

  task automatic finish_run();
    wait_cycles(50);
    if (results_left() != 0)
      fail($sformatf("%0d results never arrived", results_left()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // One process a run keeps each inlined body small for the compiler
  initial begin
    wait (setup_done);
    if (test_name == "filter") begin
      test_filter();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "narrow") begin
      test_narrow();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "axil") begin
      test_axil();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets") begin
      test_resets();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "phase") begin
      test_phase();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "geometry") begin
      test_geometry();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "links") begin
      test_links();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "loopbuf") begin
      test_loopbuf();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_or_continue();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "canny") begin
      test_pair(PAIR_CANNY, 334, "canny_px_per_cycle");
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "harris") begin
      test_pair(PAIR_HARRIS, 366, "harris_px_per_cycle");
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "abort" || then_name == "abort") begin
      if (then_name == "abort")
        wait (first_done);
      test_abort();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "abort_links" || then_name == "abort_links") begin
      if (then_name == "abort_links")
        wait (first_done);
      test_abort_links();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "abort_input" || then_name == "abort_input") begin
      if (then_name == "abort_input")
        wait (first_done);
      test_abort_input();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "restart" || then_name == "restart") begin
      if (then_name == "restart")
        wait (first_done);
      test_restart();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ucode_reset" || then_name == "ucode_reset") begin
      if (then_name == "ucode_reset")
        wait (first_done);
      test_ucode_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "late_host" || then_name == "late_host") begin
      if (then_name == "late_host")
        wait (first_done);
      test_late_host();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "stale_results" || then_name == "stale_results") begin
      if (then_name == "stale_results")
        wait (first_done);
      test_stale_results();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "cut_rows" || then_name == "cut_rows") begin
      if (then_name == "cut_rows")
        wait (first_done);
      test_cut_rows();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "frame_queue" || then_name == "frame_queue") begin
      if (then_name == "frame_queue")
        wait (first_done);
      test_frame_queue();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    case (test_name)
      "filter", "narrow", "axil", "backpressure", "resets", "phase", "geometry", "links",
      "loopbuf", "workload", "canny", "harris", "abort", "abort_links", "abort_input", "restart",
      "ucode_reset", "late_host", "stale_results", "cut_rows", "frame_queue": ;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    case (then_name)
      "", "abort", "abort_links", "abort_input", "restart", "ucode_reset", "late_host",
      "stale_results", "cut_rows", "frame_queue": ;
      default: begin
        fail($sformatf("unknown test '%s' after the first", then_name));
        finish_run();
      end
    endcase
  end

endmodule
