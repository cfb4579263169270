// ============================================================================
// vpa_array_smoke_tb.sv  Short smoke test of the top level
// ============================================================================

`timescale 1ps/1ps

module vpa_array_smoke_tb;

  // ==========================================================================
  // Frame used by the test
  // ==========================================================================

  parameter int STRIPS            = 8;
  parameter int WIDTH             = 37;
  parameter int APRON             = 2;
  localparam int ROW_WIDTH       = STRIPS * WIDTH + 2 * APRON;
  localparam int ROWS            = 6;
  localparam int BEATS           = (ROW_WIDTH + 15) / 16;
  localparam int WORDS           = (WIDTH + 2 * APRON + 7) / 8;
  localparam int RAW_BASE        = 8'h10;
  localparam int RAW_STRIDE      = 8;
  localparam int RAW_ROWS        = 4;
  localparam int OUT_WIDTH       = 20;
  localparam int PROGRAM_LEN     = 24;
  localparam int SECOND_PC       = 8'h40;
  localparam int SECOND_LEN      = 10;
  localparam int THIRD_PC        = 8'h60;
  localparam int LOOP_PC         = 8'h80;

  localparam logic [31:0] THRESH0  = 32'hCAFE_0001;
  localparam logic [31:0] THRESH1  = 32'hBEEF_0002;

  // ==========================================================================
  // Device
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks, rising edges aligned
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #500 clk = !clk;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    #500;
    forever begin
      ctl_clk = !ctl_clk;
      #1000;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master, driven on falling edges
  // ==========================================================================

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(negedge ctl_clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_done   = 0;
    data_done      = 0;
    while (!(address_done && data_done)) begin
      if (s_axil_awready && s_axil_awvalid) begin
        address_done = 1;
      end
      if (s_axil_wready && s_axil_wvalid) begin
        data_done = 1;
      end
      @(negedge ctl_clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      @(negedge ctl_clk);
    end
    response = s_axil_bresp;
    @(negedge ctl_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    @(negedge ctl_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    while (!s_axil_arready) begin
      @(negedge ctl_clk);
    end
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(negedge ctl_clk);
    end
    data     = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge ctl_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    check(response == 2'b00, $sformatf("write 0x%03x OKAY", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    check((response == 2'b00) && (data == expected),
          $sformatf("%s: read 0x%03x = 0x%08x resp %0d, expected 0x%08x", what, address, data, response, expected));
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  function automatic logic [63:0] op_mask(input logic [7:0] mask);
    op_mask = {4'h9, 52'd0, mask};
  endfunction

  function automatic logic [63:0] op_setr(input logic [3:0] register, input logic [31:0] value);
    op_setr = {4'h3, 8'd0, register, 16'd0, value};
  endfunction

  function automatic logic [63:0] op_loop(input logic [7:0] last, input logic [15:0] count);
    op_loop = {4'h8, 36'd0, last, count};
  endfunction

  function automatic logic [63:0] op_loop_full(input logic [7:0] last, input logic [15:0] count,
                                                input logic [7:0] start, input bit explicit_start,
                                                input bit rearm);
    op_loop_full = {4'h8, 26'd0, rearm, explicit_start, start, last, count};
  endfunction

  function automatic logic [63:0] op_mark(input int mark);
    op_mark = op_setr(4'd1, 32'h5EC0_0000 + 32'(mark));
  endfunction

  logic [63:0] program_word [PROGRAM_LEN];
  logic [63:0] second_word [SECOND_LEN];
  logic [63:0] third_word [3];

  // Every tile pushes its own r0 once per result; the row wait lets the
  // splitter run RAW_ROWS rows ahead of the program
  initial begin
    for (int tile = 0; tile < 8; tile++) begin
      program_word[2*tile]     = op_mask(8'(1 << tile));
      program_word[2*tile + 1] = op_setr(4'd0, 32'h40 + tile);
    end
    program_word[16] = op_mask(8'((1 << STRIPS) - 1));
    program_word[17] = op_setr(4'd1, 32'h1234);
    program_word[18] = {4'hC, 56'd0, 4'd3};
    program_word[19] = op_loop(8'd22, 16'(ROWS));
    program_word[20] = op_loop(8'd21, 16'(OUT_WIDTH));
    program_word[21] = (64'h1 << 60) | (64'h1 << 57) | (64'h1 << 25) | (64'h1 << 16);
    program_word[22] = (64'h1 << 60) | (64'h1 << 26) | (64'h1 << 17) | (64'h1 << 16);
    program_word[23] = {4'hF, 60'd0};
  end

  // The second program runs the push from every tile's loop buffer, one
  // LBRUN per row, and counts rows through WAITLB
  initial begin
    second_word[0] = op_mask(8'((1 << STRIPS) - 1));
    second_word[1] = {4'hA, 60'd0};
    second_word[2] = (64'h1 << 60) | (64'h1 << 57) | (64'h1 << 25) | (64'h1 << 16);
    second_word[3] = {4'hC, 56'd0, 4'd3};
    second_word[4] = op_loop(8'(SECOND_PC + 8), 16'(ROWS));
    second_word[5] = (64'h1 << 60) | (64'h1 << 17) | (64'h1 << 16);
    second_word[6] = {4'h4, 40'd0, 1'b1, 3'd0, 16'(OUT_WIDTH)};
    second_word[7] = {4'hB, 60'd0};
    second_word[8] = {4'h0, 60'd0};
    second_word[9] = {4'hF, 60'd0};
  end

  // The third program waits for rows that never come
  initial begin
    third_word[0] = {4'hC, 56'd0, 4'd5};
    third_word[1] = (64'h1 << 60) | (64'h1 << 17) | (64'h1 << 16);
    third_word[2] = {4'hF, 60'd0};
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  function automatic logic [7:0] pixel(input int row, input int column);
    pixel = 8'(column + 3 * row);
  endfunction

  task automatic send_frame();
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        @(negedge clk);
        for (int lane = 0; lane < 16; lane++) begin
          s_axis_tdata[8*lane +: 8] = pixel(row, 16 * beat + lane);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tlast  = (beat == BEATS - 1);
        s_axis_tuser  = (row == 0) && (beat == 0);
        while (!s_axis_tready) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int          lsw_seen [8];
  int          lsw_errors;
  int          uop_seen;
  logic [63:0] uop_first [2];
  int          beat_seen [8];
  int          beat_errors;
  int          result_lanes;
  int          result_beats;

  initial begin
    uop_seen = 0;
  end

  // Line-store writes: tile t holds strip t, words in row order
  always @(negedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (rst_n && dut.lsw_valid[tile]) begin
        int row;
        int word;
        bit good;
        row  = lsw_seen[tile] / WORDS;
        word = lsw_seen[tile] % WORDS;
        good = (dut.lsw_addr[tile] == 8'(RAW_BASE + (row % RAW_ROWS) * RAW_STRIDE + word))
               && (dut.lsw_last[tile] == (word == WORDS - 1));
        for (int lane = 0; lane < 8; lane++) begin
          int column;
          column = tile * WIDTH + 8 * word + lane;
          if ((column < ROW_WIDTH) && (dut.lsw_data[tile][8*lane +: 8] != pixel(row, column))) begin
            good = 0;
          end
        end
        if (!good) begin
          lsw_errors++;
          if (lsw_errors < 5) begin
            $display("lsw mismatch tile %0d row %0d word %0d: addr 0x%02x last %0d data 0x%016x",
                     tile, row, word, dut.lsw_addr[tile], dut.lsw_last[tile], dut.lsw_data[tile]);
          end
        end
        lsw_seen[tile]++;
      end
    end
  end

  // Loop programs record one entry a cycle from the threshold SETR on,
  // with 0 for a cycle without a micro-op
  bit          stream_armed;
  logic [63:0] stream [$];

  always @(negedge clk) begin
    if (rst_n && stream_armed) begin
      if ((stream.size() != 0) || (dut.uop_valid[0] && (dut.uop_data[0] == {4'h3, 8'd0, 4'hE, 16'd0, THRESH0}))) begin
        stream.push_back(dut.uop_valid[0] ? dut.uop_data[0] : 64'd0);
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && dut.uop_valid[0] && (uop_seen < 2)) begin
      uop_first[uop_seen] = dut.uop_data[0];
      uop_seen++;
    end
  end

  // Result beats: strip s carries 0x40+s in the first OUT_WIDTH lanes
  always @(negedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      int strip;
      int beat;
      int lanes;
      bit good;
      logic [127:0] expected;
      strip    = int'(m_axis_tdest);
      beat     = beat_seen[strip] % result_beats;
      lanes    = (beat == result_beats - 1) ? OUT_WIDTH - result_lanes * beat : result_lanes;
      expected = '0;
      for (int lane = 0; lane < lanes; lane++) begin
        if (result_lanes == 16) begin
          expected[8*lane +: 8] = 8'(8'h40 + strip);
        end else begin
          expected[16*lane +: 16] = 16'(16'h40 + strip);
        end
      end
      good = (m_axis_tdata == expected)
             && (m_axis_tlast == (beat == result_beats - 1))
             && (m_axis_tuser == (beat_seen[strip] == 0));
      if (!good) begin
        beat_errors++;
        if (beat_errors < 5) begin
          $display("beat mismatch strip %0d beat %0d: last %0d user %0d data 0x%032x",
                   strip, beat_seen[strip], m_axis_tlast, m_axis_tuser, m_axis_tdata);
        end
      end
      beat_seen[strip]++;
    end
  end

  // Output backpressure, about one cycle in three
  always @(negedge clk) begin
    m_axis_tready = ($urandom_range(0, 2) != 0);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic [1:0]  response;

  task automatic clear_monitors(input int lanes);
    for (int tile = 0; tile < 8; tile++) begin
      lsw_seen[tile]  = 0;
      beat_seen[tile] = 0;
    end
    lsw_errors   = 0;
    beat_errors  = 0;
    result_lanes = lanes;
    result_beats = (OUT_WIDTH + lanes - 1) / lanes;
  endtask

  task automatic wait_irq();
    int wait_cycles;
    wait_cycles = 0;
    while (!irq && (wait_cycles < 200000)) begin
      @(posedge clk);
      wait_cycles++;
    end
  endtask

  task automatic check_totals(input string what);
    int lsw_total;
    int beat_total;
    lsw_total  = 0;
    beat_total = 0;
    for (int tile = 0; tile < 8; tile++) begin
      lsw_total  += lsw_seen[tile];
      beat_total += beat_seen[tile];
    end
    check(lsw_total == ROWS * STRIPS * WORDS,
          $sformatf("%s: line-store writes %0d, expected %0d", what, lsw_total, ROWS * STRIPS * WORDS));
    check(lsw_errors == 0, $sformatf("%s: line-store write mismatches %0d", what, lsw_errors));
    check(beat_total == ROWS * STRIPS * result_beats,
          $sformatf("%s: result beats %0d, expected %0d", what, beat_total, ROWS * STRIPS * result_beats));
    check(beat_errors == 0, $sformatf("%s: result beat mismatches %0d", what, beat_errors));
  endtask

  // ==========================================================================
  // Loop programs
  // ==========================================================================

  logic [63:0] case_program [$];
  logic [63:0] case_expected [$];

  task automatic expect_marks(input int first, input int last);
    for (int mark = first; mark <= last; mark++) begin
      case_expected.push_back(op_mark(mark));
    end
  endtask

  task automatic expect_idle(input int cycles);
    repeat (cycles) case_expected.push_back(64'd0);
  endtask

  // Runs case_program from LOOP_PC and compares the stream with
  // case_expected, cycle by cycle or, with stalls, in order only
  task automatic run_loop_case(input string what, input bit order_only);
    logic [63:0] seen [$];
    logic [63:0] wanted [$];
    int          errors;
    for (int index = 0; index < case_program.size(); index++) begin
      write_ok(12'h400 + 12'(8 * (LOOP_PC + index)), case_program[index][31:0]);
      write_ok(12'h404 + 12'(8 * (LOOP_PC + index)), case_program[index][63:32]);
    end
    write_ok(12'h00C, 32'h3);
    write_ok(12'h014, LOOP_PC);
    stream.delete();
    stream_armed = 1;
    write_ok(12'h000, 1);
    wait_irq();
    check(irq == 1'b1, $sformatf("%s: irq after HALT", what));
    repeat (20) @(posedge clk);
    stream_armed = 0;
    write_ok(12'h00C, 32'h3);

    wanted.push_back({4'h3, 8'd0, 4'hE, 16'd0, THRESH0});
    wanted.push_back({4'h3, 8'd0, 4'hF, 16'd0, THRESH1});
    foreach (case_expected[index]) begin
      if (!order_only || (case_expected[index] != 64'd0)) begin
        wanted.push_back(case_expected[index]);
      end
    end
    foreach (stream[index]) begin
      if (!order_only || (stream[index] != 64'd0)) begin
        seen.push_back(stream[index]);
      end
    end

    errors = 0;
    for (int index = 0; index < seen.size(); index++) begin
      logic [63:0] expected;
      expected = (index < wanted.size()) ? wanted[index] : 64'd0;
      if (seen[index] != expected) begin
        errors++;
        if (errors < 4) begin
          $display("%s: cycle %0d micro-op 0x%016x, expected 0x%016x", what, index, seen[index], expected);
        end
      end
    end
    check(seen.size() >= wanted.size(),
          $sformatf("%s: %0d stream entries, expected at least %0d", what, seen.size(), wanted.size()));
    check(errors == 0, $sformatf("%s: %0d stream mismatches", what, errors));
    case_program.delete();
    case_expected.delete();
  endtask

  // Row loop: the outer LOOP starts its body at the group body, so the
  // inner LOOP word is read only in the first row
  task automatic row_case(input int rows, input int groups);
    case_program.push_back(op_loop_full(8'(LOOP_PC + 5), 16'(rows), 8'(LOOP_PC + 2), 1, 0));
    case_program.push_back(op_loop_full(8'(LOOP_PC + 3), 16'(groups), 8'd0, 0, 1));
    for (int mark = 1; mark <= 5; mark++) begin
      case_program.push_back(op_mark(mark));
    end
    case_program.push_back({4'hF, 60'd0});
    expect_idle(2);
    repeat (rows) begin
      repeat (groups) expect_marks(1, 2);
      expect_marks(3, 4);
    end
    expect_marks(5, 5);
    run_loop_case($sformatf("re-armed loop, %0d rows of %0d groups", rows, groups), 0);
  endtask

  // Both loops end at the same word
  task automatic shared_end_case(input int rows, input int groups);
    case_program.push_back(op_loop_full(8'(LOOP_PC + 3), 16'(rows), 8'(LOOP_PC + 2), 1, 0));
    case_program.push_back(op_loop_full(8'(LOOP_PC + 3), 16'(groups), 8'd0, 0, 1));
    for (int mark = 1; mark <= 3; mark++) begin
      case_program.push_back(op_mark(mark));
    end
    case_program.push_back({4'hF, 60'd0});
    expect_idle(2);
    repeat (rows * groups) expect_marks(1, 2);
    expect_marks(3, 3);
    run_loop_case($sformatf("re-armed loop with shared end, %0d rows of %0d groups", rows, groups), 0);
  endtask

  // One-word bodies, ending at the word after the inner LOOP
  task automatic short_body_case(input int rows, input int groups, input bit shared_end);
    int last;
    last = shared_end ? LOOP_PC + 2 : LOOP_PC + 3;
    case_program.push_back(op_loop_full(8'(last), 16'(rows), 8'(LOOP_PC + 2), 1, 0));
    case_program.push_back(op_loop_full(8'(LOOP_PC + 2), 16'(groups), 8'd0, 0, 1));
    case_program.push_back(op_mark(1));
    if (!shared_end) begin
      case_program.push_back(op_mark(2));
    end
    case_program.push_back(op_mark(3));
    case_program.push_back({4'hF, 60'd0});
    expect_idle(2);
    repeat (rows) begin
      repeat (groups) expect_marks(1, 1);
      if (!shared_end) begin
        expect_marks(2, 2);
      end
    end
    expect_marks(3, 3);
    run_loop_case($sformatf("re-armed one-word loop, shared end %0d, %0d rows of %0d groups",
                            shared_end, rows, groups), 0);
  endtask

  // Nested form without the new fields: the inner LOOP costs a cycle a row
  task automatic plain_nest_case(input int rows, input int groups, input bit shared_end);
    int last;
    last = shared_end ? LOOP_PC + 3 : LOOP_PC + 4;
    case_program.push_back(op_loop(8'(last), 16'(rows)));
    case_program.push_back(op_loop(8'(LOOP_PC + 3), 16'(groups)));
    for (int mark = 1; mark <= 2; mark++) begin
      case_program.push_back(op_mark(mark));
    end
    if (!shared_end) begin
      case_program.push_back(op_mark(3));
    end
    case_program.push_back(op_mark(4));
    case_program.push_back({4'hF, 60'd0});
    expect_idle(1);
    repeat (rows) begin
      expect_idle(1);
      repeat (groups) expect_marks(1, 2);
      if (!shared_end) begin
        expect_marks(3, 3);
      end
    end
    expect_marks(4, 4);
    run_loop_case($sformatf("plain nested loop, shared end %0d, %0d rows of %0d groups",
                            shared_end, rows, groups), 0);
  endtask

  // Re-armed inner loop whose LOOP word is read again in every row
  task automatic reread_case(input int rows, input int groups);
    case_program.push_back(op_loop(8'(LOOP_PC + 4), 16'(rows)));
    case_program.push_back(op_loop_full(8'(LOOP_PC + 3), 16'(groups), 8'd0, 0, 1));
    for (int mark = 1; mark <= 4; mark++) begin
      case_program.push_back(op_mark(mark));
    end
    case_program.push_back({4'hF, 60'd0});
    expect_idle(1);
    repeat (rows) begin
      expect_idle(1);
      repeat (groups) expect_marks(1, 2);
      expect_marks(3, 3);
    end
    expect_marks(4, 4);
    run_loop_case($sformatf("re-armed loop read every row, %0d rows of %0d groups", rows, groups), 0);
  endtask

  // WAITLB stalls while the address being read is the inner end and,
  // later, the outer end
  task automatic stall_case(input int rows, input int groups);
    logic [63:0] lbrun;
    lbrun = {4'h4, 40'd0, 1'b0, 3'd0, 16'd3};
    case_program.push_back({4'hA, 60'd0});
    case_program.push_back(64'd0);
    case_program.push_back(op_loop_full(8'(LOOP_PC + 12), 16'(rows), 8'(LOOP_PC + 4), 1, 0));
    case_program.push_back(op_loop_full(8'(LOOP_PC + 8), 16'(groups), 8'd0, 0, 1));
    case_program.push_back(op_mark(1));
    case_program.push_back(lbrun);
    case_program.push_back({4'hB, 60'd0});
    case_program.push_back(op_mark(2));
    case_program.push_back(op_mark(3));
    case_program.push_back(lbrun);
    case_program.push_back({4'hB, 60'd0});
    case_program.push_back(op_mark(4));
    case_program.push_back(op_mark(5));
    case_program.push_back(op_mark(6));
    case_program.push_back({4'hF, 60'd0});
    repeat (rows) begin
      repeat (groups) begin
        expect_marks(1, 1);
        case_expected.push_back(lbrun);
        expect_marks(2, 3);
      end
      case_expected.push_back(lbrun);
      expect_marks(4, 5);
    end
    expect_marks(6, 6);
    run_loop_case($sformatf("re-armed loop with WAITLB stalls, %0d rows of %0d groups", rows, groups), 1);
  endtask

  initial begin
    rst_n          = 1'b0;
    ctl_rst_n      = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    clear_monitors(16);
    #20000;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    #10000;

    // Register access
    read_expect(12'h044, 32'h0000_00FF, "STRIP_TILES reset");
    read_expect(12'h050, 32'h0000_00FF, "RESULT_TILES reset");
    write_ok(12'h020, ROW_WIDTH);
    write_ok(12'h024, WIDTH);
    write_ok(12'h028, APRON);
    write_ok(12'h02C, STRIPS);
    write_ok(12'h030, 512);
    write_ok(12'h034, {13'd0, 3'(RAW_ROWS), 8'(RAW_STRIDE), 8'(RAW_BASE)});
    write_ok(12'h038, 0);
    write_ok(12'h03C, ROWS);
    write_ok(12'h040, OUT_WIDTH);
    write_ok(12'h048, THRESH0);
    write_ok(12'h04C, THRESH1);
    write_ok(12'h010, 32'h1);
    read_expect(12'h020, ROW_WIDTH, "ROW_WIDTH");
    read_expect(12'h034, {13'd0, 3'(RAW_ROWS), 8'(RAW_STRIDE), 8'(RAW_BASE)}, "RAW_LAYOUT");
    read_expect(12'h04C, THRESH1, "THRESH1");

    axil_write(12'h020, 32'h1, 4'h3, response);
    check(response == 2'b10, "partial strobe gives SLVERR");
    read_expect(12'h020, ROW_WIDTH, "partial strobe writes nothing");
    axil_read(12'h0F0, data, response);
    check(response == 2'b11, "unmapped read gives DECERR");

    // Microcode load and read-back
    for (int index = 0; index < PROGRAM_LEN; index++) begin
      write_ok(12'h400 + 12'(8 * index), program_word[index][31:0]);
      write_ok(12'h404 + 12'(8 * index), program_word[index][63:32]);
    end
    read_expect(12'h400 + 12'(8 * 21), program_word[21][31:0], "UCODE word 21 low");
    read_expect(12'h404 + 12'(8 * 21), program_word[21][63:32], "UCODE word 21 high");
    read_expect(12'h404 + 12'(8 * 19), program_word[19][63:32], "UCODE word 19 high");
    read_expect(12'h400 + 12'(8 * 19), program_word[19][31:0], "UCODE word 19 low");
    write_ok(12'hBF8, 32'h0123_4567);
    write_ok(12'hBFC, 32'h89AB_CDEF);
    read_expect(12'hBF8, 32'h0123_4567, "UCODE word 255 low");
    read_expect(12'hBFC, 32'h89AB_CDEF, "UCODE word 255 high");
    read_expect(12'h400, program_word[0][31:0], "UCODE word 0 kept");

    // Geometry refused
    write_ok(12'h02C, 9);
    write_ok(12'h000, 1);
    read_expect(12'h008, 32'h1, "ERR.GEOM after bad START");
    read_expect(12'h004, 32'h0, "not running after bad START");
    write_ok(12'h008, 32'h1F);
    write_ok(12'h00C, 32'h3);
    write_ok(12'h02C, STRIPS);
    read_expect(12'h008, 32'h0, "ERR cleared");

    // Run
    write_ok(12'h000, 1);
    axil_read(12'h004, data, response);
    check(data[0] == 1'b1, "STATUS.RUN after START");
    axil_write(12'h400, 32'h0, 4'hF, response);
    check(response == 2'b10, "UCODE write while running gives SLVERR");
    axil_read(12'h404, data, response);
    check((response == 2'b10) && (data == 32'd0), "UCODE read while running gives SLVERR");

    fork
      send_frame();
      wait_irq();
    join

    check(irq == 1'b1, "irq after HALT");
    read_expect(12'h004, 32'h2, "STATUS DONE and not RUN");
    read_expect(12'h00C, 32'h3, "IRQ_STATUS DONE and ERROR");
    read_expect(12'h008, 32'h2, "ERR.UCODE_BUSY only");
    write_ok(12'h008, 32'h1F);
    write_ok(12'h00C, 32'h3);
    repeat (4) @(posedge ctl_clk);
    check(irq == 1'b0, "irq cleared");

    // Let the results drain
    repeat (2000) @(posedge clk);

    check((uop_first[0] == {4'h3, 8'd0, 4'hE, 16'd0, THRESH0})
          && (uop_first[1] == {4'h3, 8'd0, 4'hF, 16'd0, THRESH1}),
          "THRESH0 and THRESH1 issued as SETR r14 and r15");
    check_totals("broadcast program");

    // Loop-buffer program with 16-bit results
    clear_monitors(8);
    for (int index = 0; index < SECOND_LEN; index++) begin
      write_ok(12'h400 + 12'(8 * (SECOND_PC + index)), second_word[index][31:0]);
      write_ok(12'h404 + 12'(8 * (SECOND_PC + index)), second_word[index][63:32]);
    end
    write_ok(12'h038, 1);
    write_ok(12'h014, SECOND_PC);
    write_ok(12'h000, 1);
    fork
      send_frame();
      wait_irq();
    join
    check(irq == 1'b1, "irq after the second HALT");
    write_ok(12'h00C, 32'h3);
    repeat (2000) @(posedge clk);
    check_totals("loop-buffer program");

    // ABORT of a waiting program
    for (int index = 0; index < 3; index++) begin
      write_ok(12'h400 + 12'(8 * (THIRD_PC + index)), third_word[index][31:0]);
      write_ok(12'h404 + 12'(8 * (THIRD_PC + index)), third_word[index][63:32]);
    end
    write_ok(12'h014, THIRD_PC);
    write_ok(12'h000, 1);
    repeat (50) @(posedge clk);
    read_expect(12'h004, 32'h1, "waiting program runs");
    write_ok(12'h000, 2);
    read_expect(12'h004, 32'h0, "ABORT stops the program without DONE");
    read_expect(12'h008, 32'h0, "no error after ABORT");

    // Loop programs
    row_case(3, 4);
    row_case(1, 4);
    row_case(3, 1);
    shared_end_case(3, 2);
    shared_end_case(1, 2);
    short_body_case(3, 3, 0);
    short_body_case(1, 3, 0);
    short_body_case(3, 2, 1);
    plain_nest_case(3, 4, 0);
    plain_nest_case(3, 2, 1);
    reread_case(3, 2);
    stall_case(3, 2);
    read_expect(12'h008, 32'h0, "no error after the loop programs");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
