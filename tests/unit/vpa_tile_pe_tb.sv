// ============================================================================
// vpa_tile_pe_tb.sv  Self-checking unit testbench for vpa_tile_pe
// ============================================================================

`timescale 1ns/1ps

module vpa_tile_pe_tb;

  // ----------------------------------------------------------------------------
  // Micro-op and configuration fields
  // ----------------------------------------------------------------------------

  localparam logic [63:0] UOP_TX_EN    = 64'h1 << 30;
  localparam logic [63:0] UOP_RES_PUSH = 64'h1 << 24;
  localparam logic [63:0] UOP_WB_EN    = 64'h1 << 23;
  localparam logic [63:0] UOP_PACK_EN  = 64'h1 << 18;

  localparam int OP_PASSA   = 0;
  localparam int OP_ADD     = 1;
  localparam int OP_SUB     = 2;
  localparam int OP_RSUB    = 3;
  localparam int OP_MIN     = 7;
  localparam int OP_MAX     = 8;
  localparam int OP_ABSDIFF = 9;
  localparam int OP_SHR     = 10;
  localparam int OP_SHL     = 11;
  localparam int OP_ABS     = 12;
  localparam int OP_GT      = 13;
  localparam int OP_HADD    = 15;

  localparam int SEL_IMM  = 34;
  localparam int SEL_LINK = 35;
  localparam int SEL_PK0  = 36;
  localparam int SEL_ZERO = 40;

  typedef struct {
    bit          valid;
    logic [31:0] value;
    bit          res_push;
    bit          tx_en;
    logic [2:0]  tx_dir;
    bit          pack_en;
    bit          wb_en;
    logic [3:0]  wb_reg;
  } expect_t;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        cfg_write;
  logic [4:0]  cfg_index;
  logic [31:0] cfg_data;
  logic        reg_write;
  logic [3:0]  reg_index;
  logic [31:0] reg_data;
  logic        issue;
  logic [63:0] issue_uop;
  logic [71:0] window_a;
  logic [71:0] window_b;
  logic [31:0] link_head;
  logic        reads_link;
  logic        post_valid;
  logic [31:0] post_value;
  logic        post_res_push;
  logic        post_tx_en;
  logic [2:0]  post_tx_dir;
  logic        post_pack_en;

  vpa_tile_pe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_data      (reg_data),
    .issue         (issue),
    .issue_uop     (issue_uop),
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  logic [31:0] model_cfg [32];
  logic [31:0] model_reg [16];
  expect_t     pipe [2:6];
  int          passed;
  int          failed;
  logic [31:0] last_value;
  int          outputs_seen;
  logic [31:0] observed [$];

  function automatic longint sext(longint value, int width);
    longint masked;
    masked = value & ((longint'(1) << width) - 1);
    if (masked[width-1]) begin
      return masked - (longint'(1) << width);
    end
    return masked;
  endfunction

  function automatic logic [31:0] ref_alu(logic [31:0] a, logic [31:0] b, int op, int shift, int mode);
    int          width;
    longint      mask;
    longint      shifted_b;
    longint      lane_a;
    longint      lane_b;
    longint      unsigned_a;
    longint      unsigned_b;
    longint      x;
    longint      total;
    logic [31:0] result;
    width     = (mode == 1) ? 16 : (mode == 2) ? 8 : 32;
    mask      = (longint'(1) << width) - 1;
    shifted_b = 0;
    for (int i = 0; i < 32 / width; i++) begin
      unsigned_b = (longint'(b) >> (i * width)) & mask;
      shifted_b  = shifted_b | (((unsigned_b << shift) & mask) << (i * width));
    end
    if (op == OP_HADD) begin
      total = 0;
      for (int i = 0; i < 32 / width; i++) begin
        total = total + sext(longint'(a) >> (i * width), width);
      end
      return 32'(total + shifted_b);
    end
    result = '0;
    for (int i = 0; i < 32 / width; i++) begin
      unsigned_a = (longint'(a) >> (i * width)) & mask;
      unsigned_b = (shifted_b >> (i * width)) & mask;
      lane_a     = sext(unsigned_a, width);
      lane_b     = sext(unsigned_b, width);
      case (op)
        0:       x = lane_a;
        1:       x = lane_a + lane_b;
        2:       x = lane_a - lane_b;
        3:       x = lane_b - lane_a;
        4:       x = unsigned_a & unsigned_b;
        5:       x = unsigned_a | unsigned_b;
        6:       x = unsigned_a ^ unsigned_b;
        7:       x = (lane_a < lane_b) ? lane_a : lane_b;
        8:       x = (lane_a > lane_b) ? lane_a : lane_b;
        9:       x = (lane_a > lane_b) ? lane_a - lane_b : lane_b - lane_a;
        10:      x = lane_a >>> shift;
        11:      x = unsigned_a << shift;
        12:      x = (lane_a < 0) ? -lane_a : lane_a;
        13:      x = (lane_a > lane_b) ? 1 : 0;
        default: x = lane_b;
      endcase
      result = result | 32'((x & mask) << (i * width));
    end
    return result;
  endfunction

  function automatic logic [31:0] ref_multiply(logic [31:0] a, logic [31:0] b, logic [31:0] word);
    int          mode;
    bit          lanes_signed;
    int          shift;
    longint      x;
    longint      y;
    longint      p;
    logic [31:0] result;
    mode         = int'(word[13:12]);
    lanes_signed = word[14];
    shift        = int'(word[18:15]);
    if (mode == 1) begin
      return 32'(sext(longint'(a[15:0]), 16) * sext(longint'(b[15:0]), 16));
    end
    if (mode != 2) begin
      return 32'h0;
    end
    result = '0;
    for (int i = 0; i < 4; i++) begin
      x = lanes_signed ? sext(longint'(a[8*i +: 8]), 8) : longint'(a[8*i +: 8]);
      y = lanes_signed ? sext(longint'(b[8*i +: 8]), 8) : longint'(b[8*i +: 8]);
      p = (x * y) >>> shift;
      if (lanes_signed) begin
        p = (p > 127) ? 127 : (p < -128) ? -128 : p;
      end else begin
        p = (p > 255) ? 255 : (p < 0) ? 0 : p;
      end
      result[8*i +: 8] = 8'(p);
    end
    return result;
  endfunction

  function automatic logic [31:0] ref_sorter(logic [71:0] wa, logic [71:0] wb, int mode);
    logic [7:0] taps [9];
    logic [7:0] t;
    int         magnitude;
    int         first;
    int         second;
    for (int k = 0; k < 9; k++) begin
      taps[k] = (mode == 2) ? wb[8*k +: 8] : wa[8*k +: 8];
    end
    if (mode == 1 || mode == 2) begin
      for (int i = 0; i < 9; i++) begin
        for (int j = 0; j < 8 - i; j++) begin
          if (taps[j] > taps[j+1]) begin
            t         = taps[j];
            taps[j]   = taps[j+1];
            taps[j+1] = t;
          end
        end
      end
      return {24'h0, taps[4]};
    end
    if (mode == 3) begin
      magnitude = int'(taps[4][7:2]);
      case (taps[4][1:0])
        2'd0: begin first = int'(taps[3][7:2]); second = int'(taps[5][7:2]); end
        2'd1: begin first = int'(taps[2][7:2]); second = int'(taps[6][7:2]); end
        2'd2: begin first = int'(taps[1][7:2]); second = int'(taps[7][7:2]); end
        default: begin first = int'(taps[0][7:2]); second = int'(taps[8][7:2]); end
      endcase
      return (magnitude > first && magnitude >= second) ? 32'(magnitude) : 32'h0;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] ref_post(logic [31:0] value, int shift, int saturate);
    longint x;
    x = sext(longint'(value), 32);
    if (shift > 0) begin
      x = (x + (longint'(1) << (shift - 1))) >>> shift;
    end
    case (saturate)
      1: x = (x < 0) ? 0 : (x > 255) ? 255 : x;
      2: x = (x < -128) ? -128 : (x > 127) ? 127 : x;
      3: x = (x < 0) ? 0 : (x > 65535) ? 65535 : x;
      default: ;
    endcase
    return 32'(x);
  endfunction

  function automatic logic [7:0] ref_tap(int code, logic [71:0] wa, logic [71:0] wb);
    if (code < 9) begin
      return wa[8*code +: 8];
    end
    if (code < 18) begin
      return wb[8*(code-9) +: 8];
    end
    return 8'h0;
  endfunction

  function automatic logic [31:0] ref_operand(int code, int ctx, logic [15:0] imm, logic [71:0] wa, logic [71:0] wb, logic [31:0] link);
    int          mode;
    logic [15:0] field;
    int          p;
    int          q;
    logic [31:0] result;
    mode = int'(model_cfg[8*ctx+1][29:28]);
    if (code < 16) begin
      return model_reg[code];
    end
    if (code < 25) begin
      return {24'h0, wa[8*(code-16) +: 8]};
    end
    if (code < 34) begin
      return {24'h0, wb[8*(code-25) +: 8]};
    end
    if (code == SEL_IMM) begin
      return (mode == 1 || mode == 2) ? {16'h0, imm} : {{16{imm[15]}}, imm};
    end
    if (code == SEL_LINK) begin
      return link;
    end
    if (code < 40) begin
      for (int lane = 0; lane < 2; lane++) begin
        field = model_cfg[8*ctx + 4 + code - SEL_PK0][16*lane +: 16];
        p     = int'(ref_tap(int'(field[4:0]), wa, wb));
        q     = int'(ref_tap(int'(field[9:5]), wa, wb));
        result[16*lane +: 16] = field[10] ? 16'(p - q) : 16'(p + q);
      end
      return result;
    end
    return 32'h0;
  endfunction

  function automatic bit ref_reads_link(logic [63:0] uop);
    int          ctx;
    logic [31:0] w0;
    logic [31:0] w2;
    logic [31:0] w3;
    bit          multiplier_on;
    ctx           = int'(uop[59:58]);
    w0            = model_cfg[8*ctx];
    w2            = model_cfg[8*ctx+2];
    w3            = model_cfg[8*ctx+3];
    multiplier_on = (w2[13:12] == 2'd1) || (w2[13:12] == 2'd2);
    return (w0[5:0] == 6'(SEL_LINK)) || (w0[11:6] == 6'(SEL_LINK)) || (w0[17:12] == 6'(SEL_LINK))
        || (w0[23:18] == 6'(SEL_LINK) && !w3[8]) || (w0[29:24] == 6'(SEL_LINK) && !w3[9])
        || (multiplier_on && (w2[5:0] == 6'(SEL_LINK) || w2[11:6] == 6'(SEL_LINK)));
  endfunction

  function automatic expect_t ref_uop(logic [63:0] uop, logic [71:0] wa, logic [71:0] wb, logic [31:0] link);
    int          ctx;
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    logic [31:0] a;
    logic [31:0] b [4];
    logic [31:0] product;
    logic [31:0] sorted;
    logic [31:0] chain;
    logic [31:0] source;
    expect_t     e;
    ctx = int'(uop[59:58]);
    w0  = model_cfg[8*ctx];
    w1  = model_cfg[8*ctx+1];
    w2  = model_cfg[8*ctx+2];
    w3  = model_cfg[8*ctx+3];
    a   = ref_operand(int'(w0[5:0]), ctx, uop[15:0], wa, wb, link);
    for (int k = 0; k < 4; k++) begin
      b[k] = ref_operand(int'(w0[6*k+6 +: 6]), ctx, uop[15:0], wa, wb, link);
    end
    product = ref_multiply(ref_operand(int'(w2[5:0]), ctx, uop[15:0], wa, wb, link),
                           ref_operand(int'(w2[11:6]), ctx, uop[15:0], wa, wb, link), w2);
    sorted  = ref_sorter(wa, wb, int'(w2[20:19]));
    if (w3[8]) begin
      b[2] = product;
    end
    if (w3[9]) begin
      b[3] = sorted;
    end
    chain = a;
    for (int k = 0; k < 4; k++) begin
      chain = ref_alu(chain, b[k], int'(w1[7*k +: 4]), int'(w1[7*k+4 +: 3]), int'(w1[29:28]));
      if (k == 1 && w3[1:0] == 2'd3) begin
        source = chain;
      end
    end
    case (w3[1:0])
      2'd0: source = chain;
      2'd1: source = product;
      2'd2: source = sorted;
      default: ;
    endcase
    e.valid    = 1'b1;
    e.value    = ref_post(source, int'(w3[5:2]), int'(w3[7:6]));
    e.res_push = uop[24];
    e.tx_en    = uop[30];
    e.tx_dir   = uop[29:27];
    e.pack_en  = uop[18];
    e.wb_en    = uop[23];
    e.wb_reg   = uop[22:19];
    return e;
  endfunction

  // ----------------------------------------------------------------------------
  // Cycle driver
  // ----------------------------------------------------------------------------

  task automatic check(string name, logic [31:0] got, logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %08h, expected %08h", name, got, want);
    end
  endtask

  // The model runs at every rising edge. Inputs change 2 ns after the edge, so
  // at the edge it sees what the design samples, and it checks the registered
  // outputs 1 ns after the edge.
  always @(posedge clk) begin : model
    expect_t entering;
    expect_t leaving;
    entering.valid = 1'b0;
    if (issue && rst_n) begin
      if (reads_link !== ref_reads_link(issue_uop)) begin
        failed++;
        $display("FAIL reads_link at %0t: got %b", $time, reads_link);
      end
      if (issue_uop[57]) begin
        entering = ref_uop(issue_uop, window_a, window_b, link_head);
      end
    end
    leaving = pipe[6];
    if (cfg_write) begin
      model_cfg[cfg_index] = cfg_data;
    end
    if (reg_write) begin
      model_reg[reg_index] = reg_data;
    end
    if (leaving.valid && leaving.wb_en) begin
      model_reg[leaving.wb_reg] = leaving.value;
    end
    for (int k = 6; k > 2; k--) begin
      pipe[k] = pipe[k-1];
    end
    pipe[2] = entering;
    #1;
    if (leaving.valid) begin
      if (post_valid === 1'b1 && post_value === leaving.value && post_res_push === leaving.res_push
          && post_tx_en === leaving.tx_en && post_pack_en === leaving.pack_en
          && (!leaving.tx_en || post_tx_dir === leaving.tx_dir)) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL output at %0t: valid %b value %08h (expected %08h) flags %b%b%b", $time,
                 post_valid, post_value, leaving.value, post_res_push, post_tx_en, post_pack_en);
      end
      last_value = post_value;
      outputs_seen++;
      observed.push_back(post_value);
    end else if (rst_n && (post_valid !== 1'b0 || post_res_push !== 1'b0 || post_tx_en !== 1'b0 || post_pack_en !== 1'b0)) begin
      failed++;
      $display("FAIL spurious output at %0t", $time);
    end
  end

  task automatic cycle();
    @(posedge clk);
    #2;
    issue     = 1'b0;
    cfg_write = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle();
    end
  endtask

  task automatic set_cfg(int index, logic [31:0] data);
    cfg_write = 1'b1;
    cfg_index = 5'(index);
    cfg_data  = data;
    cycle();
  endtask

  task automatic set_reg(int index, logic [31:0] data);
    reg_write = 1'b1;
    reg_index = 4'(index);
    reg_data  = data;
    cycle();
  endtask

  task automatic issue_op(logic [63:0] uop);
    issue     = 1'b1;
    issue_uop = uop;
    cycle();
  endtask

  // Issues one micro-op, waits for it to leave S6 and returns its value
  task automatic run_op(logic [63:0] uop, output logic [31:0] value);
    int outputs_before;
    outputs_before = outputs_seen;
    issue_op(uop);
    idle(6);
    if (outputs_seen != outputs_before + 1) begin
      failed++;
      $display("FAIL no single output for %016h", uop);
    end
    value = last_value;
  endtask

  // ----------------------------------------------------------------------------
  // Field builders
  // ----------------------------------------------------------------------------

  function automatic logic [63:0] exec_uop(int ctx, logic [15:0] imm);
    return {4'h1, 2'(ctx), 1'b1, 41'h0, imm};
  endfunction

  function automatic logic [31:0] select_word(int a, int b0, int b1, int b2, int b3);
    return {2'b00, 6'(b3), 6'(b2), 6'(b1), 6'(b0), 6'(a)};
  endfunction

  function automatic logic [31:0] alu_word(int op0, int sh0, int op1, int sh1, int op2, int sh2, int op3, int sh3, int mode);
    return {2'b00, 2'(mode), 3'(sh3), 4'(op3), 3'(sh2), 4'(op2), 3'(sh1), 4'(op1), 3'(sh0), 4'(op0)};
  endfunction

  function automatic logic [31:0] unit_word(int mul_a, int mul_b, int mode, int lanes_signed, int shift, int sorter);
    return {11'h0, 2'(sorter), 4'(shift), 1'(lanes_signed), 2'(mode), 6'(mul_b), 6'(mul_a)};
  endfunction

  function automatic logic [31:0] post_word(int source, int shift, int saturate, int b2_product, int b3_sorter);
    return {22'h0, 1'(b3_sorter), 1'(b2_product), 2'(saturate), 4'(shift), 2'(source)};
  endfunction

  function automatic logic [15:0] pack_lane(int p, int q, int subtract);
    return {5'h0, 1'(subtract), 5'(q), 5'(p)};
  endfunction

  task automatic configure(int ctx, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
    set_cfg(8*ctx, w0);
    set_cfg(8*ctx+1, w1);
    set_cfg(8*ctx+2, w2);
    set_cfg(8*ctx+3, w3);
  endtask

  function automatic logic [71:0] make_window(logic [7:0] t0, logic [7:0] t1, logic [7:0] t2, logic [7:0] t3,
                                              logic [7:0] t4, logic [7:0] t5, logic [7:0] t6, logic [7:0] t7, logic [7:0] t8);
    return {t8, t7, t6, t5, t4, t3, t2, t1, t0};
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] w;
    w = $urandom;
    for (int j = 0; j < 4; j++) begin
      case ($urandom_range(0, 5))
        0: w[8*j +: 8] = 8'h00;
        1: w[8*j +: 8] = 8'hFF;
        2: w[8*j +: 8] = 8'h80;
        3: w[8*j +: 8] = 8'h7F;
        default: ;
      endcase
    end
    return w;
  endfunction

  // ALU k set to op and shift, the others pass A through
  task automatic alu_only(int ctx, int position, int op, int shift, int mode);
    int ops [4];
    int shifts [4];
    for (int k = 0; k < 4; k++) begin
      ops[k]    = (k == position) ? op : OP_PASSA;
      shifts[k] = (k == position) ? shift : 0;
    end
    set_cfg(8*ctx+1, alu_word(ops[0], shifts[0], ops[1], shifts[1], ops[2], shifts[2], ops[3], shifts[3], mode));
  endtask

  task automatic alu_case(string name, int op, int shift, int mode, logic [31:0] a, logic [31:0] b, logic [31:0] want);
    logic [31:0] got;
    alu_only(0, 0, op, shift, mode);
    set_reg(1, a);
    set_reg(2, b);
    run_op(exec_uop(0, 16'h0), got);
    check(name, got, want);
  endtask

  task automatic post_case(string name, logic [31:0] value, int shift, int saturate, logic [31:0] want);
    logic [31:0] got;
    set_cfg(3, post_word(0, shift, saturate, 0, 0));
    set_reg(1, value);
    run_op(exec_uop(0, 16'h0), got);
    check(name, got, want);
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  logic [31:0] value;
  int          random_ops;

  initial begin
    passed       = 0;
    failed       = 0;
    outputs_seen = 0;
    rst_n        = 1'b0;
    scan_en      = 1'b0;
    cfg_write    = 1'b0;
    cfg_index    = '0;
    cfg_data     = '0;
    reg_write    = 1'b0;
    reg_index    = '0;
    reg_data     = '0;
    issue        = 1'b0;
    issue_uop    = '0;
    window_a     = '0;
    window_b     = '0;
    link_head    = '0;
    for (int i = 0; i < 32; i++) begin
      model_cfg[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      model_reg[i] = '0;
    end
    for (int k = 2; k <= 6; k++) begin
      pipe[k].valid = 1'b0;
    end

    // Reset
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    check("reset post_valid", 32'(post_valid), 32'h0);
    check("reset post_value", post_value, 32'h0);
    check("reset r0", dut.registers[0], 32'h0);

    // ALU known answers, operands r1 and r2
    configure(0, select_word(1, 2, 0, 0, 0), alu_word(0, 0, 0, 0, 0, 0, 0, 0, 0), 32'h0, post_word(0, 0, 0, 0, 0));
    alu_case("ADD 2x16 wrap",      OP_ADD,     0, 1, 32'h0001FFFF, 32'h00010001, 32'h00020000);
    alu_case("SUB 4x8",            OP_SUB,     0, 2, 32'h00050A01, 32'h01010203, 32'hFF0408FE);
    alu_case("GT 4x8",             OP_GT,      0, 2, 32'h7F800102, 32'h807F0101, 32'h01000001);
    alu_case("GT 2x16",            OP_GT,      0, 1, 32'h00058000, 32'h00047FFF, 32'h00010000);
    alu_case("HADD 4x8",           OP_HADD,    0, 2, 32'hFF020304, 32'h00000010, 32'h00000018);
    alu_case("HADD 2x16 shift 3",  OP_HADD,    3, 1, 32'hFFFF0005, 32'h00000001, 32'h0000000C);
    alu_case("ADD 1x32 shift 2",   OP_ADD,     2, 0, 32'd100,      32'd3,        32'd112);
    alu_case("ADD 4x8 shift 1",    OP_ADD,     1, 2, 32'h01010101, 32'h80C04001, 32'h01818103);
    alu_case("SHL 4x8",            OP_SHL,     1, 2, 32'h80FF4001, 32'h0,        32'h00FE8002);
    alu_case("SHR 2x16",           OP_SHR,     4, 1, 32'h80007FF0, 32'h0,        32'hF80007FF);
    alu_case("ABSDIFF 4x8",        OP_ABSDIFF, 0, 2, 32'h0A640005, 32'h149CFF03, 32'h0AC80102);
    alu_case("ABS 2x16",           OP_ABS,     0, 1, 32'h8000FFFB, 32'h0,        32'h80000005);
    alu_case("MIN 2x16",           OP_MIN,     0, 1, 32'h0005FFFE, 32'hFFFF0003, 32'hFFFFFFFE);
    alu_case("MAX 2x16",           OP_MAX,     0, 1, 32'h0005FFFE, 32'hFFFF0003, 32'h00050003);
    alu_case("RSUB 1x32",          OP_RSUB,    0, 0, 32'd5,        32'd3,        32'hFFFFFFFE);
    alu_case("MIN 1x32",           OP_MIN,     0, 0, 32'h80000000, 32'h7FFFFFFF, 32'h80000000);

    // Immediate in one- and two-lane modes
    configure(0, select_word(SEL_IMM, SEL_ZERO, 0, 0, 0), alu_word(0, 0, 0, 0, 0, 0, 0, 0, 0), 32'h0, post_word(0, 0, 0, 0, 0));
    run_op(exec_uop(0, 16'hFFFE), value);
    check("IMM 1x32 sign-extended", value, 32'hFFFFFFFE);
    set_cfg(1, alu_word(0, 0, 0, 0, 0, 0, 0, 0, 1));
    run_op(exec_uop(0, 16'hFFFE), value);
    check("IMM 2x16 low lane", value, 32'h0000FFFE);

    // Window taps and LINK, with reads_link
    window_a = make_window(8'd1, 8'd2, 8'd3, 8'd4, 8'd200, 8'd6, 8'd7, 8'd8, 8'd9);
    window_b = make_window(8'd10, 8'd20, 8'd30, 8'd40, 8'd50, 8'd60, 8'd70, 8'd80, 8'd100);
    configure(0, select_word(16 + 4, 25 + 8, 0, 0, 0), alu_word(OP_ADD, 0, 0, 0, 0, 0, 0, 0, 0), 32'h0, post_word(0, 0, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("w11 + v22", value, 32'd300);
    link_head = 32'hCAFE0001;
    configure(0, select_word(SEL_LINK, SEL_ZERO, 0, 0, 0), alu_word(0, 0, 0, 0, 0, 0, 0, 0, 0), 32'h0, post_word(0, 0, 0, 0, 0));
    issue_uop = exec_uop(0, 16'h0);
    #1;
    check("reads_link LINK as A", 32'(reads_link), 32'h1);
    run_op(exec_uop(0, 16'h0), value);
    check("LINK operand", value, 32'hCAFE0001);
    configure(0, select_word(1, 0, 0, SEL_LINK, 0), 32'h0, unit_word(SEL_LINK, 0, 0, 0, 0, 0), post_word(0, 0, 0, 1, 0));
    issue_uop = exec_uop(0, 16'h0);
    #1;
    check("reads_link replaced B2 and idle multiplier", 32'(reads_link), 32'h0);
    set_cfg(2, unit_word(SEL_LINK, 0, 1, 0, 0, 0));
    issue_uop = exec_uop(0, 16'h0);
    #1;
    check("reads_link multiplier", 32'(reads_link), 32'h1);

    // Packed operands: PK0 lanes w11 + v22 and w00 - v00, PK3 lanes with zero taps
    configure(0, select_word(SEL_PK0, SEL_ZERO, 0, 0, 0), 32'h0, 32'h0, post_word(0, 0, 0, 0, 0));
    set_cfg(4, {pack_lane(0, 9, 1), pack_lane(4, 17, 0)});
    set_cfg(7, {pack_lane(18, 4, 1), pack_lane(31, 12, 0)});
    run_op(exec_uop(0, 16'h0), value);
    check("PK0", value, 32'hFFF7012C);
    set_cfg(0, select_word(SEL_PK0 + 3, SEL_ZERO, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("PK3 with zero taps", value, 32'hFF380028);

    // Multiplier, 16x16 and four lanes
    configure(0, select_word(1, 0, 0, 0, 0), 32'h0, unit_word(3, 4, 1, 0, 0, 0), post_word(1, 0, 0, 0, 0));
    set_reg(3, 32'hFFFF8000);
    set_reg(4, 32'h12347FFF);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 16x16 signed", value, 32'hC0008000);
    set_cfg(2, unit_word(3, 4, 2, 1, 2, 0));
    set_reg(3, 32'h8064F60A);
    set_reg(4, 32'h80640A0A);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 4x8 signed shift 2", value, 32'h7F7FE719);
    set_cfg(2, unit_word(3, 4, 2, 0, 4, 0));
    set_reg(3, 32'h000310FF);
    set_reg(4, 32'h070510FF);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 4x8 unsigned shift 4", value, 32'h000010FF);
    set_cfg(2, unit_word(3, 4, 0, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("MUL off", value, 32'h0);
    set_cfg(2, unit_word(3, 4, 1, 0, 0, 0));
    set_cfg(1, alu_word(0, 0, 0, 0, OP_ADD, 0, 0, 0, 0));
    set_cfg(3, post_word(0, 0, 0, 1, 0));
    set_reg(1, 32'd1000);
    set_reg(3, 32'hFFFFFFFD);
    set_reg(4, 32'd7);
    run_op(exec_uop(0, 16'h0), value);
    check("ALU 2 B from product", value, 32'd979);

    // Sorter: median of A and B, suppression
    window_a = make_window(8'd9, 8'd1, 8'd8, 8'd2, 8'd7, 8'd3, 8'd6, 8'd4, 8'd5);
    window_b = make_window(8'd200, 8'd200, 8'd10, 8'd10, 8'd10, 8'd200, 8'd0, 8'd255, 8'd100);
    configure(0, select_word(1, 0, 0, 0, 0), 32'h0, unit_word(0, 0, 0, 0, 0, 1), post_word(2, 0, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("median A", value, 32'd5);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 2));
    run_op(exec_uop(0, 16'h0), value);
    check("median B", value, 32'd100);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 3));
    window_a = make_window(8'h00, 8'h00, 8'h00, {6'd39, 2'd3}, {6'd40, 2'd0}, {6'd40, 2'd1}, 8'h00, 8'h00, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("suppression kept", value, 32'd40);
    window_a = make_window(8'h00, 8'h00, 8'h00, {6'd40, 2'd3}, {6'd40, 2'd0}, {6'd10, 2'd1}, 8'h00, 8'h00, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("suppression equal first", value, 32'd0);
    window_a = make_window({6'd5, 2'd0}, 8'h00, 8'h00, 8'h00, {6'd6, 2'd3}, 8'h00, 8'h00, 8'h00, {6'd7, 2'd0});
    run_op(exec_uop(0, 16'h0), value);
    check("suppression diagonal", value, 32'd0);
    window_a = make_window(8'h00, {6'd20, 2'd0}, 8'h00, 8'h00, {6'd21, 2'd2}, 8'h00, 8'h00, {6'd21, 2'd0}, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("suppression vertical", value, 32'd21);
    window_a = make_window(8'd9, 8'd1, 8'd8, 8'd2, 8'd7, 8'd3, 8'd6, 8'd4, 8'd5);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 1));
    set_cfg(1, alu_word(0, 0, 0, 0, 0, 0, OP_ADD, 1, 0));
    set_cfg(3, post_word(0, 0, 0, 0, 1));
    set_reg(1, 32'd7);
    run_op(exec_uop(0, 16'h0), value);
    check("ALU 3 B from sorter", value, 32'd17);

    // Post stage rounding and saturation
    configure(0, select_word(1, 0, 0, 0, 0), 32'h0, 32'h0, 32'h0);
    post_case("round 5 >> 1",        32'd5,        1, 0, 32'd3);
    post_case("round -5 >> 1",       32'hFFFFFFFB, 1, 0, 32'hFFFFFFFE);
    post_case("round -6 >> 2",       32'hFFFFFFFA, 2, 0, 32'hFFFFFFFF);
    post_case("round max >> 1",      32'h7FFFFFFF, 1, 0, 32'h40000000);
    post_case("round 1 >> 15",       32'h00004000, 15, 0, 32'd1);
    post_case("u8 high",             32'd300,      0, 1, 32'd255);
    post_case("u8 negative",         32'hFFFFFFFD, 0, 1, 32'd0);
    post_case("s8 low",              32'hFFFFFF38, 0, 2, 32'hFFFFFF80);
    post_case("s8 high",             32'd200,      0, 2, 32'd127);
    post_case("s8 in range",         32'hFFFFFF9C, 0, 2, 32'hFFFFFF9C);
    post_case("u16 high",            32'd70000,    0, 3, 32'd65535);
    post_case("shift 4 then s8",     32'hFFFFF7F8, 4, 2, 32'hFFFFFF80);
    post_case("shift 2 then u8",     32'd1021,     2, 1, 32'd255);

    // Write-back latency: micro-op 0 writes r5, micro-ops 1 to 6 read it
    configure(0, select_word(5, 0, 0, 0, 0), 32'h0, 32'h0, 32'h0);
    configure(1, select_word(SEL_IMM, 0, 0, 0, 0), 32'h0, 32'h0, 32'h0);
    set_reg(5, 32'd11);
    observed.delete();
    issue_op(exec_uop(1, 16'd77) | UOP_WB_EN | (64'd5 << 19));
    for (int i = 1; i <= 6; i++) begin
      issue_op(exec_uop(0, 16'h0));
    end
    idle(6);
    check("write-back latency outputs", observed.size(), 7);
    for (int i = 1; i <= 6; i++) begin
      check($sformatf("write-back seen by micro-op %0d", i), observed[i], (i == 6) ? 32'd77 : 32'd11);
    end

    // SETR and write-back to one register in one cycle
    issue_op(exec_uop(1, 16'd123) | UOP_WB_EN | (64'd6 << 19));
    idle(4);
    set_reg(6, 32'd999);
    run_op(exec_uop(0, 16'h0), value);
    check("write-back wins over SETR", dut.registers[6], 32'd123);

    // Write-back to every register, read back as operand A. Context 3 gives
    // IMM x 0x10001 (shift left by 16, add IMM), so both halves change.
    begin
      logic [15:0] immediate [16];
      logic [31:0] written [16];
      configure(3, select_word(SEL_IMM, 0, 0, 0, SEL_IMM), alu_word(OP_SHL, 7, OP_SHL, 7, OP_SHL, 2, OP_ADD, 0, 0),
                32'h0, post_word(0, 0, 0, 0, 0));
      for (int r = 0; r < 16; r++) begin
        immediate[r] = 16'((r + 1) * 16'h9E37);
        written[r]   = 32'({{16{immediate[r][15]}}, immediate[r]} * 32'h00010001);
        set_reg(r, ~written[r]);
      end
      for (int r = 0; r < 16; r++) begin
        issue_op(exec_uop(3, immediate[r]) | UOP_WB_EN | (64'(r) << 19));
      end
      idle(6);
      for (int r = 0; r < 16; r++) begin
        set_cfg(0, select_word(r, 0, 0, 0, 0));
        run_op(exec_uop(0, 16'h0), value);
        check($sformatf("write-back read from r%0d", r), value, written[r]);
      end
      set_cfg(0, select_word(5, 0, 0, 0, 0));
    end

    // CFG write after issue leaves the issued micro-op alone
    configure(2, select_word(SEL_IMM, SEL_IMM, 0, 0, 0), alu_word(OP_ADD, 0, 0, 0, 0, 0, 0, 0, 0), 32'h0, 32'h0);
    issue_op(exec_uop(2, 16'd21));
    set_cfg(17, alu_word(OP_SUB, 0, 0, 0, 0, 0, 0, 0, 0));
    idle(5);
    check("CFG after issue", last_value, 32'd42);

    // Compute-valid clear: no output, no write-back
    set_reg(7, 32'd5);
    issue_op((exec_uop(1, 16'd9) & ~(64'h1 << 57)) | UOP_WB_EN | UOP_RES_PUSH | (64'd7 << 19));
    idle(7);
    check("cv clear keeps r7", dut.registers[7], 32'd5);

    // Flags reach S6 with the value
    issue_op(exec_uop(1, 16'd3) | UOP_RES_PUSH | UOP_TX_EN | (64'd5 << 27) | UOP_PACK_EN);
    idle(6);

    // Every ALU op in every lane mode at every chain position, random operands
    configure(3, select_word(1, 2, 3, 4, 5), 32'h0, 32'h0, post_word(0, 0, 0, 0, 0));
    for (int mode = 0; mode < 3; mode++) begin
      for (int op = 0; op < 16; op++) begin
        for (int position = 0; position < 4; position++) begin
          alu_only(3, position, op, $urandom_range(0, 7), mode);
          for (int trial = 0; trial < 12; trial++) begin
            for (int r = 1; r <= 5; r++) begin
              set_reg(r, random_word());
            end
            issue_op(exec_uop(3, 16'h0));
          end
        end
      end
    end
    idle(6);

    // Random multiplier and sorter traffic
    for (int trial = 0; trial < 400; trial++) begin
      window_a = 72'({$urandom, $urandom, $urandom});
      window_b = 72'({$urandom, $urandom, $urandom});
      if (trial % 2 == 0) begin
        for (int k = 0; k < 9; k++) begin
          window_a[8*k +: 8] = 8'($urandom_range(0, 3) << 6);
        end
      end
      set_reg(1, random_word());
      set_reg(2, random_word());
      set_cfg(8*3+2, unit_word(1, 2, $urandom_range(0, 3), $urandom_range(0, 1), $urandom_range(0, 15), $urandom_range(0, 3)));
      set_cfg(8*3+3, post_word($urandom_range(1, 2), $urandom_range(0, 15), $urandom_range(0, 3), 0, 0));
      issue_op(exec_uop(3, 16'h0));
    end
    idle(6);

    // Fully random traffic: configuration, registers and micro-ops interleaved
    random_ops = 0;
    for (int i = 0; i < 32; i++) begin
      set_cfg(i, $urandom);
    end
    for (int t = 0; t < 30000; t++) begin
      window_a  = 72'({$urandom, $urandom, $urandom});
      window_b  = 72'({$urandom, $urandom, $urandom});
      link_head = random_word();
      if ($urandom_range(0, 15) == 0) begin
        cfg_write = 1'b1;
        cfg_index = 5'($urandom);
        cfg_data  = $urandom;
        if ($urandom_range(0, 1) == 0) begin
          cfg_data[5:0] = 6'($urandom_range(0, 40));
        end
      end
      if ($urandom_range(0, 7) == 0) begin
        reg_write = 1'b1;
        reg_index = 4'($urandom);
        reg_data  = random_word();
      end
      if ($urandom_range(0, 3) != 0) begin
        issue     = 1'b1;
        issue_uop = {$urandom, $urandom};
        issue_uop[63:60] = 4'h1;
        issue_uop[57]    = ($urandom_range(0, 7) != 0);
        random_ops++;
      end
      cycle();
    end
    idle(6);

    $display("random micro-ops issued: %0d", random_ops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
