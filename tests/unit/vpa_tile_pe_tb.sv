// ============================================================================
// vpa_tile_pe_tb.sv  Self-checking unit testbench for vpa_tile_pe
// ============================================================================

`timescale 1ns/1ps

module vpa_tile_pe_tb;

  // ----------------------------------------------------------------------------
  // Micro-op, enable and configuration fields
  // ----------------------------------------------------------------------------

  localparam logic [63:0] UOP_WB_EN = 64'h1 << 24;

  localparam logic [6:0] EN_SEND_0   = 7'h04;
  localparam logic [6:0] EN_SEND_1   = 7'h08;
  localparam logic [6:0] EN_RES_PUSH = 7'h10;
  localparam logic [6:0] EN_PACK_0   = 7'h20;
  localparam logic [6:0] EN_PACK_1   = 7'h40;
  localparam logic [6:0] EN_ALL      = 7'h7C;

  localparam int OP_PASSA   = 0;
  localparam int OP_ADD     = 1;
  localparam int OP_SUB     = 2;
  localparam int OP_RSUB    = 3;
  localparam int OP_OR      = 5;
  localparam int OP_MIN     = 7;
  localparam int OP_MAX     = 8;
  localparam int OP_ABSDIFF = 9;
  localparam int OP_SHR     = 10;
  localparam int OP_SHL     = 11;
  localparam int OP_ABS     = 12;
  localparam int OP_GT      = 13;
  localparam int OP_PASSB   = 14;
  localparam int OP_HADD    = 15;

  localparam int SEL_IMM    = 34;
  localparam int SEL_LINK   = 35;
  localparam int SEL_PK0    = 36;
  localparam int SEL_ZERO   = 40;
  localparam int SEL_LINK_1 = 41;

  // Destination sources
  localparam int SRC_POST    = 0;
  localparam int SRC_ALU_1   = 1;
  localparam int SRC_ALU_2   = 2;
  localparam int SRC_ALU_3   = 3;
  localparam int SRC_PRODUCT = 4;
  localparam int SRC_SORTER  = 5;

  typedef struct {
    bit          valid;
    logic [31:0] source [8];
    bit          res_push;
    logic [15:0] push_value;
    logic [7:0]  send_hot [2];
    logic [31:0] send_value [2];
    bit          clash;
    bit          pack [2];
    bit          four_bit [2];
    logic [7:0]  element [2];
    bit          wb_en;
    logic [3:0]  wb_reg;
    logic [31:0] wb_value;
  } expect_t;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic             cfg_write;
  logic [5:0]       cfg_index;
  logic [31:0]      cfg_data;
  logic             reg_write;
  logic [3:0]       reg_index;
  logic [31:0]      reg_data;
  logic             issue;
  logic [63:0]      issue_uop;
  logic [6:0]       issue_enable;
  logic [71:0]      window_a;
  logic [71:0]      window_b;
  logic [5:0]       window_mode;
  logic [1:0][31:0] link_head;
  logic             pre_issue;
  logic [63:0]      pre_uop;
  logic [6:0]       pre_enable;
  logic [1:0][2:0]  link_dir;
  logic [1:0]       reads_link;
  logic [1:0][2:0]  send_dir;
  logic [7:0]       read_mask;
  logic [7:0]       send_mask;
  logic [7:0]       link_pop;
  logic             push_valid;
  logic [15:0]      push_value;
  logic [1:0][7:0]  send_hot;
  logic [1:0][31:0] send_value;
  logic             send_clash;
  logic [1:0]       pack_shift;
  logic [1:0]       pack_four_bit;
  logic [1:0][7:0]  pack_element;

  vpa_tile_pe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_in_s1     (cfg_write),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_data      (reg_data),
    .issue         (issue),
    .issue_uop     (issue_uop),
    .issue_enable  (issue_enable),
    .window_a      (window_a),
    .window_b      (window_b),
    .window_mode   (window_mode),
    .link_head     (link_head),
    .next_uop      (pre_uop),
    .next_enable   (pre_enable),
    .next_load     (1'b1),
    .link_dir      (link_dir),
    .reads_link    (reads_link),
    .send_dir      (send_dir),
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // The micro-op is driven one cycle ahead of S1, where the PE decodes its
  // link controls, and moves into S1 at the edge
  always @(posedge clk) begin
    issue        <= pre_issue;
    issue_uop    <= pre_uop;
    issue_enable <= pre_enable;
  end

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  logic [31:0] model_cfg [44];
  logic [31:0] model_reg [16];
  expect_t     pipe [2:6];
  int          passed;
  int          failed;
  expect_t     last_out;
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

  function automatic longint lane_value(longint value, int width, bit is_signed);
    return is_signed ? sext(value, width) : (value & ((longint'(1) << width) - 1));
  endfunction

  function automatic logic [7:0] window_tap(logic [71:0] window, int k);
    return window[8*k +: 8];
  endfunction

  function automatic logic [31:0] ref_multiply(logic [31:0] a, logic [31:0] b, logic [31:0] alu_0,
                                               logic [31:0] w2, logic [31:0] w3, logic [31:0] w4, logic [31:0] w5);
    int          mode;
    bit          lanes_signed;
    longint      x;
    longint      y;
    longint      p;
    longint      high;
    longint      low;
    logic [2:0]  select;
    logic [31:0] wide_a;
    logic [31:0] wide_b;
    logic [31:0] result;
    mode         = int'(w2[21:20]);
    lanes_signed = w2[22];
    if (mode == 1) begin
      wide_a = w2[23] ? alu_0 : a;
      wide_b = w2[24] ? alu_0 : b;
      return 32'(sext(longint'(wide_a[15:0]), 16) * sext(longint'(wide_b[15:0]), 16));
    end
    if (mode != 2) begin
      return 32'h0;
    end
    result = '0;
    for (int i = 0; i < 4; i++) begin
      select = w3[3*i +: 3];
      x = longint'(select[2] ? a[8*select[1:0] +: 8] : alu_0[8*select[1:0] +: 8]);
      select = w3[12+3*i +: 3];
      y = longint'(select[2] ? b[8*select[1:0] +: 8] : alu_0[8*select[1:0] +: 8]);
      x = lane_value(x, 8, lanes_signed);
      y = lane_value(y, 8, lanes_signed);
      p = w3[24+i] ? ((x * y) >>> w4[4*i +: 4]) : 0;
      if (w3[28+i]) begin
        p = -p;
      end
      case (w5[21+2*i +: 2])
        2'd1: begin high = 15; low = 0; end
        2'd2: begin high = 7; low = -8; end
        default: begin high = lanes_signed ? 127 : 255; low = lanes_signed ? -128 : 0; end
      endcase
      p = (p > high) ? high : (p < low) ? low : p;
      result[8*i +: 8] = 8'(p);
    end
    return result;
  endfunction

  function automatic int threshold(int value, logic [31:0] low, logic [31:0] high);
    if (value >= int'(high[7:0])) return 255;
    if (value >= int'(low[7:0])) return 128;
    return 0;
  endfunction

  function automatic logic [31:0] ref_sorter(logic [71:0] wa, logic [71:0] wb, int mode, logic [31:0] low, logic [31:0] high);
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
    if (mode == 4) begin
      magnitude = int'(taps[4][7:3]);
      if (taps[4][2]) begin first = int'(taps[3][7:3]); second = int'(taps[5][7:3]); end
      else if (taps[4][1]) begin first = int'(taps[1][7:3]); second = int'(taps[7][7:3]); end
      else if (taps[4][0]) begin first = int'(taps[2][7:3]); second = int'(taps[6][7:3]); end
      else begin first = int'(taps[0][7:3]); second = int'(taps[8][7:3]); end
      return (magnitude > first && magnitude >= second) ? 32'(threshold(magnitude, low, high)) : 32'h0;
    end
    if (mode == 5) begin
      for (int k = 0; k < 9; k++) begin
        if (taps[k] > taps[4]) return 32'h0;
      end
      return 32'(threshold(int'(taps[4]), low, high));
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
      4: x = (x < 0) ? 0 : (x > 15) ? 15 : x;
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

  // Window kernel lanes, before the lane shift
  function automatic logic [31:0] ref_kernel(int mode, logic [71:0] window, bit split, logic [7:0] link_byte);
    longint t [9];
    longint gx;
    longint gy;
    longint low_sum;
    longint high_sum;
    longint low;
    longint high;
    for (int k = 0; k < 9; k++) begin
      t[k] = longint'(window[8*k +: 8]);
    end
    gx = (t[2] + 2 * t[5] + t[8]) - (t[0] + 2 * t[3] + t[6]);
    gy = (t[6] + 2 * t[7] + t[8]) - (t[0] + 2 * t[1] + t[2]);
    low_sum  = 0;
    high_sum = 0;
    for (int k = 0; k < 9; k++) begin
      low_sum  += split ? (t[k] & 15) : t[k];
      high_sum += split ? sext(t[k] >> 4, 4) : 0;
    end
    case (mode)
      1: begin low = gx; high = gy; end
      2: begin low = (gx < 0) ? -gx : gx; high = (gy < 0) ? -gy : gy; end
      3: begin low = (gy < 0) ? -gy : gy; high = (gx < 0) ? -gx : gx; end
      4: begin low = ((gx < 0) ? -gx : gx) + ((gy < 0) ? -gy : gy); high = 0; end
      5: begin low = ((gx < 0) != (gy < 0)) ? 1 : 0; high = 0; end
      6: begin low = low_sum; high = high_sum; end
      default: begin low = low_sum + longint'(link_byte); high = low_sum - longint'(link_byte); end
    endcase
    return {16'(high), 16'(low)};
  endfunction

  function automatic logic [31:0] ref_pack(int n, int ctx, logic [71:0] wa, logic [71:0] wb, logic [5:0] mode,
                                           logic [31:0] link);
    logic [31:0] word;
    logic [15:0] field;
    logic [31:0] lanes;
    logic [31:0] result;
    int          p;
    int          q;
    word = model_cfg[11*ctx + 7 + n];
    if (word[31:29] == 3'd0) begin
      for (int lane = 0; lane < 2; lane++) begin
        field = word[16*lane +: 16];
        p     = int'(ref_tap(int'(field[4:0]), wa, wb));
        q     = int'(ref_tap(int'(field[9:5]), wa, wb));
        result[16*lane +: 16] = field[10] ? 16'(p - q) : 16'(p + q);
      end
      return result;
    end
    lanes = ref_kernel(int'(word[31:29]), word[28] ? wb : wa, word[28] ? mode[5] : mode[1], link[7:0]);
    for (int lane = 0; lane < 2; lane++) begin
      if (word[27]) begin
        result[16*lane +: 16] = 16'(sext(longint'(lanes[16*lane +: 16]), 16) >>> word[26:24]);
      end else begin
        result[16*lane +: 16] = 16'(longint'(lanes[16*lane +: 16]) << word[26:24]);
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] ref_operand(int code, int ctx, bit one_lane, logic [15:0] imm, logic [71:0] wa,
                                              logic [71:0] wb, logic [5:0] mode, logic [31:0] link [2]);
    if (code < 16) return model_reg[code];
    if (code < 25) return {24'h0, wa[8*(code-16) +: 8]};
    if (code < 34) return {24'h0, wb[8*(code-25) +: 8]};
    if (code == SEL_IMM) return one_lane ? {{16{imm[15]}}, imm} : {16'h0, imm};
    if (code == SEL_LINK) return link[0];
    if (code < 40) return ref_pack(code - SEL_PK0, ctx, wa, wb, mode, link[0]);
    if (code == SEL_LINK_1) return link[1];
    return 32'h0;
  endfunction

  function automatic logic [1:0] ref_reads_link(logic [63:0] uop);
    int          ctx;
    logic [31:0] w [11];
    bit          used [7];
    int          codes [7];
    logic [1:0]  reads;
    ctx = int'(uop[59:58]);
    for (int k = 0; k < 11; k++) begin
      w[k] = model_cfg[11*ctx + k];
    end
    for (int k = 0; k < 5; k++) begin
      codes[k] = int'(w[0][6*k +: 6]);
      used[k]  = 1'b1;
    end
    codes[5] = int'(w[2][13:8]);
    codes[6] = int'(w[2][19:14]);
    used[4]  = !(w[1][29] || w[1][30]);
    used[5]  = (w[2][21:20] == 2'd1) && !w[2][23];
    used[6]  = (w[2][21:20] == 2'd1) && !w[2][24];
    for (int i = 0; i < 4; i++) begin
      if (w[2][21:20] == 2'd2 && w[3][24+i] && w[3][3*i+2]) used[5] = 1'b1;
      if (w[2][21:20] == 2'd2 && w[3][24+i] && w[3][12+3*i+2]) used[6] = 1'b1;
    end
    reads = 2'b00;
    for (int k = 0; k < 7; k++) begin
      if (used[k] && codes[k] == SEL_LINK) reads[0] = 1'b1;
      if (used[k] && codes[k] == SEL_LINK_1) reads[1] = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      if (w[7+n][31:29] == 3'd7) reads[0] = 1'b1;
    end
    return reads;
  endfunction

  function automatic logic [7:0] ref_element(logic [31:0] value, logic [7:0] field);
    logic [35:0] extended;
    logic [7:0]  at_x;
    logic [3:0]  at_y;
    extended = {4'h0, value};
    at_x     = extended[4*field[2:0] +: 8];
    at_y     = extended[4*field[5:3] +: 4];
    case (field[7:6])
      2'd1:    return {4'h0, at_x[3:0]};
      2'd2:    return {at_y, at_x[3:0]};
      default: return at_x;
    endcase
  endfunction

  function automatic expect_t ref_uop(logic [63:0] uop, logic [6:0] enable, logic [71:0] wa, logic [71:0] wb,
                                      logic [5:0] mode, logic [31:0] link [2]);
    int          ctx;
    logic [31:0] w [11];
    int          lane_mode [4];
    logic [31:0] operand [7];
    logic [31:0] alu [4];
    logic [31:0] product;
    logic [31:0] sorted;
    logic [31:0] a3;
    logic [31:0] b3;
    logic [31:0] post_in;
    int          dir [2];
    expect_t     e;
    ctx = int'(uop[59:58]);
    for (int k = 0; k < 11; k++) begin
      w[k] = model_cfg[11*ctx + k];
    end
    for (int k = 0; k < 4; k++) begin
      lane_mode[k] = int'(w[2][2*k +: 2]);
      if (lane_mode[k] == 3) lane_mode[k] = 0;
    end
    operand[0] = ref_operand(int'(w[0][5:0]), ctx, lane_mode[0] == 0, uop[15:0], wa, wb, mode, link);
    operand[1] = ref_operand(int'(w[0][11:6]), ctx, lane_mode[0] == 0, uop[15:0], wa, wb, mode, link);
    operand[2] = ref_operand(int'(w[0][17:12]), ctx, lane_mode[1] == 0, uop[15:0], wa, wb, mode, link);
    operand[3] = ref_operand(int'(w[0][23:18]), ctx, lane_mode[2] == 0, uop[15:0], wa, wb, mode, link);
    operand[4] = ref_operand(int'(w[0][29:24]), ctx, lane_mode[3] == 0, uop[15:0], wa, wb, mode, link);
    operand[5] = ref_operand(int'(w[2][13:8]), ctx, 1'b1, uop[15:0], wa, wb, mode, link);
    operand[6] = ref_operand(int'(w[2][19:14]), ctx, 1'b1, uop[15:0], wa, wb, mode, link);
    alu[0]  = ref_alu(operand[0], operand[1], int'(w[1][3:0]), int'(w[1][6:4]), lane_mode[0]);
    alu[1]  = ref_alu(alu[0], operand[2], int'(w[1][10:7]), int'(w[1][13:11]), lane_mode[1]);
    alu[2]  = ref_alu(alu[1], operand[3], int'(w[1][17:14]), int'(w[1][20:18]), lane_mode[2]);
    product = ref_multiply(operand[5], operand[6], alu[0], w[2], w[3], w[4], w[5]);
    sorted  = ref_sorter(wa, wb, int'(w[2][27:25]), model_reg[14], model_reg[15]);
    a3      = w[1][28] ? product : alu[2];
    b3      = w[1][29] ? product : w[1][30] ? sorted : operand[4];
    alu[3]  = ref_alu(a3, b3, int'(w[1][24:21]), int'(w[1][27:25]), lane_mode[3]);
    case (w[4][18:16])
      3'd0: post_in = alu[1];
      3'd1: post_in = alu[2];
      3'd2: post_in = alu[3];
      3'd3: post_in = product;
      3'd4: post_in = sorted;
      default: post_in = 32'h0;
    endcase
    e.valid     = 1'b1;
    e.source[0] = ref_post(post_in, int'(w[4][22:19]), int'(w[4][25:23]));
    e.source[1] = alu[1];
    e.source[2] = alu[2];
    e.source[3] = alu[3];
    e.source[4] = product;
    e.source[5] = sorted;
    e.source[6] = 32'h0;
    e.source[7] = 32'h0;
    e.res_push      = enable[4];
    e.push_value    = e.source[w[5][2:0]][15:0];
    dir[0]          = int'(w[4][31:29]);
    dir[1]          = int'(w[5][14:12]);
    e.clash         = enable[2] && enable[3] && dir[0] == dir[1];
    e.send_hot[0]   = enable[2] ? 8'(1 << dir[0]) : 8'h0;
    e.send_hot[1]   = (enable[3] && !e.clash) ? 8'(1 << dir[1]) : 8'h0;
    e.send_value[0] = e.source[w[5][8:6]];
    e.send_value[1] = e.source[w[5][11:9]];
    for (int p = 0; p < 2; p++) begin
      e.pack[p]     = enable[5+p];
      e.four_bit[p] = (w[6][16*p+6 +: 2] == 2'd1);
      e.element[p]  = ref_element(e.source[w[5][15+3*p +: 3]], w[6][16*p +: 8]);
    end
    e.wb_en    = uop[24];
    e.wb_reg   = uop[23:20];
    e.wb_value = e.source[w[5][5:3]];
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
    expect_t     entering;
    expect_t     leaving;
    logic [31:0] links [2];
    logic [1:0]  want_reads;
    int          ctx;
    bit          good;
    entering.valid = 1'b0;
    links[0] = link_head[0];
    links[1] = link_head[1];
    if (issue && rst_n) begin
      ctx        = int'(issue_uop[59:58]);
      want_reads = ref_reads_link(issue_uop);
      if (reads_link !== want_reads || link_dir[0] !== model_cfg[11*ctx+2][30:28] || link_dir[1] !== model_cfg[11*ctx+4][28:26]
          || send_dir[0] !== model_cfg[11*ctx+4][31:29] || send_dir[1] !== model_cfg[11*ctx+5][14:12]
          || link_pop !== ((issue_enable[0] ? 8'(1 << model_cfg[11*ctx+2][30:28]) : 8'h0)
                         | (issue_enable[1] ? 8'(1 << model_cfg[11*ctx+4][28:26]) : 8'h0))) begin
        failed++;
        $display("FAIL S1 link outputs at %0t: reads %b (expected %b)", $time, reads_link, want_reads);
      end
      // Wait masks: directions read or popped, and directions sent to
      if (read_mask !== (((want_reads[0] || issue_enable[0]) ? 8'(1 << model_cfg[11*ctx+2][30:28]) : 8'h0)
                       | ((want_reads[1] || issue_enable[1]) ? 8'(1 << model_cfg[11*ctx+4][28:26]) : 8'h0))
          || send_mask !== (((issue_uop[57] && issue_enable[2]) ? 8'(1 << model_cfg[11*ctx+4][31:29]) : 8'h0)
                          | ((issue_uop[57] && issue_enable[3]) ? 8'(1 << model_cfg[11*ctx+5][14:12]) : 8'h0))) begin
        failed++;
        $display("FAIL S1 wait masks at %0t: read %b send %b", $time, read_mask, send_mask);
      end
      if (issue_uop[57]) begin
        entering = ref_uop(issue_uop, issue_enable, window_a, window_b, window_mode, links);
      end
    end
    leaving = pipe[6];
    if (cfg_write && cfg_index < 44) begin
      model_cfg[cfg_index] = cfg_data;
    end
    if (reg_write) begin
      model_reg[reg_index] = reg_data;
    end
    if (leaving.valid && leaving.wb_en) begin
      model_reg[leaving.wb_reg] = leaving.wb_value;
    end
    for (int k = 6; k > 2; k--) begin
      pipe[k] = pipe[k-1];
    end
    pipe[2] = entering;
    #1;
    if (leaving.valid) begin
      good = (push_valid === leaving.res_push) && (push_value === leaving.push_value)
          && (send_hot[0] === leaving.send_hot[0]) && (send_hot[1] === leaving.send_hot[1])
          && (send_value[0] === leaving.send_value[0]) && (send_value[1] === leaving.send_value[1])
          && (send_clash === leaving.clash);
      for (int p = 0; p < 2; p++) begin
        good = good && (pack_shift[p] === leaving.pack[p]) && (pack_four_bit[p] === leaving.four_bit[p])
                    && (pack_element[p] === leaving.element[p]);
      end
      if (good) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL output at %0t: push %b %04h (%04h) send %02h %02h %08h %08h (%08h %08h) pack %b %02h %02h (%02h %02h)",
                 $time, push_valid, push_value, leaving.push_value, send_hot[0], send_hot[1], send_value[0], send_value[1],
                 leaving.send_value[0], leaving.send_value[1], pack_shift, pack_element[0], pack_element[1],
                 leaving.element[0], leaving.element[1]);
      end
      last_out = leaving;
      outputs_seen++;
      observed.push_back(send_value[0]);
    end else if (rst_n && (push_valid !== 1'b0 || send_hot !== '0 || send_clash !== 1'b0 || pack_shift !== '0)) begin
      failed++;
      $display("FAIL spurious output at %0t", $time);
    end
  end

  task automatic cycle();
    @(posedge clk);
    #2;
    pre_issue = 1'b0;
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
    cfg_index = 6'(index);
    cfg_data  = data;
    cycle();
  endtask

  task automatic set_reg(int index, logic [31:0] data);
    reg_write = 1'b1;
    reg_index = 4'(index);
    reg_data  = data;
    cycle();
  endtask

  task automatic issue_op(logic [63:0] uop, logic [6:0] enable = EN_ALL);
    pre_issue  = 1'b1;
    pre_uop    = uop;
    pre_enable = enable;
    cycle();
  endtask

  // Decodes a micro-op ahead of S1 without issuing it
  task automatic probe(logic [63:0] uop);
    pre_uop = uop;
    cycle();
    #1;
  endtask

  // Issues one micro-op, waits for it to leave S6 and returns the word that
  // send 0 carries, which the context points at the source under test
  task automatic run_op(logic [63:0] uop, output logic [31:0] value);
    int outputs_before;
    outputs_before = outputs_seen;
    issue_op(uop);
    idle(7);
    if (outputs_seen != outputs_before + 1) begin
      failed++;
      $display("FAIL no single output for %016h", uop);
    end
    value = observed[$];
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

  function automatic logic [31:0] alu_word(int op0, int sh0, int op1, int sh1, int op2, int sh2, int op3, int sh3,
                                           int a3_product = 0, int b3_product = 0, int b3_sorter = 0);
    return {1'b0, 1'(b3_sorter), 1'(b3_product), 1'(a3_product), 3'(sh3), 4'(op3), 3'(sh2), 4'(op2), 3'(sh1), 4'(op1),
            3'(sh0), 4'(op0)};
  endfunction

  // Word 2: lane modes (one for all four ALUs), multiplier, sorter, LINK0
  function automatic logic [31:0] unit_word(int lanes, int mul_a, int mul_b, int mode, int lanes_signed, int sorter,
                                            int a_alu = 0, int b_alu = 0, int link_0 = 0);
    return {1'b0, 3'(link_0), 3'(sorter), 1'(b_alu), 1'(a_alu), 1'(lanes_signed), 2'(mode), 6'(mul_b), 6'(mul_a),
            {4{2'(lanes)}}};
  endfunction

  // Word 3: byte selects of lanes 0 to 3, lane enables and negations
  function automatic logic [31:0] lane_word(int a0, int a1, int a2, int a3, int b0, int b1, int b2, int b3,
                                            int enables, int negations);
    return {4'(negations), 4'(enables), 3'(b3), 3'(b2), 3'(b1), 3'(b0), 3'(a3), 3'(a2), 3'(a1), 3'(a0)};
  endfunction

  // Word 4: one lane shift for all lanes, post stage, LINK1 and send 0 directions
  function automatic logic [31:0] post_word(int source, int shift, int saturate, int lane_shift = 0, int link_1 = 0,
                                            int send_0 = 0);
    return {3'(send_0), 3'(link_1), 3'(saturate), 4'(shift), 3'(source), {4{4'(lane_shift)}}};
  endfunction

  // Word 5: destination sources, send 1 direction and lane saturations
  function automatic logic [31:0] destination_word(int push, int wb, int send_0, int send_1, int send_1_dir,
                                                   int pack_0, int pack_1, int lane_saturate = 0);
    return {3'b000, 8'(lane_saturate), 3'(pack_1), 3'(pack_0), 3'(send_1_dir), 3'(send_1), 3'(send_0), 3'(wb), 3'(push)};
  endfunction

  function automatic logic [15:0] pack_lane(int p, int q, int subtract);
    return {5'h0, 1'(subtract), 5'(q), 5'(p)};
  endfunction

  function automatic logic [31:0] kernel_word(int mode, int window, int right, int shift);
    return {3'(mode), 1'(window), 1'(right), 3'(shift), 24'h0};
  endfunction

  task automatic configure(int ctx, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w4,
                           logic [31:0] w5 = 32'h00001000);
    set_cfg(11*ctx, w0);
    set_cfg(11*ctx+1, w1);
    set_cfg(11*ctx+2, w2);
    set_cfg(11*ctx+4, w4);
    set_cfg(11*ctx+5, w5);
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

  // ALU k set to op and shift, the others pass A through, all in one lane mode
  task automatic alu_only(int ctx, int position, int op, int shift, int mode);
    int ops [4];
    int shifts [4];
    for (int k = 0; k < 4; k++) begin
      ops[k]    = (k == position) ? op : OP_PASSA;
      shifts[k] = (k == position) ? shift : 0;
    end
    set_cfg(11*ctx+1, alu_word(ops[0], shifts[0], ops[1], shifts[1], ops[2], shifts[2], ops[3], shifts[3]));
    set_cfg(11*ctx+2, unit_word(mode, 0, 0, 0, 0, 0));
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
    set_cfg(4, post_word(2, shift, saturate));
    set_reg(1, value);
    run_op(exec_uop(0, 16'h0), got);
    check(name, got, want);
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  logic [31:0] value;
  int          random_ops;
  logic [31:0] send_alu_3;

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
    pre_issue    = 1'b0;
    pre_uop      = '0;
    pre_enable   = '0;
    window_a     = '0;
    window_b     = '0;
    window_mode  = '0;
    link_head    = '0;
    for (int i = 0; i < 44; i++) begin
      model_cfg[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      model_reg[i] = '0;
    end
    for (int k = 2; k <= 6; k++) begin
      pipe[k].valid = 1'b0;
    end
    send_alu_3 = destination_word(SRC_POST, SRC_POST, SRC_ALU_3, SRC_POST, 1, SRC_POST, SRC_POST);

    // Reset
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    check("reset push_valid", 32'(push_valid), 32'h0);
    check("reset send_value", send_value[0], 32'h0);
    check("reset r0", dut.registers[0], 32'h0);

    // ALU known answers, operands r1 and r2, read from ALU 3 on send 0
    configure(0, select_word(1, 2, 0, 0, 0), 32'h0, 32'h0, post_word(2, 0, 0), send_alu_3);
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

    // Each ALU takes the immediate by its own lane mode: ALU 0 in one lane,
    // ALU 1 in two lanes
    configure(0, select_word(SEL_IMM, SEL_ZERO, SEL_IMM, 0, 0), alu_word(OP_PASSA, 0, OP_PASSB, 0, 0, 0, 0, 0),
              {24'h0, 2'd0, 2'd0, 2'd1, 2'd0}, post_word(0, 0, 0), destination_word(0, 0, SRC_ALU_1, 0, 1, 0, 0));
    run_op(exec_uop(0, 16'hFFFE), value);
    check("IMM in two-lane ALU 1", value, 32'h0000FFFE);
    set_cfg(1, alu_word(OP_PASSA, 0, OP_PASSA, 0, 0, 0, 0, 0));
    run_op(exec_uop(0, 16'hFFFE), value);
    check("IMM in one-lane ALU 0", value, 32'hFFFFFFFE);

    // Window taps, LINK0 and LINK1 with their reads and directions
    window_a = make_window(8'd1, 8'd2, 8'd3, 8'd4, 8'd200, 8'd6, 8'd7, 8'd8, 8'd9);
    window_b = make_window(8'd10, 8'd20, 8'd30, 8'd40, 8'd50, 8'd60, 8'd70, 8'd80, 8'd100);
    configure(0, select_word(16 + 4, 25 + 8, 0, 0, 0), alu_word(OP_ADD, 0, 0, 0, 0, 0, 0, 0), 32'h0, post_word(0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("w11 + v22", value, 32'd300);
    link_head[0] = 32'hCAFE0001;
    link_head[1] = 32'h00BEEF00;
    configure(0, select_word(SEL_LINK, SEL_LINK_1, 0, 0, 0), alu_word(OP_OR, 0, 0, 0, 0, 0, 0, 0),
              unit_word(0, 0, 0, 0, 0, 0, 0, 0, 3), post_word(0, 0, 0, 0, 5, 6), destination_word(0, 0, 0, 0, 2, 0, 0));
    probe(exec_uop(0, 16'h0));
    check("reads_link LINK0 and LINK1", 32'(reads_link), 32'h3);
    check("LINK0 direction", 32'(link_dir[0]), 32'd3);
    check("LINK1 direction", 32'(link_dir[1]), 32'd5);
    check("send directions", {send_dir[1], send_dir[0]}, {26'd0, 3'd2, 3'd6});
    run_op(exec_uop(0, 16'h0), value);
    check("LINK0 | LINK1", value, 32'hCAFEEF01);
    configure(0, select_word(1, 0, 0, 0, SEL_LINK), alu_word(0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0),
              unit_word(0, SEL_LINK_1, 0, 0, 0, 0), post_word(0, 0, 0));
    probe(exec_uop(0, 16'h0));
    check("reads_link replaced B3 and idle multiplier", 32'(reads_link), 32'h0);
    set_cfg(2, unit_word(0, SEL_LINK_1, 0, 1, 0, 0));
    probe(exec_uop(0, 16'h0));
    check("reads_link LINK1 at 16x16 operand A", 32'(reads_link), 32'h2);
    set_cfg(2, unit_word(0, SEL_LINK_1, 0, 1, 0, 0, 1));
    probe(exec_uop(0, 16'h0));
    check("reads_link operand A from ALU 0", 32'(reads_link), 32'h0);
    set_cfg(2, unit_word(0, 0, SEL_LINK, 2, 0, 0));
    set_cfg(3, lane_word(4, 4, 4, 4, 0, 0, 0, 4, 4'b0111, 0));
    probe(exec_uop(0, 16'h0));
    check("reads_link lane B select on an off lane", 32'(reads_link), 32'h0);
    set_cfg(3, lane_word(4, 4, 4, 4, 0, 0, 0, 4, 4'b1000, 0));
    probe(exec_uop(0, 16'h0));
    check("reads_link lane B select", 32'(reads_link), 32'h1);
    set_cfg(3, 32'h0);
    set_cfg(2, 32'h0);
    set_cfg(10, kernel_word(7, 1, 0, 0));
    probe(exec_uop(0, 16'h0));
    check("reads_link PK3 in mode 7", 32'(reads_link), 32'h1);
    set_cfg(10, 32'h0);

    // Packed operands: tap pairs, PK0 lanes w11 + v22 and w00 - v00, PK3 lanes with zero taps
    configure(0, select_word(SEL_PK0, SEL_ZERO, 0, 0, 0), 32'h0, 32'h0, post_word(0, 0, 0));
    set_cfg(7, {pack_lane(0, 9, 1), pack_lane(4, 17, 0)});
    set_cfg(10, {pack_lane(18, 4, 1), pack_lane(31, 12, 0)});
    run_op(exec_uop(0, 16'h0), value);
    check("PK0", value, 32'hFFF7012C);
    set_cfg(0, select_word(SEL_PK0 + 3, SEL_ZERO, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("PK3 with zero taps", value, 32'hFF380028);

    // Window kernels. Window A has gx = 8, gy = -24.
    window_a = make_window(8'd7, 8'd8, 8'd9, 8'd4, 8'd5, 8'd6, 8'd1, 8'd2, 8'd3);
    set_cfg(0, select_word(SEL_PK0, SEL_ZERO, 0, 0, 0));
    set_cfg(7, kernel_word(1, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 1 gx, gy", value, 32'hFFE80008);
    set_cfg(7, kernel_word(1, 0, 1, 3));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 1 right shift 3", value, 32'hFFFD0001);
    set_cfg(7, kernel_word(2, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 2 |gx|, |gy|", value, 32'h00180008);
    set_cfg(7, kernel_word(3, 0, 0, 1));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 3 |gy|, |gx| left 1", value, 32'h00100030);
    set_cfg(7, kernel_word(4, 0, 1, 2));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 4 magnitude right 2", value, 32'h00000008);
    set_cfg(7, kernel_word(5, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 5 opposite signs", value, 32'h00000001);
    window_a = make_window(8'd9, 8'd8, 8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1);
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 5 same signs", value, 32'h00000000);
    window_b = {9{8'h3F}};
    window_mode = 6'b100000;
    set_cfg(7, kernel_word(6, 1, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 6 split sums", value, 32'h001B0087);
    window_b = {9{8'hF2}};
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 6 split, negative high nibbles", value, 32'hFFF70012);
    window_mode = 6'b000000;
    window_b = {9{8'd10}};
    link_head[0] = 32'h12345625;
    set_cfg(7, kernel_word(7, 1, 0, 1));
    run_op(exec_uop(0, 16'h0), value);
    check("kernel 7 sum plus and minus LINK0 byte, left 1", value, 32'h006A00FE);

    // Multiplier, 16x16, from the crossbar or ALU 0
    configure(0, select_word(1, 0, 0, 0, 0), 32'h0, unit_word(0, 3, 4, 1, 0, 0), post_word(3, 0, 0));
    set_reg(3, 32'hFFFF8000);
    set_reg(4, 32'h12347FFF);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 16x16 signed", value, 32'hC0008000);
    set_reg(1, 32'h00000003);
    set_cfg(2, unit_word(0, 3, 4, 1, 0, 0, 1, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 16x16 A from ALU 0", value, 32'h00017FFD);

    // Four lanes with byte selects, shifts, negation and lane saturation. The
    // first PE's four-lane mode: selects 4 to 7, one shift, 8-bit saturation.
    set_cfg(2, unit_word(0, 3, 4, 2, 1, 0));
    set_cfg(3, lane_word(4, 5, 6, 7, 4, 5, 6, 7, 4'hF, 0));
    set_cfg(4, post_word(3, 0, 0, 2));
    set_reg(3, 32'h8064F60A);
    set_reg(4, 32'h80640A0A);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 4x8 signed shift 2", value, 32'h7F7FE719);
    set_cfg(2, unit_word(0, 3, 4, 2, 0, 0));
    set_cfg(4, post_word(3, 0, 0, 4));
    set_reg(3, 32'h000310FF);
    set_reg(4, 32'h070510FF);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL 4x8 unsigned shift 4", value, 32'h000010FF);
    set_cfg(2, unit_word(0, 3, 4, 0, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("MUL off", value, 32'h0);

    // Harris products: Ix = 16 in byte 0 and Iy = -16 in byte 2 of r3.
    // Lane 1 Iy x Iy >> 8 unsigned 4-bit, lane 2 Ix x Iy >> 9 signed 4-bit,
    // lane 3 Ix x Ix >> 8 unsigned 4-bit, lane 0 off.
    set_reg(3, 32'hFFF00010);
    set_cfg(2, unit_word(0, 3, 3, 2, 1, 0));
    set_cfg(3, lane_word(0, 6, 4, 4, 0, 6, 6, 4, 4'b1110, 0));
    set_cfg(4, {post_word(3, 0, 0)} | 32'h00008980);
    set_cfg(5, destination_word(0, 0, 0, 0, 1, 0, 0, 8'b01_10_01_00));
    run_op(exec_uop(0, 16'h0), value);
    check("MUL Harris product lanes", value, 32'h01FF0100);
    set_reg(3, 32'h00400040);
    set_cfg(3, lane_word(4, 4, 4, 4, 4, 4, 4, 4, 4'b1111, 4'b0110));
    set_cfg(4, post_word(3, 0, 0, 4));
    set_cfg(5, destination_word(0, 0, 0, 0, 1, 0, 0, 8'b00_00_10_01));
    run_op(exec_uop(0, 16'h0), value);
    check("MUL negated lanes, 4-bit saturation", value, 32'h7F80F80F);
    set_cfg(3, lane_word(0, 1, 2, 3, 4, 4, 4, 4, 4'b1111, 0));
    set_cfg(4, post_word(3, 0, 0, 0));
    set_cfg(5, destination_word(0, 0, 0, 0, 1, 0, 0, 0));
    set_cfg(1, alu_word(OP_ADD, 0, 0, 0, 0, 0, 0, 0));
    set_reg(1, 32'h04030201);
    set_reg(2, 32'h00000000);
    set_reg(3, 32'h00000003);
    run_op(exec_uop(0, 16'h0), value);
    check("MUL A bytes from ALU 0", value, 32'h0C090603);

    // ALU 3 with A from the product and B from the product or the sorter
    set_cfg(5, send_alu_3);
    set_cfg(1, alu_word(OP_PASSA, 0, 0, 0, 0, 0, OP_HADD, 3, 1, 0, 0));
    set_cfg(2, unit_word(2, 3, 3, 2, 1, 0));
    set_cfg(0, select_word(1, 0, 0, 0, 5));
    set_cfg(3, lane_word(4, 5, 6, 7, 4, 5, 6, 7, 4'b0111, 0));
    set_reg(3, 32'h00030201);
    set_reg(5, 32'h00000005);
    run_op(exec_uop(0, 16'h0), value);
    check("ALU 3 HADD of the product, B shifted", value, 32'd54);
    set_cfg(1, alu_word(OP_PASSA, 0, 0, 0, OP_PASSA, 0, OP_ADD, 1, 0, 1, 0));
    set_cfg(2, unit_word(0, 3, 3, 1, 0, 0));
    set_reg(1, 32'd1000);
    set_reg(3, 32'hFFFFFFFD);
    run_op(exec_uop(0, 16'h0), value);
    check("ALU 3 B from the product", value, 32'd1018);
    window_a = make_window(8'd9, 8'd1, 8'd8, 8'd2, 8'd7, 8'd3, 8'd6, 8'd4, 8'd5);
    set_cfg(1, alu_word(OP_PASSA, 0, 0, 0, 0, 0, OP_ADD, 1, 0, 0, 1));
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 1));
    set_reg(1, 32'd7);
    run_op(exec_uop(0, 16'h0), value);
    check("ALU 3 B from the sorter", value, 32'd17);

    // Sorter: median of A and B, suppression on 6 bits, coded suppression and
    // local maximum with the double threshold (THRESH0 r14, THRESH1 r15)
    window_b = make_window(8'd200, 8'd200, 8'd10, 8'd10, 8'd10, 8'd200, 8'd0, 8'd255, 8'd100);
    configure(0, select_word(1, 0, 0, 0, 0), 32'h0, unit_word(0, 0, 0, 0, 0, 1), post_word(4, 0, 0),
              destination_word(0, 0, SRC_SORTER, 0, 1, 0, 0));
    run_op(exec_uop(0, 16'h0), value);
    check("median A", value, 32'd5);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 2));
    run_op(exec_uop(0, 16'h0), value);
    check("median B", value, 32'd100);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 3));
    window_a = make_window(8'h00, 8'h00, 8'h00, {6'd39, 2'd3}, {6'd40, 2'd0}, {6'd40, 2'd1}, 8'h00, 8'h00, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("suppression kept", value, 32'd40);
    window_a = make_window({6'd5, 2'd0}, 8'h00, 8'h00, 8'h00, {6'd6, 2'd3}, 8'h00, 8'h00, 8'h00, {6'd7, 2'd0});
    run_op(exec_uop(0, 16'h0), value);
    check("suppression diagonal", value, 32'd0);
    set_reg(14, 32'd10);
    set_reg(15, 32'd20);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 4));
    window_a = make_window(8'h00, {5'd30, 3'd0}, 8'h00, {5'd12, 3'd0}, {5'd12, 3'b100}, {5'd12, 3'd0}, 8'h00, {5'd30, 3'd0}, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("coded h: equal first neighbour suppresses", value, 32'd0);
    window_a = make_window(8'h00, {5'd30, 3'd0}, 8'h00, {5'd11, 3'd0}, {5'd12, 3'b100}, {5'd12, 3'd0}, 8'h00, {5'd30, 3'd0}, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("coded h kept between THRESH0 and THRESH1", value, 32'd128);
    window_a = make_window(8'h00, {5'd30, 3'd0}, 8'h00, {5'd11, 3'd0}, {5'd12, 3'b110}, {5'd12, 3'd0}, 8'h00, {5'd30, 3'd0}, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("coded h wins over v", value, 32'd128);
    window_a = make_window(8'h00, {5'd3, 3'd0}, 8'h00, {5'd31, 3'd0}, {5'd25, 3'b011}, 8'h00, 8'h00, {5'd25, 3'd0}, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("coded v kept at THRESH1", value, 32'd255);
    window_a = make_window({5'd31, 3'd0}, 8'h00, {5'd9, 3'd0}, 8'h00, {5'd9, 3'b001}, 8'h00, {5'd2, 3'd0}, 8'h00, 8'h00);
    run_op(exec_uop(0, 16'h0), value);
    check("coded d kept below THRESH0", value, 32'd0);
    window_a = make_window({5'd19, 3'd0}, 8'h00, {5'd31, 3'd0}, 8'h00, {5'd20, 3'b000}, 8'h00, {5'd31, 3'd0}, 8'h00, {5'd20, 3'd0});
    run_op(exec_uop(0, 16'h0), value);
    check("coded diagonal w00, w22 kept", value, 32'd255);
    set_cfg(2, unit_word(0, 0, 0, 0, 0, 5));
    window_a = make_window(8'd3, 8'd12, 8'd0, 8'd12, 8'd12, 8'd1, 8'd5, 8'd7, 8'd11);
    run_op(exec_uop(0, 16'h0), value);
    check("local maximum with equal taps", value, 32'd128);
    window_a = make_window(8'd3, 8'd12, 8'd0, 8'd13, 8'd12, 8'd1, 8'd5, 8'd7, 8'd11);
    run_op(exec_uop(0, 16'h0), value);
    check("local maximum beaten", value, 32'd0);
    window_a = make_window(8'd3, 8'd2, 8'd0, 8'd1, 8'd9, 8'd1, 8'd5, 8'd7, 8'd4);
    run_op(exec_uop(0, 16'h0), value);
    check("local maximum below THRESH0", value, 32'd0);

    // Post stage rounding and saturation, ALU 3 as the post source
    configure(0, select_word(1, 0, 0, 0, 0), 32'h0, 32'h0, post_word(2, 0, 0));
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
    post_case("u4 high",             32'd20,       0, 4, 32'd15);
    post_case("u4 negative",         32'hFFFFFFFD, 0, 4, 32'd0);
    post_case("round 29 >> 1 to 15", 32'd29,       1, 4, 32'd15);
    post_case("round 31 >> 1 to u4", 32'd31,       1, 4, 32'd15);
    post_case("u4 in range",         32'd9,        0, 4, 32'd9);

    // Destinations: each takes its own source and field
    configure(0, select_word(1, 2, 3, 0, 0), alu_word(OP_ADD, 0, OP_ADD, 0, OP_SHL, 4, OP_PASSA, 0), 32'h0, post_word(0, 1, 0),
              destination_word(SRC_ALU_2, SRC_POST, SRC_ALU_1, SRC_ALU_3, 1, SRC_ALU_1, SRC_ALU_2));
    set_cfg(6, {8'h00, 2'd2, 3'd5, 3'd1, 8'h00, 2'd1, 3'd0, 3'd7});
    set_reg(1, 32'h12345678);
    set_reg(2, 32'h00000001);
    set_reg(3, 32'h10000000);
    issue_op(exec_uop(0, 16'h0));
    idle(7);
    #1;
    check("push takes the low half of ALU 2", 32'(push_value), 32'h6790);
    check("send 0 takes ALU 1", send_value[0], 32'h22345679);
    check("send 1 takes ALU 3", send_value[1], 32'h23456790);
    check("pack 0 nibble at offset 7", 32'(pack_element[0]), 32'h2);
    check("pack 1 nibbles at offsets 1 and 5", 32'(pack_element[1]), 32'h49);
    check("pack element sizes", 32'(pack_four_bit), 32'b01);
    idle(1);

    // Write-back latency: micro-op 0 writes r5, micro-ops 1 to 6 read it
    configure(0, select_word(5, 0, 0, 0, 0), 32'h0, 32'h0, post_word(0, 0, 0));
    configure(1, select_word(SEL_IMM, 0, 0, 0, 0), 32'h0, 32'h0, post_word(0, 0, 0));
    set_reg(5, 32'd11);
    observed.delete();
    issue_op(exec_uop(1, 16'd77) | UOP_WB_EN | (64'd5 << 20));
    for (int i = 1; i <= 6; i++) begin
      issue_op(exec_uop(0, 16'h0));
    end
    idle(6);
    check("write-back latency outputs", observed.size(), 7);
    for (int i = 1; i <= 6; i++) begin
      check($sformatf("write-back seen by micro-op %0d", i), observed[i], (i == 6) ? 32'd77 : 32'd11);
    end

    // SETR and write-back to one register in one cycle
    issue_op(exec_uop(1, 16'd123) | UOP_WB_EN | (64'd6 << 20));
    idle(5);
    set_reg(6, 32'd999);
    run_op(exec_uop(0, 16'h0), value);
    check("write-back wins over SETR", dut.registers[6], 32'd123);

    // CFG write after issue leaves the issued micro-op alone
    configure(2, select_word(SEL_IMM, SEL_IMM, 0, 0, 0), alu_word(OP_ADD, 0, 0, 0, 0, 0, 0, 0), 32'h0, post_word(0, 0, 0));
    issue_op(exec_uop(2, 16'd21));
    set_cfg(23, alu_word(OP_SUB, 0, 0, 0, 0, 0, 0, 0));
    idle(7);
    check("CFG after issue", observed[$], 32'd42);

    // Compute-valid clear: no output, no write-back
    set_reg(7, 32'd5);
    issue_op((exec_uop(1, 16'd9) & ~(64'h1 << 57)) | UOP_WB_EN | (64'd7 << 20));
    idle(7);
    check("cv clear keeps r7", dut.registers[7], 32'd5);

    // Enables: each destination acts only when its enable is set
    for (int k = 0; k < 32; k++) begin
      issue_op(exec_uop(1, 16'(k)), 7'($urandom) & EN_ALL);
    end
    idle(7);

    // Every ALU op in every lane mode at every chain position, random operands
    configure(3, select_word(1, 2, 3, 4, 5), 32'h0, 32'h0, post_word(2, 0, 0));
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
    idle(7);

    // Random multiplier, kernel and sorter traffic
    for (int trial = 0; trial < 600; trial++) begin
      window_a    = 72'({$urandom, $urandom, $urandom});
      window_b    = 72'({$urandom, $urandom, $urandom});
      window_mode = 6'($urandom);
      link_head   = {random_word(), random_word()};
      if (trial % 2 == 0) begin
        for (int k = 0; k < 9; k++) begin
          window_a[8*k +: 8] = 8'($urandom_range(0, 3) << 6) | 8'($urandom_range(0, 7));
        end
      end
      set_reg(1, random_word());
      set_reg(2, random_word());
      set_cfg(11*3+2, {1'b0, 3'($urandom), 3'($urandom_range(0, 7)), 3'($urandom), 2'($urandom), 6'($urandom_range(0, 41)),
                       6'($urandom_range(0, 41)), 8'($urandom)});
      set_cfg(11*3+3, $urandom);
      set_cfg(11*3+4, $urandom);
      set_cfg(11*3+5, $urandom);
      set_cfg(11*3+6, $urandom);
      set_cfg(11*3+7 + $urandom_range(0, 3), $urandom);
      issue_op(exec_uop(3, 16'($urandom)), 7'($urandom));
    end
    idle(7);

    // Fully random traffic: configuration, registers and micro-ops interleaved
    random_ops = 0;
    for (int i = 0; i < 44; i++) begin
      set_cfg(i, $urandom);
    end
    for (int t = 0; t < 30000; t++) begin
      window_a    = 72'({$urandom, $urandom, $urandom});
      window_b    = 72'({$urandom, $urandom, $urandom});
      link_head   = {random_word(), random_word()};
      if ($urandom_range(0, 63) == 0) begin
        window_mode = 6'($urandom);
      end
      if ($urandom_range(0, 15) == 0) begin
        cfg_write = 1'b1;
        cfg_index = 6'($urandom_range(0, 63));
        cfg_data  = $urandom;
        if ($urandom_range(0, 1) == 0) begin
          cfg_data[5:0] = 6'($urandom_range(0, 42));
        end
      end
      if ($urandom_range(0, 7) == 0) begin
        reg_write = 1'b1;
        reg_index = 4'($urandom);
        reg_data  = random_word();
      end
      pre_uop    = {$urandom, $urandom};
      pre_enable = 7'($urandom);
      pre_uop[63:60] = 4'h1;
      pre_uop[57]    = ($urandom_range(0, 7) != 0);
      if ($urandom_range(0, 3) != 0) begin
        pre_issue = 1'b1;
        random_ops++;
      end
      cycle();
    end
    idle(7);

    $display("random micro-ops issued: %0d", random_ops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
