// ============================================================================
// vpa_tb_program.sv  Micro-op assembler and testbench programs
// ============================================================================

package vpa_tb_program;

  // ==========================================================================
  // Codes
  // ==========================================================================

  // Micro-op kinds
  localparam int KIND_NOP    = 4'h0;
  localparam int KIND_EXEC   = 4'h1;
  localparam int KIND_CFG    = 4'h2;
  localparam int KIND_SETR   = 4'h3;
  localparam int KIND_LBRUN  = 4'h4;
  localparam int KIND_CLRERR = 4'h5;
  localparam int KIND_LOOP   = 4'h8;
  localparam int KIND_MASK   = 4'h9;
  localparam int KIND_LOAD   = 4'hA;
  localparam int KIND_WAITLB = 4'hB;
  localparam int KIND_AHEAD  = 4'hC;
  localparam int KIND_HALT   = 4'hF;

  // Crossbar operands
  localparam int OP_R0    = 0;
  localparam int OP_W00   = 16;
  localparam int OP_W01   = 17;
  localparam int OP_W02   = 18;
  localparam int OP_W10   = 19;
  localparam int OP_W11   = 20;
  localparam int OP_W12   = 21;
  localparam int OP_W20   = 22;
  localparam int OP_W21   = 23;
  localparam int OP_W22   = 24;
  localparam int OP_V00   = 25;
  localparam int OP_V11   = 29;
  localparam int OP_IMM   = 34;
  localparam int OP_LINK0 = 35;
  localparam int OP_PK0   = 36;
  localparam int OP_PK1   = 37;
  localparam int OP_PK2   = 38;
  localparam int OP_PK3   = 39;
  localparam int OP_ZERO  = 40;
  localparam int OP_LINK1 = 41;

  // Taps of a tap-pair packed operand
  localparam int TAP_A    = 0;
  localparam int TAP_B    = 9;
  localparam int TAP_ZERO = 18;

  // Window kernels of a packed operand (0 is a tap pair)
  localparam int KERNEL_PAIR      = 0;
  localparam int KERNEL_GRADIENT  = 1;
  localparam int KERNEL_ABS       = 2;
  localparam int KERNEL_ABS_SWAP  = 3;
  localparam int KERNEL_MAGNITUDE = 4;
  localparam int KERNEL_DIAGONAL  = 5;
  localparam int KERNEL_SUMS      = 6;
  localparam int KERNEL_TRACE     = 7;

  // ALU operations
  localparam int ALU_PASSA   = 0;
  localparam int ALU_ADD     = 1;
  localparam int ALU_SUB     = 2;
  localparam int ALU_RSUB    = 3;
  localparam int ALU_AND     = 4;
  localparam int ALU_OR      = 5;
  localparam int ALU_XOR     = 6;
  localparam int ALU_MIN     = 7;
  localparam int ALU_MAX     = 8;
  localparam int ALU_ABSDIFF = 9;
  localparam int ALU_SHR     = 10;
  localparam int ALU_SHL     = 11;
  localparam int ALU_ABS     = 12;
  localparam int ALU_GT      = 13;
  localparam int ALU_PASSB   = 14;
  localparam int ALU_HADD    = 15;

  // Lane modes
  localparam int LANES_ONE  = 0;
  localparam int LANES_TWO  = 1;
  localparam int LANES_FOUR = 2;

  // Multiplier modes, byte selects and lane saturation
  localparam int MUL_OFF  = 0;
  localparam int MUL_WIDE = 1;
  localparam int MUL_FOUR = 2;

  localparam int BYTE_ALU0    = 0;
  localparam int BYTE_OPERAND = 4;

  localparam int LANE_SAT_8  = 0;
  localparam int LANE_SAT_U4 = 1;
  localparam int LANE_SAT_S4 = 2;

  // Sorter modes
  localparam int SORT_OFF       = 0;
  localparam int SORT_MEDIAN_A  = 1;
  localparam int SORT_MEDIAN_B  = 2;
  localparam int SORT_SUPPRESS  = 3;
  localparam int SORT_CODED     = 4;
  localparam int SORT_LOCAL_MAX = 5;

  // Post source and saturation
  localparam int POST_ALU1    = 0;
  localparam int POST_ALU2    = 1;
  localparam int POST_ALU3    = 2;
  localparam int POST_PRODUCT = 3;
  localparam int POST_SORTER  = 4;

  localparam int SAT_NONE = 0;
  localparam int SAT_U8   = 1;
  localparam int SAT_S8   = 2;
  localparam int SAT_U16  = 3;
  localparam int SAT_U4   = 4;

  // Destination sources
  localparam int SRC_POST    = 0;
  localparam int SRC_ALU1    = 1;
  localparam int SRC_ALU2    = 2;
  localparam int SRC_ALU3    = 3;
  localparam int SRC_PRODUCT = 4;
  localparam int SRC_SORTER  = 5;
  localparam int SRC_ZERO    = 6;

  // Pack elements
  localparam int PACK_BYTE   = 0;
  localparam int PACK_NIBBLE = 1;
  localparam int PACK_TWO    = 2;

  // Line-store operations
  localparam int LS_FREE   = 0;
  localparam int LS_READ   = 1;
  localparam int LS_WRITE1 = 2;
  localparam int LS_WRITE0 = 3;

  localparam int LANE_NONE = 7;

  // Word counter in a line-store entry
  localparam int WADD_NONE = 0;
  localparam int WADD_ON   = 1;
  localparam int WADD_WRAP = 2;
  localparam int WADD_HALF = 3;

  // Link directions
  localparam int DIR_N  = 0;
  localparam int DIR_NE = 1;
  localparam int DIR_E  = 2;
  localparam int DIR_SE = 3;
  localparam int DIR_S  = 4;
  localparam int DIR_SW = 5;
  localparam int DIR_W  = 6;
  localparam int DIR_NW = 7;

  // Tile state registers
  localparam int STATE_AG0    = 0;
  localparam int STATE_WCNT   = 4;
  localparam int STATE_MASK   = 5;
  localparam int STATE_WINDOW = 6;
  localparam int STATE_TABLES = 7;

  // Window register bits
  localparam int WINDOW_A_NIBBLES = 1 << 0;
  localparam int WINDOW_A_SPLIT   = 1 << 1;
  localparam int WINDOW_B_NIBBLES = 1 << 4;
  localparam int WINDOW_B_SPLIT   = 1 << 5;

  // Configuration indices
  localparam int CFG_CONTEXT_WORDS = 11;
  localparam int CFG_LS_TABLE      = 44;
  localparam int CFG_EN_TABLE      = 60;
  localparam int TABLE_ENTRIES     = 16;

  // ==========================================================================
  // EXEC micro-op
  // ==========================================================================

  // With from_table set, the word carries ls_code and en_code in place of the
  // fields that a tile in table mode takes from its slot tables
  typedef struct {
    bit from_table;
    int ctx;
    bit cv;
    int ls_op;
    int ls_lane;
    int ls_ag;
    int ls_row;
    int ls_word;
    bit ls_wadd;
    int win_adv_a;
    int win_adv_b;
    int win_pos;
    bit rx_pop0;
    bit rx_pop1;
    bit send0;
    bit send1;
    bit wcnt_inc;
    bit row_end;
    bit res_push;
    bit wb_en;
    int wb_reg;
    bit pack0;
    bit pack1;
    bit seq_wait;
    bit lsw_slot;
    int ls_code;
    int en_code;
    int imm;
  } exec_t;

  function automatic exec_t exec_blank();
    exec_t e;
    e.from_table = 0;
    e.ctx = 0;
    e.cv = 0;
    e.ls_op = LS_FREE;
    e.ls_lane = LANE_NONE;
    e.ls_ag = 0;
    e.ls_row = 0;
    e.ls_word = 0;
    e.ls_wadd = 0;
    e.win_adv_a = 0;
    e.win_adv_b = 0;
    e.win_pos = 0;
    e.rx_pop0 = 0;
    e.rx_pop1 = 0;
    e.send0 = 0;
    e.send1 = 0;
    e.wcnt_inc = 0;
    e.row_end = 0;
    e.res_push = 0;
    e.wb_en = 0;
    e.wb_reg = 0;
    e.pack0 = 0;
    e.pack1 = 0;
    e.seq_wait = 0;
    e.lsw_slot = 0;
    e.ls_code = 0;
    e.en_code = 0;
    e.imm = 0;
    return e;
  endfunction

  function automatic logic [63:0] encode_exec(exec_t e);
    logic [63:0] w;
    w = '0;
    w[63:60] = 4'(KIND_EXEC);
    w[59:58] = 2'(e.ctx);
    w[57] = e.cv;
    if (e.from_table) begin
      w[56:53] = 4'(e.ls_code);
      w[52:49] = 4'(e.en_code);
    end else begin
      w[56:55] = 2'(e.ls_op);
      w[54:52] = 3'(e.ls_lane);
      w[51:50] = 2'(e.ls_ag);
      w[49:47] = 3'(e.ls_row);
      w[46:41] = 6'(e.ls_word);
      w[40] = e.ls_wadd;
      w[39:38] = 2'(e.win_adv_a);
      w[37:36] = 2'(e.win_adv_b);
      w[31] = e.rx_pop0;
      w[30] = e.rx_pop1;
      w[29] = e.send0;
      w[28] = e.send1;
      w[25] = e.res_push;
      w[19] = e.pack0;
      w[18] = e.pack1;
    end
    w[35:32] = 4'(e.win_pos);
    w[27] = e.wcnt_inc;
    w[26] = e.row_end;
    w[24] = e.wb_en;
    w[23:20] = 4'(e.wb_reg);
    w[17] = e.seq_wait;
    w[16] = e.lsw_slot;
    w[15:0] = 16'(e.imm);
    return w;
  endfunction

  // ==========================================================================
  // Context
  // ==========================================================================

  // A packed operand is a tap pair (kernel 0: lane l is tap p[l] plus or
  // minus tap q[l]) or a window kernel, shifted in each lane
  typedef struct {
    int kernel;
    int window;
    int shift;
    bit right;
    int p[2];
    int q[2];
    bit subtract[2];
  } packed_t;

  // Pack field: nibble offsets x and y, element PACK_BYTE, PACK_NIBBLE or PACK_TWO
  typedef struct {
    int x;
    int y;
    int element;
  } field_t;

  typedef struct {
    int      a_sel;
    int      b_sel[4];
    int      alu_op[4];
    int      alu_shift[4];
    int      alu_lanes[4];
    bit      alu3_a_product;
    bit      alu3_b_product;
    bit      alu3_b_sorter;
    int      mul_a_sel;
    int      mul_b_sel;
    int      mul_mode;
    bit      mul_signed;
    bit      mul_a_alu0;
    bit      mul_b_alu0;
    int      byte_a[4];
    int      byte_b[4];
    bit      lane_on[4];
    bit      lane_negate[4];
    int      lane_shift[4];
    int      lane_sat[4];
    int      sorter;
    int      post_source;
    int      post_shift;
    int      post_sat;
    int      link0_dir;
    int      link1_dir;
    int      send0_dir;
    int      send1_dir;
    int      push_source;
    int      wb_source;
    int      send0_source;
    int      send1_source;
    int      pack0_source;
    int      pack1_source;
    field_t  pack_field[2];
    packed_t pk[4];
  } context_t;

  function automatic packed_t packed_blank();
    packed_t k;
    k.kernel = KERNEL_PAIR;
    k.window = 0;
    k.shift = 0;
    k.right = 0;
    for (int lane = 0; lane < 2; lane++) begin
      k.p[lane] = TAP_ZERO;
      k.q[lane] = TAP_ZERO;
      k.subtract[lane] = 0;
    end
    return k;
  endfunction

  function automatic packed_t window_kernel(int kernel, int window, int shift = 0, bit right = 0);
    packed_t k;
    k = packed_blank();
    k.kernel = kernel;
    k.window = window;
    k.shift = shift;
    k.right = right;
    return k;
  endfunction

  // Every lane of the multiplier takes byte i of both operands, as the
  // first PE's four-lane mode did
  function automatic context_t context_blank();
    context_t c;
    c.a_sel = OP_ZERO;
    for (int k = 0; k < 4; k++) begin
      c.b_sel[k] = OP_ZERO;
      c.alu_op[k] = ALU_PASSA;
      c.alu_shift[k] = 0;
      c.alu_lanes[k] = LANES_ONE;
      c.byte_a[k] = BYTE_OPERAND + k;
      c.byte_b[k] = BYTE_OPERAND + k;
      c.lane_on[k] = 1;
      c.lane_negate[k] = 0;
      c.lane_shift[k] = 0;
      c.lane_sat[k] = LANE_SAT_8;
      c.pk[k] = packed_blank();
    end
    c.alu3_a_product = 0;
    c.alu3_b_product = 0;
    c.alu3_b_sorter = 0;
    c.mul_a_sel = OP_ZERO;
    c.mul_b_sel = OP_ZERO;
    c.mul_mode = MUL_OFF;
    c.mul_signed = 0;
    c.mul_a_alu0 = 0;
    c.mul_b_alu0 = 0;
    c.sorter = SORT_OFF;
    c.post_source = POST_ALU3;
    c.post_shift = 0;
    c.post_sat = SAT_NONE;
    c.link0_dir = DIR_N;
    c.link1_dir = DIR_N;
    c.send0_dir = DIR_N;
    c.send1_dir = DIR_S;
    c.push_source = SRC_POST;
    c.wb_source = SRC_POST;
    c.send0_source = SRC_POST;
    c.send1_source = SRC_POST;
    c.pack0_source = SRC_POST;
    c.pack1_source = SRC_POST;
    for (int n = 0; n < 2; n++) begin
      c.pack_field[n].x = 0;
      c.pack_field[n].y = 0;
      c.pack_field[n].element = PACK_BYTE;
    end
    return c;
  endfunction

  function automatic void set_lanes(ref context_t c, input int lanes);
    for (int k = 0; k < 4; k++)
      c.alu_lanes[k] = lanes;
  endfunction

  // One lane shift for all four lanes, as the first PE had
  function automatic void set_lane_shift(ref context_t c, input int shift);
    for (int k = 0; k < 4; k++)
      c.lane_shift[k] = shift;
  endfunction

  function automatic void set_packed(ref context_t c, input int index, input int lane, input int p,
                                     input int q, input bit subtract);
    c.pk[index].kernel = KERNEL_PAIR;
    c.pk[index].p[lane] = p;
    c.pk[index].q[lane] = q;
    c.pk[index].subtract[lane] = subtract;
  endfunction

  // Multiplier lane: byte selects, shift, negation and saturation
  function automatic void set_mul_lane(ref context_t c, input int lane, input int byte_a,
                                       input int byte_b, input int shift, input bit negate = 0,
                                       input int saturation = LANE_SAT_8);
    c.lane_on[lane] = 1;
    c.byte_a[lane] = byte_a;
    c.byte_b[lane] = byte_b;
    c.lane_shift[lane] = shift;
    c.lane_negate[lane] = negate;
    c.lane_sat[lane] = saturation;
  endfunction

  function automatic logic [31:0] packed_word(packed_t k);
    logic [31:0] w;
    w = '0;
    if (k.kernel == KERNEL_PAIR) begin
      for (int lane = 0; lane < 2; lane++)
        w[16 * lane +: 11] = {k.subtract[lane], 5'(k.q[lane]), 5'(k.p[lane])};
    end else begin
      w[31:29] = 3'(k.kernel);
      w[28] = 1'(k.window);
      w[27] = k.right;
      w[26:24] = 3'(k.shift);
    end
    return w;
  endfunction

  function automatic logic [7:0] field_byte(field_t f);
    return {2'(f.element), 3'(f.y), 3'(f.x)};
  endfunction

  function automatic logic [31:0] context_word(context_t c, int index);
    logic [31:0] w;
    w = '0;
    case (index)
      0: begin
        w[5:0] = 6'(c.a_sel);
        for (int k = 0; k < 4; k++)
          w[6 * (k + 1) +: 6] = 6'(c.b_sel[k]);
      end
      1: begin
        for (int k = 0; k < 4; k++)
          w[7 * k +: 7] = {3'(c.alu_shift[k]), 4'(c.alu_op[k])};
        w[28] = c.alu3_a_product;
        w[29] = c.alu3_b_product;
        w[30] = c.alu3_b_sorter;
      end
      2: begin
        for (int k = 0; k < 4; k++)
          w[2 * k +: 2] = 2'(c.alu_lanes[k]);
        w[13:8] = 6'(c.mul_a_sel);
        w[19:14] = 6'(c.mul_b_sel);
        w[21:20] = 2'(c.mul_mode);
        w[22] = c.mul_signed;
        w[23] = c.mul_a_alu0;
        w[24] = c.mul_b_alu0;
        w[27:25] = 3'(c.sorter);
        w[30:28] = 3'(c.link0_dir);
      end
      3: begin
        for (int k = 0; k < 4; k++) begin
          w[3 * k +: 3] = 3'(c.byte_a[k]);
          w[12 + 3 * k +: 3] = 3'(c.byte_b[k]);
          w[24 + k] = c.lane_on[k];
          w[28 + k] = c.lane_negate[k];
        end
      end
      4: begin
        for (int k = 0; k < 4; k++)
          w[4 * k +: 4] = 4'(c.lane_shift[k]);
        w[18:16] = 3'(c.post_source);
        w[22:19] = 4'(c.post_shift);
        w[25:23] = 3'(c.post_sat);
        w[28:26] = 3'(c.link1_dir);
        w[31:29] = 3'(c.send0_dir);
      end
      5: begin
        w[2:0] = 3'(c.push_source);
        w[5:3] = 3'(c.wb_source);
        w[8:6] = 3'(c.send0_source);
        w[11:9] = 3'(c.send1_source);
        w[14:12] = 3'(c.send1_dir);
        w[17:15] = 3'(c.pack0_source);
        w[20:18] = 3'(c.pack1_source);
        for (int k = 0; k < 4; k++)
          w[21 + 2 * k +: 2] = 2'(c.lane_sat[k]);
      end
      6: begin
        w[7:0] = field_byte(c.pack_field[0]);
        w[23:16] = field_byte(c.pack_field[1]);
      end
      default: w = packed_word(c.pk[index - 7]);
    endcase
    return w;
  endfunction

  // ==========================================================================
  // Slot tables
  // ==========================================================================

  typedef struct {
    int ls_op;
    int ls_lane;
    int ls_ag;
    int ls_row;
    int ls_word;
    int ls_wadd;
    int win_adv_a;
    int win_adv_b;
  } ls_entry_t;

  typedef struct {
    bit rx_pop0;
    bit rx_pop1;
    bit send0;
    bit send1;
    bit res_push;
    bit pack0;
    bit pack1;
  } en_entry_t;

  typedef struct {
    ls_entry_t ls[TABLE_ENTRIES];
    en_entry_t en[TABLE_ENTRIES];
  } tables_t;

  function automatic ls_entry_t ls_blank();
    ls_entry_t s;
    s.ls_op = LS_FREE;
    s.ls_lane = LANE_NONE;
    s.ls_ag = 0;
    s.ls_row = 0;
    s.ls_word = 0;
    s.ls_wadd = WADD_NONE;
    s.win_adv_a = 0;
    s.win_adv_b = 0;
    return s;
  endfunction

  function automatic en_entry_t en_blank();
    en_entry_t s;
    s.rx_pop0 = 0;
    s.rx_pop1 = 0;
    s.send0 = 0;
    s.send1 = 0;
    s.res_push = 0;
    s.pack0 = 0;
    s.pack1 = 0;
    return s;
  endfunction

  function automatic tables_t tables_blank();
    tables_t t;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      t.ls[k] = ls_blank();
      t.en[k] = en_blank();
    end
    return t;
  endfunction

  function automatic logic [31:0] ls_entry_word(ls_entry_t s);
    logic [31:0] w;
    w = '0;
    w[1:0] = 2'(s.ls_op);
    w[4:2] = 3'(s.ls_lane);
    w[6:5] = 2'(s.ls_ag);
    w[9:7] = 3'(s.ls_row);
    w[15:10] = 6'(s.ls_word);
    w[17:16] = 2'(s.ls_wadd);
    w[19:18] = 2'(s.win_adv_a);
    w[21:20] = 2'(s.win_adv_b);
    return w;
  endfunction

  function automatic logic [7:0] en_entry_byte(en_entry_t s);
    return {1'b0, s.pack1, s.pack0, s.res_push, s.send1, s.send0, s.rx_pop1, s.rx_pop0};
  endfunction

  // Enable entries 4k to 4k + 3 share CFG word 60 + k
  function automatic logic [31:0] en_table_word(tables_t t, int index);
    logic [31:0] w;
    for (int k = 0; k < 4; k++)
      w[8 * k +: 8] = en_entry_byte(t.en[4 * index + k]);
    return w;
  endfunction

  function automatic bit en_equal(en_entry_t x, en_entry_t y);
    return en_entry_byte(x) == en_entry_byte(y);
  endfunction

  // ==========================================================================
  // Program builder
  // ==========================================================================

  class vpa_program;
    logic [63:0] words[$];
    int base;

    function new(int start = 0);
      base = start;
    endfunction

    function int here();
      return base + words.size();
    endfunction

    function void put(logic [63:0] w);
      words.push_back(w);
    endfunction

    function bit fits();
      return base + words.size() <= 256;
    endfunction

    function void exec(exec_t e);
      put(encode_exec(e));
    endfunction

    function void nop(int count = 1);
      repeat (count) put(64'h0);
    endfunction

    function void cfg(int index, logic [31:0] value);
      put({4'(KIND_CFG), 6'h0, 6'(index), 16'h0, value});
    endfunction

    function void context_word_load(int ctx, context_t c, int index);
      cfg(CFG_CONTEXT_WORDS * ctx + index, context_word(c, index));
    endfunction

    function void context_load(int ctx, context_t c);
      for (int k = 0; k < CFG_CONTEXT_WORDS; k++)
        context_word_load(ctx, c, k);
    endfunction

    function void ls_entry_load(int index, ls_entry_t s);
      cfg(CFG_LS_TABLE + index, ls_entry_word(s));
    endfunction

    // Line-store entries 0 to ls_count - 1 and every enable word
    function void tables_load(tables_t t, int ls_count = TABLE_ENTRIES);
      for (int k = 0; k < ls_count; k++)
        ls_entry_load(k, t.ls[k]);
      for (int k = 0; k < TABLE_ENTRIES / 4; k++)
        cfg(CFG_EN_TABLE + k, en_table_word(t, k));
    endfunction

    function void setr(int index, logic [31:0] value);
      put({4'(KIND_SETR), 8'h0, 4'(index), 16'h0, value});
    endfunction

    function void set_state(int index, logic [31:0] value);
      put({4'(KIND_SETR), 7'h0, 1'b1, 4'(index), 16'h0, value});
    endfunction

    function void set_generator(int index, int row_base, int stride, int rows);
      set_state(STATE_AG0 + index, {13'h0, 3'(rows), 8'(stride), 8'(row_base)});
    endfunction

    function void set_window(int bits);
      set_state(STATE_WINDOW, bits);
    endfunction

    function void table_mode(bit on);
      set_state(STATE_TABLES, on);
    endfunction

    function void lbrun(int last, int iterations, bit counts_row = 0);
      put({4'(KIND_LBRUN), 40'h0, counts_row, 3'(last), 16'(iterations)});
    endfunction

    function void clrerr();
      put({4'(KIND_CLRERR), 60'h0});
    endfunction

    // loop_end fills in the last address
    function int loop(int iterations);
      int index;
      index = words.size();
      put({4'(KIND_LOOP), 36'h0, 8'h0, 16'(iterations)});
      return index;
    endfunction

    // Iterations after the first start at address
    function void loop_start(int index, int address);
      words[index][32] = 1'b1;
      words[index][31:24] = 8'(address);
    endfunction

    function void loop_rearm(int index);
      words[index][33] = 1'b1;
    endfunction

    function void loop_end(int index);
      words[index][23:16] = 8'(here() - 1);
    endfunction

    function void mask(int tiles);
      put({4'(KIND_MASK), 52'h0, 8'(tiles)});
    endfunction

    function void load(int count);
      put({4'(KIND_LOAD), 57'h0, 3'(count - 1)});
    endfunction

    function void waitlb();
      put({4'(KIND_WAITLB), 60'h0});
    endfunction

    function void ahead(int rows);
      put({4'(KIND_AHEAD), 56'h0, 4'(rows)});
    endfunction

    function void halt();
      put({4'(KIND_HALT), 60'h0});
    endfunction
  endclass

  // ==========================================================================
  // Contexts
  // ==========================================================================

  // Rounding comes from the post shift. Window 1 is window B.
  function automatic context_t gauss_context(int window = 0);
    context_t c;
    int tap;
    tap = (window == 1) ? TAP_B : TAP_A;
    c = context_blank();
    set_packed(c, 0, 0, tap + 0, tap + 2, 0);
    set_packed(c, 0, 1, tap + 6, tap + 8, 0);
    set_packed(c, 1, 0, tap + 1, tap + 7, 0);
    set_packed(c, 1, 1, tap + 3, tap + 5, 0);
    set_lanes(c, LANES_TWO);
    c.a_sel = OP_PK0;
    c.b_sel[0] = OP_PK1;
    c.alu_op[0] = ALU_ADD;
    c.alu_shift[0] = 1;
    c.b_sel[1] = (window == 1) ? OP_V11 : OP_W11;
    c.alu_op[1] = ALU_ADD;
    c.alu_shift[1] = 2;
    c.alu_op[2] = ALU_HADD;
    c.alu_op[3] = ALU_PASSA;
    c.post_source = POST_ALU3;
    c.post_shift = 4;
    c.post_sat = SAT_U8;
    return c;
  endfunction

  function automatic context_t median_context(int window = 0);
    context_t c;
    c = context_blank();
    c.sorter = (window == 1) ? SORT_MEDIAN_B : SORT_MEDIAN_A;
    c.post_source = POST_SORTER;
    c.post_sat = SAT_U8;
    return c;
  endfunction

  // Both gradients in two lanes, then absolute values and their sum
  function automatic context_t sobel_context();
    context_t c;
    c = context_blank();
    set_packed(c, 0, 0, TAP_A + 2, TAP_A + 0, 1);
    set_packed(c, 0, 1, TAP_A + 6, TAP_A + 0, 1);
    set_packed(c, 1, 0, TAP_A + 5, TAP_A + 3, 1);
    set_packed(c, 1, 1, TAP_A + 7, TAP_A + 1, 1);
    set_packed(c, 2, 0, TAP_A + 8, TAP_A + 6, 1);
    set_packed(c, 2, 1, TAP_A + 8, TAP_A + 2, 1);
    set_lanes(c, LANES_TWO);
    c.a_sel = OP_PK0;
    c.b_sel[0] = OP_PK1;
    c.alu_op[0] = ALU_ADD;
    c.alu_shift[0] = 1;
    c.b_sel[1] = OP_PK2;
    c.alu_op[1] = ALU_ADD;
    c.alu_op[2] = ALU_ABS;
    c.alu_op[3] = ALU_HADD;
    c.post_source = POST_ALU3;
    c.post_sat = SAT_U16;
    return c;
  endfunction

  function automatic context_t kernel_context(int kernel, int window = 0);
    case (kernel)
      0: return gauss_context(window);
      1: return median_context(window);
      default: return sobel_context();
    endcase
  endfunction

  // LINK0 from one direction through the chain, sent on to another
  function automatic context_t link_context(int from = DIR_N, int to = DIR_N);
    context_t c;
    c = context_blank();
    c.a_sel = OP_LINK0;
    c.link0_dir = from;
    c.send0_dir = to;
    c.send1_dir = (to + 4) % 8;
    return c;
  endfunction

  // Receivers push both halves of a link word added, bits 15:0 of
  // LINK0 + (LINK0 >> 16), so that every data bit of the word shows
  function automatic context_t fold_context(int from = DIR_N);
    context_t c;
    c = context_blank();
    c.a_sel = OP_LINK0;
    c.alu_op[0] = ALU_SHR;
    c.alu_shift[0] = 7;
    c.alu_op[1] = ALU_SHR;
    c.alu_shift[1] = 7;
    c.alu_op[2] = ALU_SHR;
    c.alu_shift[2] = 2;
    c.b_sel[3] = OP_LINK0;
    c.alu_op[3] = ALU_ADD;
    c.link0_dir = from;
    return c;
  endfunction

  function automatic int link_fold(int unsigned word);
    return (word + (signed'(word) >>> 16)) & 16'hFFFF;
  endfunction

  // IMM through the chain
  function automatic context_t immediate_context(int to = DIR_N);
    context_t c;
    c = context_blank();
    c.a_sel = OP_IMM;
    c.send0_dir = to;
    c.send1_dir = (to + 4) % 8;
    return c;
  endfunction

  // ==========================================================================
  // Single-stage 3x3 filter schedule
  // ==========================================================================
  //
  // One output pixel a cycle. Each group of eight cycles reads word g + 2 of
  // the three rows into lanes 0 to 2 and advances one word. The last group of
  // a row loads words 0 and 1 of the next row's three rows instead and
  // advances two words, so a row has no extra cycles. The first PE advanced
  // all six lanes, so both windows advance here.

  // Window 1 reads into lanes 3 to 5. With spread set, the reads rotate over
  // the four address generators, which are then set up alike.
  function automatic exec_t filter_slot(int ctx, int group, int groups, int slot, int width,
                                        int window = 0, bit spread = 0);
    exec_t e;
    bit last_group;
    e = exec_blank();
    last_group = (group == groups - 1);
    e.ctx = ctx;
    e.cv = 1;
    e.win_pos = slot;
    e.res_push = (8 * group + slot < width);

    // Line-store reads, free slots for the splitter
    if (!last_group && slot < 3) begin
      e.ls_op = LS_READ;
      e.ls_lane = 3 * window + slot;
      e.ls_row = slot;
      e.ls_word = 2;
      e.ls_wadd = 1;
    end
    if (last_group && slot < 6) begin
      e.ls_op = LS_READ;
      e.ls_lane = 3 * window + slot % 3;
      e.ls_row = slot % 3 + 1;
      e.ls_word = slot / 3;
      e.seq_wait = (slot == 0);
    end
    e.lsw_slot = (e.ls_op == LS_FREE);
    if (spread)
      e.ls_ag = (slot + group) % 4;

    // Window and counters
    if (slot == 7) begin
      e.win_adv_a = last_group ? 2 : 1;
      e.win_adv_b = e.win_adv_a;
      e.wcnt_inc = !last_group;
      e.row_end = last_group;
    end
    return e;
  endfunction

  // Loads words 0 and 1 of rows 0 to 2 before the first row
  function automatic void filter_prologue(vpa_program p, int window = 0);
    exec_t e;
    for (int slot = 0; slot < 8; slot++) begin
      e = exec_blank();
      if (slot < 6) begin
        e.ls_op = LS_READ;
        e.ls_lane = 3 * window + slot % 3;
        e.ls_ag = slot % 4;
        e.ls_row = slot % 3;
        e.ls_word = slot / 3;
        e.seq_wait = (slot == 0);
      end
      e.lsw_slot = (e.ls_op == LS_FREE);
      if (slot == 7) begin
        e.win_adv_a = 2;
        e.win_adv_b = 2;
      end
      p.exec(e);
    end
  endfunction

  function automatic void line_store_setup(vpa_program p, int stride, int raw_rows);
    for (int g = 0; g < 4; g++)
      p.set_generator(g, 0, stride, raw_rows);
    p.set_state(STATE_WCNT, 0);
    p.ahead(4);
    p.nop(8);
  endfunction

  // Whole row unrolled up to 24 groups. Wider rows run their regular groups
  // in a re-armed inner loop, and later rows start at its first body word, so
  // no row after the first spends a cycle on LOOP words.
  function automatic void filter_rows(vpa_program p, int ctx, int width, int out_rows,
                                      int window = 0, bit spread = 0);
    int groups;
    int outer;
    int inner;
    groups = (width + 7) / 8;
    outer = p.loop(out_rows);
    if (groups <= 24) begin
      for (int group = 0; group < groups; group++)
        for (int slot = 0; slot < 8; slot++)
          p.exec(filter_slot(ctx, group, groups, slot, width, window, spread));
    end else begin
      inner = p.loop(groups - 1);
      p.loop_rearm(inner);
      p.loop_start(outer, p.here());
      for (int slot = 0; slot < 8; slot++)
        p.exec(filter_slot(ctx, 0, groups, slot, width, window, spread));
      p.loop_end(inner);
      for (int slot = 0; slot < 8; slot++)
        p.exec(filter_slot(ctx, groups - 1, groups, slot, width, window, spread));
    end
    p.loop_end(outer);
  endfunction

  function automatic void filter_program(vpa_program p, int kernel, int width, int out_rows,
                                         int stride, int raw_rows, int tiles = 8'hFF,
                                         int window = 0, bit spread = 0);
    p.mask(tiles);
    p.context_load(0, kernel_context(kernel, window));
    line_store_setup(p, stride, raw_rows);
    filter_prologue(p, window);
    filter_rows(p, 0, width, out_rows, window, spread);
    p.halt();
  endfunction

  // Gaussian on the tiles in one mask and median on the rest, run from the
  // loop buffers. The last group of each row is broadcast.
  function automatic void loopbuf_program(vpa_program p, int gauss_tiles, int width, int out_rows,
                                          int stride, int raw_rows);
    int groups;
    int outer;
    groups = (width + 7) / 8;
    p.mask(gauss_tiles);
    p.context_load(0, gauss_context());
    p.mask(8'hFF & ~gauss_tiles);
    p.context_load(0, median_context());
    p.mask(8'hFF);
    line_store_setup(p, stride, raw_rows);
    filter_prologue(p);
    p.load(8);
    for (int slot = 0; slot < 8; slot++)
      p.exec(filter_slot(0, 0, groups, slot, width));
    outer = p.loop(out_rows);
    p.lbrun(7, groups - 1);
    p.waitlb();
    for (int slot = 0; slot < 8; slot++)
      p.exec(filter_slot(0, groups - 1, groups, slot, width));
    p.loop_end(outer);
    p.halt();
  endfunction

  // ==========================================================================
  // Harris multiply node (power workload)
  // ==========================================================================
  //
  // One micro-op a pixel in one context, on the filter schedule. Every free
  // slot carries lsw_slot, because the four tiles of a write lane need all of
  // them for the splitter's words at full rate. The register write and both
  // pack destinations act in every micro-op only to keep their clocks running;
  // no pack word is ever stored.

  function automatic context_t workload_context();
    context_t c;
    c = context_blank();
    c.pk[0] = window_kernel(KERNEL_GRADIENT, 0, 3, 1);
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_a_sel = OP_PK0;
    c.mul_b_sel = OP_PK0;
    set_mul_lane(c, 0, BYTE_OPERAND + 0, BYTE_OPERAND + 0, 6);
    set_mul_lane(c, 1, BYTE_OPERAND + 0, BYTE_OPERAND + 2, 6);
    set_mul_lane(c, 2, BYTE_OPERAND + 2, BYTE_OPERAND + 2, 6);
    c.lane_on[3] = 0;
    c.alu_lanes[3] = LANES_TWO;
    c.alu_op[3] = ALU_HADD;
    c.alu3_a_product = 1;
    c.sorter = SORT_MEDIAN_A;
    c.post_source = POST_ALU3;
    c.wb_source = SRC_PRODUCT;
    c.pack0_source = SRC_SORTER;
    c.pack1_source = SRC_PRODUCT;
    c.pack_field[1].element = PACK_TWO;
    c.pack_field[1].y = 2;
    return c;
  endfunction

  localparam int WORKLOAD_SINK = 1;

  function automatic exec_t workload_slot(int group, int groups, int slot, int width);
    exec_t e;
    e = filter_slot(0, group, groups, slot, width);
    e.wb_en = 1;
    e.wb_reg = WORKLOAD_SINK;
    e.pack0 = 1;
    e.pack1 = 1;
    return e;
  endfunction

  function automatic void workload_program(vpa_program p, int width, int out_rows, int stride,
                                           int raw_rows);
    int groups;
    int outer;
    int inner;
    groups = (width + 7) / 8;
    p.mask(8'hFF);
    p.context_load(0, workload_context());
    line_store_setup(p, stride, raw_rows);
    filter_prologue(p);
    outer = p.loop(out_rows);
    if (groups <= 24) begin
      for (int group = 0; group < groups; group++)
        for (int slot = 0; slot < 8; slot++)
          p.exec(workload_slot(group, groups, slot, width));
    end else begin
      inner = p.loop(groups - 1);
      p.loop_rearm(inner);
      p.loop_start(outer, p.here());
      for (int slot = 0; slot < 8; slot++)
        p.exec(workload_slot(0, groups, slot, width));
      p.loop_end(inner);
      for (int slot = 0; slot < 8; slot++)
        p.exec(workload_slot(groups - 1, groups, slot, width));
    end
    p.loop_end(outer);
    p.halt();
  endfunction

  // ==========================================================================
  // Pair graphs
  // ==========================================================================

  localparam int PAIR_TILES_A = 8'h0F;
  localparam int PAIR_TILES_B = 8'hF0;

  // Geometry that a pair program needs from the bench
  typedef struct {
    int width;
    int stride;
    int raw_rows;
    int strip_limit;
  } pair_layout_t;

  // Word offset and row offset of an access that reaches word q + lag of
  // its plane row, with the word counter added with wrap
  function automatic ls_entry_t plane_access(int op, int lane, int ag, int row, int lag,
                                             int stride, int rows);
    ls_entry_t s;
    int word;
    int carry;
    s = ls_blank();
    word = lag % stride;
    if (word < 0)
      word += stride;
    carry = (lag - word) / stride;
    s.ls_op = op;
    s.ls_lane = lane;
    s.ls_ag = ag;
    s.ls_row = ((row + carry) % rows + rows) % rows;
    s.ls_word = word;
    s.ls_wadd = WADD_WRAP;
    return s;
  endfunction

  // Words 0 and 1 of raw rows 0 to 2 into window A of tile A, through
  // generator 0, in direct mode
  function automatic void pair_prefill(vpa_program p);
    exec_t e;
    for (int slot = 0; slot < 8; slot++) begin
      e = exec_blank();
      if (slot < 6) begin
        e.ls_op = LS_READ;
        e.ls_lane = slot % 3;
        e.ls_row = slot % 3;
        e.ls_word = slot / 3;
        e.seq_wait = (slot == 0);
      end
      e.lsw_slot = (e.ls_op == LS_FREE);
      if (slot == 7)
        e.win_adv_a = 2;
      p.exec(e);
    end
  endfunction

  // Tile B reads its south link from the ninth micro-op of a frame on
  function automatic void pair_south_unmask(vpa_program p);
    p.mask(8'h70);
    p.set_state(STATE_MASK, 8'hEB);
    p.mask(8'h80);
    p.set_state(STATE_MASK, 8'hEF);
    p.mask(8'hFF);
  endfunction

  // Link masks for directions a pair tile never reads, plus the tied-off
  // east links of the last pair
  function automatic void pair_link_masks(vpa_program p, bit south_masked);
    p.mask(8'h07);
    p.set_state(STATE_MASK, 8'hFB);
    p.mask(8'h08);
    p.set_state(STATE_MASK, 8'hFF);
    p.mask(8'h70);
    p.set_state(STATE_MASK, south_masked ? 8'hFF : 8'hEB);
    p.mask(8'h80);
    p.set_state(STATE_MASK, south_masked ? 8'hFF : 8'hEF);
    p.mask(8'hFF);
  endfunction

  // ==========================================================================
  // Canny pair
  // ==========================================================================
  //
  // Absolute cycle T of the frame schedule: T = 0 is the first micro-op in
  // which tile A computes a median. A stage at offset O handles position p of
  // row period n at T = 8Gn + p + O. The program runs a head up to T = start,
  // then row iterations of 8G micro-ops from T = start, the first prologue
  // iterations without pushes, and a drain that pops the last link words.
  // An iteration starts at the first push of its result row, so that each
  // iteration holds exactly one row of pushes.

  localparam int CANNY_PACK_AT     = 8;
  localparam int CANNY_CODE_AT     = 40;
  localparam int CANNY_SUPPRESS_AT = 72;
  localparam int CANNY_ONES        = 13;

  typedef struct {
    int width;
    int groups;
    int period;
    int raw_rows;
    int start;
    int prologue;
    int rows;
    longint finish;
  } canny_plan_t;

  // Enable sets and context index of one micro-op
  typedef struct {
    en_entry_t a;
    en_entry_t b;
    int        ctx;
  } pair_step_t;

  function automatic canny_plan_t canny_plan(int width, int rows);
    canny_plan_t plan;
    int extra;
    plan.width = width;
    plan.groups = (width + 2 + 7) / 8;
    plan.period = 8 * plan.groups;
    plan.raw_rows = 256 / plan.groups;
    if (plan.raw_rows > 7)
      plan.raw_rows = 7;
    // The head covers tile B's first 8 cycles and every east pop whose word
    // would have been sent before T = 0
    extra = 64 / plan.period;
    while (extra > 0 && CANNY_SUPPRESS_AT - extra * plan.period
                        <= width + CANNY_CODE_AT % plan.period - plan.period)
      extra--;
    plan.start = CANNY_SUPPRESS_AT - extra * plan.period;
    plan.prologue = 4 + extra;
    plan.rows = rows;
    plan.finish = longint'(plan.period) * (rows - 2) + CANNY_SUPPRESS_AT;
    return plan;
  endfunction

  function automatic pair_layout_t canny_layout(int width);
    pair_layout_t layout;
    canny_plan_t plan;
    plan = canny_plan(width, 8);
    layout.width = width;
    layout.stride = plan.groups;
    layout.raw_rows = plan.raw_rows;
    layout.strip_limit = 336;
    return layout;
  endfunction

  function automatic bit in_cycle(longint t, int period, int first, int count);
    longint c;
    c = t % period;
    for (int k = 0; k < count; k++)
      if (c == (first + k) % period)
        return 1;
    return 0;
  endfunction

  // Every link word sent at T is popped at T + W (e and w) or T + 8 (s)
  function automatic pair_step_t canny_step(canny_plan_t plan, longint t);
    pair_step_t step;
    longint row;
    step.a = en_blank();
    step.b = en_blank();
    step.a.send0 = 1;
    step.a.send1 = in_cycle(t, plan.period, 0, 2);
    step.a.rx_pop0 = in_cycle(t, plan.period, plan.width, 2);
    step.b.rx_pop0 = (t >= CANNY_PACK_AT);
    step.b.pack0 = 1;
    step.b.pack1 = 1;
    step.b.send1 = in_cycle(t, plan.period, CANNY_CODE_AT, 2);
    step.b.rx_pop1 = (t >= plan.width) && in_cycle(t - plan.width, plan.period, CANNY_CODE_AT, 2)
                     && (t - plan.width >= CANNY_CODE_AT % plan.period);
    row = (t - CANNY_SUPPRESS_AT) / plan.period - 4;
    step.b.res_push = (t >= CANNY_SUPPRESS_AT + 4 * plan.period)
                      && ((t - CANNY_SUPPRESS_AT) % plan.period < plan.width)
                      && (row <= plan.rows - 7);
    step.ctx = step.a.rx_pop0 + 2 * step.b.rx_pop1;
    return step;
  endfunction

  // Enable entries of both tiles, one code for each distinct pair of sets
  typedef struct {
    tables_t   a;
    tables_t   b;
    int        used;
  } pair_codes_t;

  function automatic int pair_code(ref pair_codes_t codes, input pair_step_t step);
    for (int k = 0; k < codes.used; k++)
      if (en_equal(codes.a.en[k], step.a) && en_equal(codes.b.en[k], step.b))
        return k;
    if (codes.used == TABLE_ENTRIES) begin
      $display("BENCH FAIL pair program: more than %0d enable entries", TABLE_ENTRIES);
      return 0;
    end
    codes.a.en[codes.used] = step.a;
    codes.b.en[codes.used] = step.b;
    codes.used++;
    return codes.used - 1;
  endfunction

  // One table-mode micro-op of the pair schedule
  function automatic exec_t pair_exec(ref pair_codes_t codes, input pair_step_t step, input longint t,
                                      input int groups);
    exec_t e;
    int slot;
    int group;
    slot = int'(t % 8);
    group = int'((t / 8) % groups);
    e = exec_blank();
    e.from_table = 1;
    e.cv = 1;
    e.ctx = step.ctx;
    e.ls_code = slot;
    e.en_code = pair_code(codes, step);
    e.win_pos = slot;
    e.wcnt_inc = (slot == 7) && (group != groups - 1);
    e.row_end = (slot == 7) && (group == groups - 1);
    e.seq_wait = (slot == 6) && (group == groups - 1);
    e.lsw_slot = (slot >= 3);
    return e;
  endfunction

  function automatic context_t canny_a_context(bit boundary);
    context_t c;
    c = context_blank();
    c.sorter = SORT_MEDIAN_A;
    c.link0_dir = DIR_E;
    c.send0_dir = DIR_N;
    c.send1_dir = DIR_W;
    c.send0_source = SRC_SORTER;
    c.send1_source = SRC_SORTER;
    if (boundary) begin
      c.b_sel[1] = OP_LINK0;
      c.alu_op[1] = ALU_PASSB;
      c.send0_source = SRC_ALU1;
    end
    return c;
  endfunction

  // P = 8m + 4h + 2v + d: ALU 0 gives (h, v), the multiplier scales h, v and
  // d by r13 = 0x00010204, and ALU 3 adds the lanes to 8m
  function automatic context_t canny_b_context(bit boundary);
    context_t c;
    c = context_blank();
    c.pk[0] = window_kernel(KERNEL_ABS, 1);
    c.pk[1] = window_kernel(KERNEL_ABS_SWAP, 1);
    c.pk[2] = window_kernel(KERNEL_DIAGONAL, 1);
    c.pk[3] = window_kernel(KERNEL_MAGNITUDE, 1, 6, 1);
    c.a_sel = OP_PK0;
    c.b_sel[0] = OP_PK1;
    c.alu_lanes[0] = LANES_TWO;
    c.alu_op[0] = ALU_GT;
    c.alu_shift[0] = 1;
    c.b_sel[1] = OP_LINK0;
    c.alu_op[1] = ALU_PASSB;
    c.b_sel[3] = OP_PK3;
    c.alu_lanes[3] = LANES_FOUR;
    c.alu_op[3] = ALU_HADD;
    c.alu_shift[3] = 3;
    c.alu3_a_product = 1;
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_a_sel = OP_PK2;
    c.mul_b_sel = OP_R0 + CANNY_ONES;
    set_mul_lane(c, 0, BYTE_ALU0 + 0, BYTE_OPERAND + 0, 0);
    set_mul_lane(c, 1, BYTE_ALU0 + 2, BYTE_OPERAND + 1, 0);
    set_mul_lane(c, 2, BYTE_OPERAND + 0, BYTE_OPERAND + 2, 0);
    c.lane_on[3] = 0;
    c.sorter = SORT_CODED;
    c.link0_dir = DIR_S;
    c.link1_dir = DIR_E;
    c.send0_dir = DIR_N;
    c.send1_dir = DIR_W;
    c.send1_source = SRC_ALU3;
    c.push_source = SRC_SORTER;
    c.pack0_source = SRC_ALU1;
    c.pack1_source = SRC_ALU3;
    if (boundary) begin
      c.b_sel[2] = OP_LINK1;
      c.alu_op[2] = ALU_PASSB;
      c.pack1_source = SRC_ALU2;
    end
    return c;
  endfunction

  // Tile B writes each pack word in the micro-op 7 or 8 after its last
  // element, before the next word can complete, so that no stall of issue
  // (a LOOP word, a row wait or the hold) can lose it. The word is then read
  // back with the two older rows rather than written through, because a
  // write-through would reach the lane a group early. Slots 3 to 7 of tile A
  // take the splitter.
  function automatic void canny_tables(canny_plan_t plan, ref pair_codes_t codes);
    int g;
    g = plan.groups;
    for (int s = 0; s < 3; s++)
      codes.a.ls[s] = plane_access(LS_READ, s, 0, s, 2, g, plan.raw_rows);
    codes.a.ls[7].win_adv_a = 1;
    for (int s = 0; s < 3; s++) begin
      codes.b.ls[s] = plane_access(LS_READ, 3 + s, 0, s - 2, -3, g, 3);
      codes.b.ls[3 + s] = plane_access(LS_READ, s, 1, s - 4, -7, g, 3);
    end
    codes.b.ls[6] = plane_access(LS_WRITE0, LANE_NONE, 0, 0, -2, g, 3);
    codes.b.ls[7] = plane_access(LS_WRITE1, LANE_NONE, 1, -2, -6, g, 3);
    codes.b.ls[7].win_adv_a = 1;
    codes.b.ls[7].win_adv_b = 1;
  endfunction

  // Iterations first to first + count - 1 must give the same words
  function automatic bit pair_body(ref pair_codes_t codes, input canny_plan_t plan,
                                   input int first, input int count, output exec_t body[$]);
    longint t0;
    exec_t e;
    bit same;
    same = 1;
    body.delete();
    for (int k = 0; k < count; k++) begin
      t0 = longint'(plan.start) + longint'(plan.period) * (first + k);
      for (int i = 0; i < plan.period; i++) begin
        e = pair_exec(codes, canny_step(plan, t0 + i), t0 + i, plan.groups);
        if (k == 0)
          body.push_back(e);
        else if (encode_exec(e) != encode_exec(body[i]))
          same = 0;
      end
    end
    return same;
  endfunction

  // Outer loop over count iterations; the leading groups that repeat the
  // first one run in a re-armed inner loop at its explicit start
  function automatic void pair_rows(vpa_program p, input exec_t body[$], input int count);
    int outer;
    int inner;
    int run;
    bit same;
    run = 1;
    for (int g = 1; g < body.size() / 8; g++) begin
      same = 1;
      for (int s = 0; s < 8; s++)
        if (encode_exec(body[8 * g + s]) != encode_exec(body[s]))
          same = 0;
      if (!same)
        break;
      run++;
    end
    outer = p.loop(count);
    if (run >= 2) begin
      inner = p.loop(run);
      p.loop_rearm(inner);
      p.loop_start(outer, p.here());
      for (int s = 0; s < 8; s++)
        p.exec(body[s]);
      p.loop_end(inner);
      for (int k = 8 * run; k < body.size(); k++)
        p.exec(body[k]);
    end else begin
      foreach (body[k])
        p.exec(body[k]);
    end
    p.loop_end(outer);
  endfunction

  // Runs of equal groups in the head go through plain loops
  function automatic void pair_head(vpa_program p, input exec_t head[$], input int first);
    int g;
    int run;
    int index;
    bit same;
    g = first;
    while (8 * g < head.size()) begin
      run = 1;
      while (8 * (g + run) + 7 < head.size()) begin
        same = 1;
        for (int s = 0; s < 8; s++)
          if (encode_exec(head[8 * (g + run) + s]) != encode_exec(head[8 * g + s]))
            same = 0;
        if (!same)
          break;
        run++;
      end
      if (run > 1 && 8 * g + 7 < head.size()) begin
        index = p.loop(run);
        for (int s = 0; s < 8; s++)
          p.exec(head[8 * g + s]);
        p.loop_end(index);
      end else begin
        run = 1;
        for (int k = 8 * g; k < 8 * g + 8 && k < head.size(); k++)
          p.exec(head[k]);
      end
      g += run;
    end
  endfunction

  // Both programs of the Canny pair. The setup loads contexts, tables and
  // constants once; the frame program runs one frame of rows rows.
  function automatic bit canny_pair_programs(int width, int rows, vpa_program setup,
                                             vpa_program frame);
    canny_plan_t plan;
    pair_codes_t codes;
    exec_t head[$];
    exec_t prologue[$];
    exec_t main[$];
    exec_t e;
    pair_step_t step;
    int left_a;
    int left_b;
    longint t;
    bit ok;

    plan = canny_plan(width, rows);
    codes.a = tables_blank();
    codes.b = tables_blank();
    codes.used = 0;
    canny_tables(plan, codes);

    // Schedule
    for (t = 0; t < plan.start; t++)
      head.push_back(pair_exec(codes, canny_step(plan, t), t, plan.groups));
    ok = pair_body(codes, plan, 0, plan.prologue, prologue);
    ok &= pair_body(codes, plan, plan.prologue, rows - 6, main);

    // Words still on the links after the last iteration
    left_a = 0;
    left_b = 0;
    for (t = plan.finish - 2 * plan.period; t < plan.finish; t++) begin
      step = canny_step(plan, t);
      if (step.a.send1 && t + plan.width >= plan.finish)
        left_a++;
      if (step.b.send1 && t + plan.width >= plan.finish)
        left_b++;
    end

    // Frame: window fill in direct mode, then the head in table mode; tile
    // B reads its south link only from T = 8
    frame.ahead(5);
    pair_prefill(frame);
    frame.table_mode(1);
    frame.nop();
    for (int k = 0; k < 8 && k < head.size(); k++)
      frame.exec(head[k]);
    pair_south_unmask(frame);
    pair_head(frame, head, 1);

    pair_rows(frame, prologue, plan.prologue);
    pair_rows(frame, main, rows - 6);

    // Drain, the east words last
    for (int i = 0; i < 8; i++) begin
      t = plan.finish + i;
      step.a = en_blank();
      step.b = en_blank();
      step.b.rx_pop0 = 1;
      step.a.rx_pop0 = (i >= 8 - left_a);
      step.b.rx_pop1 = (i >= 8 - left_b);
      step.ctx = step.a.rx_pop0 + 2 * step.b.rx_pop1;
      e = pair_exec(codes, step, t, plan.groups);
      e.seq_wait = 0;
      e.row_end = 0;
      e.wcnt_inc = 0;
      frame.exec(e);
    end
    frame.table_mode(0);
    frame.halt();

    // Setup, once the codes are known. The generators start at row 0 and
    // writing the window register clears the pack counters.
    setup.mask(8'hFF);
    setup.table_mode(0);
    setup.set_window(0);
    setup.set_state(STATE_WCNT, 0);
    setup.mask(PAIR_TILES_A);
    setup.context_load(0, canny_a_context(0));
    setup.context_load(1, canny_a_context(1));
    setup.context_load(2, canny_a_context(0));
    setup.context_load(3, canny_a_context(1));
    setup.tables_load(codes.a, 8);
    setup.set_generator(0, 0, plan.groups, plan.raw_rows);
    setup.mask(PAIR_TILES_B);
    setup.context_load(0, canny_b_context(0));
    setup.context_load(1, canny_b_context(0));
    setup.context_load(2, canny_b_context(1));
    setup.context_load(3, canny_b_context(1));
    setup.tables_load(codes.b, 8);
    setup.set_generator(0, 0, plan.groups, 3);
    setup.set_generator(1, 3 * plan.groups, plan.groups, 3);
    setup.setr(CANNY_ONES, 32'h0001_0204);
    pair_link_masks(setup, 1);
    setup.nop(8);
    setup.halt();
    return ok && frame.fits() && setup.fits() && codes.used <= TABLE_ENTRIES;
  endfunction

  // ==========================================================================
  // Small control programs
  // ==========================================================================

  function automatic void idle_program(vpa_program p, int iterations);
    int index;
    if (iterations > 0) begin
      index = p.loop(iterations);
      p.nop();
      p.loop_end(index);
    end
    p.halt();
  endfunction

  // A line-store read into lane 0 in every cycle and no row end, so that
  // out_row stays 0 and the splitter's words find no free slot
  function automatic void read_loop_program(vpa_program p, int stride, int raw_rows,
                                            int iterations);
    exec_t e;
    int index;
    p.mask(8'hFF);
    line_store_setup(p, stride, raw_rows);
    e = exec_blank();
    e.ls_op = LS_READ;
    e.ls_lane = 0;
    index = p.loop(iterations);
    p.exec(e);
    p.loop_end(index);
    p.halt();
  endfunction

  // Every tile pushes one result holding the immediate value
  function automatic void single_result_program(vpa_program p, int value);
    exec_t e;
    p.context_load(0, immediate_context());
    p.nop(8);
    e = exec_blank();
    e.cv = 1;
    e.res_push = 1;
    e.imm = value;
    p.exec(e);
    p.halt();
  endfunction

  // Every tile pushes first to first + 3. A tile named by overflow_tile then
  // pushes 36 more, which overflows its result FIFO if nothing takes them.
  // With clear set the link error flags are cleared first.
  function automatic void push_four_program(vpa_program p, int first, int overflow_tile = -1,
                                            bit clear = 0);
    exec_t e;
    int index;
    p.context_load(0, immediate_context());
    if (clear)
      p.clrerr();
    p.mask(8'hFF);
    e = exec_blank();
    e.cv = 1;
    e.res_push = 1;
    for (int k = 0; k < 4; k++) begin
      e.imm = first + k;
      p.exec(e);
    end
    if (overflow_tile >= 0) begin
      p.mask(1 << overflow_tile);
      e.imm = first + 4;
      index = p.loop(36);
      p.exec(e);
      p.loop_end(index);
    end
    p.halt();
  endfunction

  // Every tile pushes r14 + r15, which START loads from the thresholds
  function automatic void threshold_sum_program(vpa_program p);
    context_t c;
    exec_t e;
    c = context_blank();
    c.a_sel = OP_R0 + 14;
    c.b_sel[0] = OP_R0 + 15;
    c.alu_op[0] = ALU_ADD;
    p.context_load(0, c);
    p.nop(8);
    e = exec_blank();
    e.cv = 1;
    e.res_push = 1;
    p.exec(e);
    p.halt();
  endfunction

  // Tile 0 reads its empty east link in broadcast mode, which is an error
  function automatic void link_error_program(vpa_program p);
    exec_t e;
    p.mask(8'h01);
    p.context_load(0, link_context(DIR_E));
    p.nop(8);
    e = exec_blank();
    e.cv = 1;
    e.rx_pop0 = 1;
    p.exec(e);
    p.nop(8);
    p.halt();
  endfunction

  function automatic void clear_error_program(vpa_program p);
    p.clrerr();
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Link chains
  // ==========================================================================

  // The source sends eight words in turn, each an immediate in both halves,
  // so a lost or repeated word breaks the pattern. Forwarders pass LINK0 on,
  // and the receiver pushes its fold and then idles for receiver_gap cycles.
  // Each tile holds the directions of its own hop in its contexts. With
  // receiver_delay set, the receiver starts that many cycles after the
  // others, so the last hop stays stopped with a word held in its transmit
  // register while its sender waits.

  function automatic int chain_immediate(int k);
    return (16'h1111 * (k + 1)) ^ ((k % 2 == 1) ? 16'hA5A5 : 16'h5A5A);
  endfunction

  function automatic context_t chain_source_context(int to);
    context_t c;
    c = writeback_config();
    c.send0_dir = to;
    c.send1_dir = (to + 4) % 8;
    return c;
  endfunction
  function automatic void link_chain_program(vpa_program p, int source, input int hops[$],
                                             input int directions[$], int words,
                                             int receiver_gap, int receiver_delay = 0);
    exec_t e;
    int from;
    int receiver;
    int delay;

    // Contexts and source
    p.context_load(1, immediate_context());
    p.mask(1 << source);
    p.context_load(1, chain_source_context(directions[0]));
    p.nop(8);
    p.load(8);
    for (int k = 0; k < 8; k++) begin
      e = exec_blank();
      e.ctx = 1;
      e.cv = 1;
      e.imm = chain_immediate(k);
      e.send0 = 1;
      p.exec(e);
    end

    // Forwarders and receiver
    for (int i = 0; i < hops.size(); i++) begin
      from = (directions[i] + 4) % 8;
      e = exec_blank();
      e.cv = 1;
      e.rx_pop0 = 1;
      p.mask(1 << hops[i]);
      if (i < hops.size() - 1) begin
        p.context_load(0, link_context(from, directions[i + 1]));
        e.send0 = 1;
        p.load(1);
        p.exec(e);
      end else begin
        p.context_load(0, fold_context(from));
        e.res_push = 1;
        p.load(1 + receiver_gap);
        p.exec(e);

        // Gap entries must not use the LINK context, or they would wait too
        e = exec_blank();
        e.ctx = 1;
        repeat (receiver_gap)
          p.exec(e);
      end
    end

    // Receiver first, source last
    receiver = hops.size() - 1;
    for (int i = receiver; i >= 0; i--) begin
      if (i == receiver && receiver_delay > 0)
        continue;
      p.mask(1 << hops[i]);
      p.lbrun((i == receiver) ? receiver_gap : 0, words);
    end
    p.mask(1 << source);
    p.lbrun(7, words / 8);

    // Late receiver
    if (receiver_delay > 0) begin
      p.mask(8'h00);
      delay = p.loop(receiver_delay);
      p.nop();
      p.loop_end(delay);
      p.mask(1 << hops[receiver]);
      p.lbrun(receiver_gap, words);
    end
    p.mask(8'hFF);
    p.waitlb();
    p.halt();
  endfunction

  // ==========================================================================
  // Datapath check
  // ==========================================================================
  //
  // Random contexts and micro-ops on a fixed window. A register that a
  // micro-op reads is never written by any of the five micro-ops before it,
  // so each read sees one defined value however issue stalls.

  localparam int DATAPATH_BROADCAST = 66;
  localparam int DATAPATH_BLOCKS    = 3;
  localparam int DATAPATH_BASE      = 200;

  // Loop-buffer blocks: entries loaded, last entry run. Later blocks rerun
  // entries left from earlier loads.
  localparam int BLOCK_LOAD[DATAPATH_BLOCKS] = '{8, 5, 3};
  localparam int BLOCK_LAST[DATAPATH_BLOCKS] = '{7, 7, 5};

  typedef struct {
    context_t    contexts[4];
    int unsigned registers[16];
    exec_t       ops[$];
    logic [63:0] stored[2];
  } datapath_t;

  // Contexts 0 and 1 run in the loop buffers too, where a LINK read of an
  // empty FIFO would wait, so only 2 and 3 may select LINK0 or LINK1. Three
  // selects in four come from the codes that carry data.
  function automatic int random_select(bit link_allowed);
    int code;
    do
      code = $urandom_range(3) == 0 ? $urandom_range(63) : $urandom_range(41);
    while ((code == OP_LINK0 || code == OP_LINK1) && !link_allowed);
    return code;
  endfunction

  // Tap pair or window kernel; mode 7 reads LINK0
  function automatic packed_t random_packed(bit link_allowed);
    packed_t k;
    k = packed_blank();
    if ($urandom_range(2) != 0) begin
      for (int lane = 0; lane < 2; lane++) begin
        k.p[lane] = $urandom_range(19);
        k.q[lane] = $urandom_range(19);
        k.subtract[lane] = $urandom_range(1);
      end
    end else begin
      k.kernel = $urandom_range(link_allowed ? 7 : 6, 1);
      k.window = $urandom_range(1);
      k.shift = $urandom_range(7);
      k.right = $urandom_range(1);
    end
    return k;
  endfunction

  function automatic context_t random_context(bit link_allowed);
    context_t c;
    c = context_blank();
    c.a_sel = random_select(link_allowed);
    for (int k = 0; k < 4; k++) begin
      c.b_sel[k] = random_select(link_allowed);
      c.alu_op[k] = $urandom_range(15);
      c.alu_shift[k] = $urandom_range(7);
      c.alu_lanes[k] = $urandom_range(3);
      c.pk[k] = random_packed(link_allowed);
      c.byte_a[k] = $urandom_range(7);
      c.byte_b[k] = $urandom_range(7);
      c.lane_on[k] = $urandom_range(3) != 0;
      c.lane_negate[k] = $urandom_range(1);
      c.lane_shift[k] = $urandom_range(15);
      c.lane_sat[k] = $urandom_range(3);
    end
    c.mul_a_sel = random_select(link_allowed);
    c.mul_b_sel = random_select(link_allowed);
    c.mul_mode = $urandom_range(1) ? MUL_FOUR : $urandom_range(3);
    c.mul_signed = $urandom_range(1);
    c.mul_a_alu0 = $urandom_range(1);
    c.mul_b_alu0 = $urandom_range(1);
    c.sorter = $urandom_range(5);
    c.post_source = $urandom_range(4);
    c.post_shift = $urandom_range(15);
    c.post_sat = $urandom_range(4);
    c.alu3_a_product = $urandom_range(1);
    case ($urandom_range(2))
      1: c.alu3_b_product = 1;
      2: c.alu3_b_sorter = 1;
      default: ;
    endcase
    c.push_source = ($urandom_range(7) == 0) ? $urandom_range(7, 6) : $urandom_range(5);
    c.wb_source = $urandom_range(7);
    return c;
  endfunction

  function automatic bit context_reads(context_t c, int register_index);
    if (c.a_sel == register_index || c.mul_a_sel == register_index
        || c.mul_b_sel == register_index)
      return 1;
    for (int k = 0; k < 4; k++)
      if (c.b_sel[k] == register_index)
        return 1;
    if ((c.sorter == SORT_CODED || c.sorter == SORT_LOCAL_MAX) && register_index >= 14)
      return 1;
    return 0;
  endfunction

  // The line-store fields of these free slots are random, so that their bits
  // reach every decoder that must ignore them
  function automatic exec_t random_op(int ctx);
    exec_t e;
    e = exec_blank();
    e.ctx = ctx;
    e.cv = 1;
    e.res_push = 1;
    e.win_pos = $urandom_range(7);
    e.imm = $urandom_range(16'hFFFF);
    e.ls_lane = $urandom_range(7);
    e.ls_ag = $urandom_range(3);
    e.ls_row = $urandom_range(7);
    e.ls_word = $urandom_range(63);
    return e;
  endfunction

  // Write-backs only to registers that the next five executed micro-ops
  // leave alone, and none from loop entries that run twice
  function automatic void assign_writes(ref exec_t ops[$], input context_t contexts[4],
                                        input bit fixed[$]);
    int allowed[$];
    bit free;
    foreach (ops[j]) begin
      if (fixed[j])
        continue;
      allowed.delete();
      for (int r = 0; r < 16; r++) begin
        free = 1;
        for (int k = j + 1; k <= j + 5 && k < ops.size(); k++)
          if (context_reads(contexts[ops[k].ctx], r))
            free = 0;
        if (free)
          allowed.push_back(r);
      end
      if (allowed.size() > 0 && $urandom_range(1)) begin
        ops[j].wb_en = 1;
        ops[j].wb_reg = allowed[$urandom_range(allowed.size() - 1)];
      end
    end
  endfunction

  // Operand A and the first operand B of context c take packed operands
  // (round + c) and (round + c + 2) modulo 4
  function automatic datapath_t random_datapath(int round);
    datapath_t d;
    int source[8];
    int order[$];
    bit fixed[$];
    int uses[$];
    for (int c = 0; c < 4; c++) begin
      d.contexts[c] = random_context(c >= 2);
      d.contexts[c].a_sel = OP_PK0 + (round + c) % 4;
      d.contexts[c].b_sel[0] = OP_PK0 + (round + c + 2) % 4;
    end
    foreach (d.registers[r])
      d.registers[r] = $urandom();
    for (int w = 0; w < 2; w++)
      d.stored[w] = {$urandom(), $urandom()};

    // Executed order: broadcast micro-ops, then the loop-buffer blocks, whose
    // entries are kept as indices into the new micro-ops
    for (int j = 0; j < DATAPATH_BROADCAST; j++) begin
      d.ops.push_back(random_op($urandom_range(3)));
      order.push_back(d.ops.size() - 1);
    end
    for (int b = 0; b < DATAPATH_BLOCKS; b++) begin
      for (int k = 0; k < BLOCK_LOAD[b]; k++) begin
        d.ops.push_back(random_op($urandom_range(1)));
        source[k] = d.ops.size() - 1;
      end
      for (int k = 0; k <= BLOCK_LAST[b]; k++)
        order.push_back(source[k]);
    end

    // A micro-op run twice keeps no write-back
    foreach (d.ops[i])
      uses.push_back(0);
    foreach (order[j])
      uses[order[j]]++;
    begin
      exec_t executed[$];
      foreach (order[j]) begin
        executed.push_back(d.ops[order[j]]);
        fixed.push_back(uses[order[j]] > 1);
      end
      assign_writes(executed, d.contexts, fixed);
      d.ops = executed;
    end
    return d;
  endfunction

  // Lanes 0 to 2 hold stored rows 0 to 2 and lane 3 row 3, lane 4 word 0 of
  // row 1 and zeros (an advance on an empty queue), lane 5 two words written
  // from pack word 0 seven cycles after the last byte. Generator 0 is
  // written just before the lane 4 read, with its base moved down by four
  // rows, so that ring row 5 is stored row 1. The window, the stored words
  // and the contexts go in one program, the registers and the micro-ops in a
  // second, so that each fits the store.
  function automatic void datapath_program(vpa_program p, vpa_program q, input datapath_t d,
                                           int stride, int raw_rows);
    exec_t e;
    int next;
    p.mask(8'hFF);
    p.context_load(0, immediate_context());
    line_store_setup(p, stride, raw_rows);
    p.set_generator(1, DATAPATH_BASE, 2, 1);
    p.set_state(STATE_MASK, 8'hFF);

    // Pack words to the line store
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 8; k++) begin
        e = exec_blank();
        e.cv = 1;
        e.pack0 = 1;
        e.imm = d.stored[w][8 * k +: 8];
        p.exec(e);
      end
      p.nop(6);
      e = exec_blank();
      e.ls_op = LS_WRITE0;
      e.ls_ag = 1;
      e.ls_word = w;
      p.exec(e);
    end

    // Window
    for (int k = 0; k < 11; k++) begin
      e = exec_blank();
      e.ls_op = LS_READ;
      e.ls_lane = (k < 10) ? k / 2 : 5;
      e.ls_word = k % 2;
      e.seq_wait = (k == 0);
      case (k / 2)
        2: begin
          e.ls_ag = 3;
          e.ls_row = 2;
        end
        3: begin
          e.ls_ag = 2;
          e.ls_row = 3;
        end
        4: begin
          e.ls_lane = 5;
          e.ls_ag = 1;
        end
        default: e.ls_row = k / 2;
      endcase
      if (k == 10) begin
        e.ls_ag = 0;
        e.ls_lane = 4;
        e.ls_row = 5;
        e.ls_word = 0;
        p.set_generator(0, (256 - 4 * stride) % 256, stride, raw_rows);
      end
      p.exec(e);
    end
    p.nop(2);
    e = exec_blank();
    e.win_adv_a = 2;
    e.win_adv_b = 2;
    p.exec(e);

    // Contexts, registers, then the micro-ops
    for (int c = 0; c < 4; c++)
      p.context_load(c, d.contexts[c]);
    p.nop(8);
    p.halt();
    p = q;
    p.mask(8'hFF);
    for (int r = 0; r < 16; r++)
      p.setr(r, d.registers[r]);
    p.nop(6);
    for (int j = 0; j < DATAPATH_BROADCAST; j++)
      p.exec(d.ops[j]);
    next = DATAPATH_BROADCAST;
    for (int b = 0; b < DATAPATH_BLOCKS; b++) begin
      // A load for no tile must leave every loop buffer alone
      if (b == 1) begin
        p.mask(8'h00);
        p.load(8);
        for (int k = 0; k < 8; k++)
          p.exec(random_op(0));
        p.mask(8'hFF);
      end
      p.load(BLOCK_LOAD[b]);
      for (int k = 0; k < BLOCK_LOAD[b]; k++)
        p.exec(d.ops[next + k]);
      p.lbrun(BLOCK_LAST[b], 1);
      p.waitlb();
      next += BLOCK_LAST[b] + 1;
    end
    p.halt();
  endfunction

  // ==========================================================================
  // Packed-operand sweep
  // ==========================================================================
  //
  // The four packed operands of one context are rewritten before each group
  // of three micro-ops, so that every lane of every packed operand takes
  // every tap code as p and as q. Setting i uses context i mod 4, whose
  // sorter runs the median of window A, the median of window B or the
  // suppression, added in by ALU 3. The third micro-op of a setting uses
  // post shift i mod 16 and saturation i mod 5. The packed word written
  // last, directly ahead of the first micro-op, moves from PK0 to PK3 every
  // four settings, so that each word in every context passes the CFG bypass
  // of the next micro-op's decode.

  localparam int PACKED_CONFIGS = 19;

  function automatic context_t packed_config(int index, bit varied_post);
    context_t c;
    c = context_blank();
    c.a_sel = OP_PK0;
    for (int k = 0; k < 3; k++) begin
      c.b_sel[k] = OP_PK1 + k;
      c.alu_op[k] = ALU_XOR;
      c.alu_shift[k] = k + 1;
    end
    c.alu_op[3] = ALU_ADD;
    c.alu_shift[3] = 4;
    c.alu3_b_sorter = 1;
    c.sorter = 1 + (index % 4) % 3;
    for (int n = 0; n < 4; n++)
      for (int lane = 0; lane < 2; lane++)
        set_packed(c, n, lane, (index + 2 * n + 5 * lane) % 19, (index + 7 + 3 * n + lane) % 19,
                   (index + n + lane) % 2);
    if (varied_post) begin
      c.post_shift = index % 16;
      c.post_sat = index % 5;
    end
    return c;
  endfunction

  // The third micro-op reads columns 8 and 9, which hold zeros in lane 4
  function automatic int packed_offset(int index, int sample);
    return (sample == 2) ? 6 + index % 2 : (index + 3 * sample) % 8;
  endfunction

  // Lanes 0 to 3 hold words 1 and 2 of stored rows 0 to 3 and lane 5 those
  // of row 2. Lane 4 holds word 1 of row 1 and zeros, because its queue is
  // empty at the final advance by one word.
  function automatic void sweep_window(vpa_program p, int stride, int raw_rows);
    exec_t e;
    int row_of_lane[6];
    row_of_lane = '{0, 1, 2, 3, 1, 2};
    p.mask(8'hFF);
    line_store_setup(p, stride, raw_rows);
    for (int k = 0; k < 12; k++) begin
      e = exec_blank();
      e.ls_op = LS_READ;
      e.ls_lane = k / 2;
      e.ls_word = k % 2;
      e.ls_row = row_of_lane[k / 2];
      e.seq_wait = (k == 0);
      p.exec(e);
    end
    p.nop(2);
    e = exec_blank();
    e.win_adv_a = 2;
    e.win_adv_b = 2;
    p.exec(e);
    for (int lane = 0; lane < 6; lane++) begin
      if (lane == 4)
        continue;
      e = exec_blank();
      e.ls_op = LS_READ;
      e.ls_lane = lane;
      e.ls_word = 2;
      e.ls_row = row_of_lane[lane];
      p.exec(e);
    end
    p.nop(2);
    e = exec_blank();
    e.win_adv_a = 1;
    e.win_adv_b = 1;
    p.exec(e);
  endfunction

  // Settings first to last; the first program also builds the window
  function automatic void packed_program(vpa_program p, int stride, int raw_rows, int first,
                                         int last);
    exec_t e;
    int ctx;
    int final_word;
    if (first == 0) begin
      sweep_window(p, stride, raw_rows);
      for (int c = 0; c < 4; c++)
        p.context_load(c, packed_config(c, 0));
    end
    p.nop(6);
    for (int i = first; i <= last; i++) begin
      ctx = i % 4;
      final_word = 7 + (i / 4) % 4;
      for (int w = 4; w < CFG_CONTEXT_WORDS; w++)
        if ((w != 4 || i >= 4) && (w == 4 || w >= 7) && w != final_word)
          p.context_word_load(ctx, packed_config(i, 0), w);
      p.context_word_load(ctx, packed_config(i, 0), final_word);
      for (int sample = 0; sample < 3; sample++) begin
        if (sample == 2)
          p.context_word_load(ctx, packed_config(i, 1), 4);
        e = exec_blank();
        e.ctx = ctx;
        e.cv = 1;
        e.res_push = 1;
        e.win_pos = packed_offset(i, sample);
        p.exec(e);
      end
    end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Window kernel sweep
  // ==========================================================================
  //
  // The packed operands of one context are set to window kernels before each
  // setting, every mode on both windows with shifts both ways. The first
  // micro-op pushes bits 15:0 of the chain, the second bits 30:15 (post
  // shift 15, the largest), so that both lanes of every kernel reach a
  // result. The last
  // settings run with both windows split, for the window sums of modes 6
  // and 7. LINK0 is masked and empty, so L is 0.

  localparam int KERNEL_CONFIGS = 18;
  localparam int KERNEL_SPLIT   = 14;

  function automatic context_t kernel_config(int index, bit high);
    context_t c;
    c = packed_config(index, 0);
    c.sorter = SORT_OFF;
    c.alu3_b_sorter = 0;
    for (int n = 0; n < 4; n++) begin
      if (index < KERNEL_SPLIT)
        c.pk[n] = window_kernel(1 + (index + 2 * n) % 7, (index / 7 + n) % 2, (index + 3 * n) % 8,
                                (index + n) % 2);
      else
        c.pk[n] = window_kernel(6 + (index + n) % 2, (index + n / 2) % 2, (index + n) % 4,
                                (index + n / 2) % 2);
    end
    if (high)
      c.post_shift = 15;
    return c;
  endfunction

  function automatic int kernel_offset(int index, bit high);
    return (index + 5 * high) % 8;
  endfunction

  function automatic void kernel_program(vpa_program p, int stride, int raw_rows);
    exec_t e;
    int ctx;
    sweep_window(p, stride, raw_rows);
    p.set_state(STATE_MASK, 8'hFF);
    p.set_window(0);
    for (int c = 0; c < 4; c++)
      p.context_load(c, kernel_config(c, 0));
    p.nop(6);
    for (int i = 0; i < KERNEL_CONFIGS; i++) begin
      ctx = i % 4;
      if (i == KERNEL_SPLIT) begin
        p.set_window(WINDOW_A_SPLIT | WINDOW_B_SPLIT);
        p.nop();
      end
      for (int w = 7; w < CFG_CONTEXT_WORDS; w++)
        p.context_word_load(ctx, kernel_config(i, 0), w);
      for (int high = 0; high < 2; high++) begin
        p.context_word_load(ctx, kernel_config(i, high), 4);
        e = exec_blank();
        e.ctx = ctx;
        e.cv = 1;
        e.res_push = 1;
        e.win_pos = kernel_offset(i, high);
        p.exec(e);
      end
    end
    p.set_window(0);
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Pack destinations and write-through
  // ==========================================================================
  //
  // Each lane receives one pack word through a write-through, pack word 0
  // for even lanes and pack word 1 for odd lanes. Two advances then bring
  // it to prev, and its eight bytes are pushed as taps. Two double advances
  // on empty queues first leave every lane with an empty queue. The three
  // words of a destination are packed back to back, and each is written 11
  // cycles after its last element, when four elements of the next word
  // have already entered.

  localparam int LANE_CHECK_RESULTS = 48;
  localparam int LANE_CHECK_WRITE   = 11;

  function automatic int lane_check_immediate(int lane, int k);
    return (8'h1D * (8 * lane + k) + 8'h35) & 8'hFF;
  endfunction

  function automatic context_t lane_tap_context(int lane);
    context_t c;
    c = context_blank();
    c.a_sel = (lane < 3) ? OP_W00 + 3 * lane : OP_V00 + 3 * (lane - 3);
    return c;
  endfunction

  function automatic void lane_check_program(vpa_program p);
    context_t c;
    exec_t e;
    int written;
    c = context_blank();
    c.a_sel = OP_R0 + 1;
    c.b_sel[0] = OP_IMM;
    c.alu_op[0] = ALU_ADD;
    p.mask(8'hFF);
    p.context_load(0, c);
    p.context_load(1, lane_tap_context(0));
    p.set_generator(1, DATAPATH_BASE, 8, 1);
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, 16 * t + 3);
    end
    p.mask(8'hFF);
    for (int k = 0; k < 2; k++) begin
      e = exec_blank();
      e.win_adv_a = 2;
      e.win_adv_b = 2;
      p.exec(e);
    end
    p.nop(6);

    // Pack words, each written through into its lane
    for (int destination = 0; destination < 2; destination++)
      for (int n = 0; n < 24 + LANE_CHECK_WRITE; n++) begin
        e = exec_blank();
        if (n < 24) begin
          e.cv = 1;
          e.pack0 = (destination == 0);
          e.pack1 = (destination == 1);
          e.imm = lane_check_immediate(2 * (n / 8) + destination, n % 8);
        end
        if (n >= 7 + LANE_CHECK_WRITE && (n - 7 - LANE_CHECK_WRITE) % 8 == 0) begin
          written = 2 * ((n - 7 - LANE_CHECK_WRITE) / 8) + destination;
          e.ls_op = (destination == 0) ? LS_WRITE0 : LS_WRITE1;
          e.ls_lane = written;
          e.ls_ag = 1;
          e.ls_word = written;
        end
        p.exec(e);
      end
    p.nop();
    for (int k = 0; k < 2; k++) begin
      e = exec_blank();
      e.win_adv_a = 1;
      e.win_adv_b = 1;
      p.exec(e);
    end

    // Bytes 0 to 7 of prev in every lane
    for (int lane = 0; lane < 6; lane++) begin
      p.context_word_load(1, lane_tap_context(lane), 0);
      for (int k = 0; k < 8; k++) begin
        e = exec_blank();
        e.ctx = 1;
        e.cv = 1;
        e.res_push = 1;
        e.win_pos = k;
        p.exec(e);
      end
    end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Operand select sweep
  // ==========================================================================
  //
  // Word 0 of a context is rewritten before each micro-op, so that operand A
  // and the four operands B of every context take every code from 0 to 41.
  // The chain adds or XORs each operand at its own shift, so that every
  // operand reaches the low half of the result. LINK reads give zero, with
  // LINK_MASK set.

  localparam int SELECT_CODES = 42;

  function automatic context_t select_config(int ctx, int index);
    context_t c;
    c = packed_config(ctx, 0);
    c.sorter = SORT_OFF;
    c.alu3_b_sorter = 0;
    c.a_sel = index % SELECT_CODES;
    for (int k = 0; k < 4; k++) begin
      c.b_sel[k] = (index + 8 * (k + 1)) % SELECT_CODES;
      c.alu_op[k] = (k % 2 == 0) ? ALU_ADD : ALU_XOR;
      c.alu_shift[k] = k + 1;
    end
    return c;
  endfunction

  function automatic int select_immediate(int ctx, int index);
    return (16'h5A3C + 16'h1F1 * (SELECT_CODES * ctx + index)) & 16'hFFFF;
  endfunction

  function automatic void select_program(vpa_program p, int first, int stride, int raw_rows,
                                         input int unsigned registers[16], int count = 1);
    exec_t e;
    sweep_window(p, stride, raw_rows);
    p.set_state(STATE_MASK, 8'hFF);
    for (int c = first; c < first + count; c++)
      p.context_load(c, select_config(c, 0));
    for (int r = 0; r < 16; r++)
      p.setr(r, registers[r]);
    p.nop(6);
    for (int c = first; c < first + count; c++)
      for (int i = 0; i < SELECT_CODES; i++) begin
        p.context_word_load(c, select_config(c, i), 0);
        e = exec_blank();
        e.ctx = c;
        e.cv = 1;
        e.res_push = 1;
        e.win_pos = i % 8;
        e.imm = select_immediate(c, i);
        p.exec(e);
      end
    p.nop(8);
    p.halt();
  endfunction

  // Word 2 of a context is rewritten before each micro-op, so that the two
  // multiplier operands of every context take every window tap. The 16x16
  // product of two taps fits the low half, and ALU 3 takes it unshifted.

  localparam int MULTIPLIER_TAPS = 18;

  function automatic context_t multiplier_config(int ctx, int index);
    context_t c;
    c = packed_config(ctx, 0);
    c.sorter = SORT_OFF;
    c.alu3_b_sorter = 0;
    c.mul_mode = MUL_WIDE;
    c.mul_a_sel = OP_W00 + index % MULTIPLIER_TAPS;
    c.mul_b_sel = OP_W00 + (index + MULTIPLIER_TAPS / 2) % MULTIPLIER_TAPS;
    c.alu3_b_product = 1;
    c.alu_shift[3] = 0;
    return c;
  endfunction

  function automatic void multiplier_select_program(vpa_program p, int stride, int raw_rows);
    exec_t e;
    sweep_window(p, stride, raw_rows);
    for (int c = 0; c < 4; c++)
      p.context_load(c, multiplier_config(c, 0));
    p.nop(6);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < MULTIPLIER_TAPS; i++) begin
        p.context_word_load(c, multiplier_config(c, i), 2);
        e = exec_blank();
        e.ctx = c;
        e.cv = 1;
        e.res_push = 1;
        e.win_pos = i % 8;
        p.exec(e);
      end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Wide products
  // ==========================================================================
  //
  // 16x16 products of registers whose low halves are negative, so that both
  // byte cross terms are negative and carry into the top bits. Each product
  // is pushed as bits 30:15 (post shift 15) from context 0 and then as bits
  // 15:0 from context 1, with word 2 rewritten before each micro-op.

  localparam int WIDE_PRODUCTS = 12;

  function automatic context_t wide_config(int index, bit high);
    context_t c;
    c = context_blank();
    c.mul_mode = MUL_WIDE;
    c.mul_a_sel = OP_R0 + index % 16;
    c.mul_b_sel = OP_R0 + (index + 5) % 16;
    c.post_source = POST_PRODUCT;
    c.post_shift = high ? 15 : 0;
    return c;
  endfunction

  function automatic void wide_program(vpa_program p, input int unsigned registers[16]);
    exec_t e;
    p.mask(8'hFF);
    for (int r = 0; r < 16; r++)
      p.setr(r, registers[r]);
    for (int ctx = 0; ctx < 2; ctx++)
      p.context_load(ctx, wide_config(0, ctx == 0));
    p.nop(6);
    for (int i = 0; i < WIDE_PRODUCTS; i++)
      for (int ctx = 0; ctx < 2; ctx++) begin
        p.context_word_load(ctx, wide_config(i, ctx == 0), 2);
        e = exec_blank();
        e.ctx = ctx;
        e.cv = 1;
        e.res_push = 1;
        p.exec(e);
      end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Register readback
  // ==========================================================================
  //
  // Registers set by SETR must keep their values through EXEC and CFG words
  // whose low bits look like register writes. Each register is then pushed
  // as its low and its high half.

  // Compare check: ALU k alone runs GT or MAX on r1 and r2 in lane mode
  // l, the other ALUs pass A on. Operands differ from tile to tile.
  localparam int COMPARE_CONFIGS = 24;

  function automatic context_t compare_config(int index);
    context_t c;
    int k;
    c = context_blank();
    k = index % 4;
    c.a_sel = (k == 0) ? OP_R0 + 1 : OP_R0 + 2;
    c.b_sel[k] = OP_R0 + ((k == 0) ? 2 : 1);
    set_lanes(c, (index / 4) % 3);
    c.alu_op[k] = (index < 12) ? ALU_GT : ALU_MAX;
    return c;
  endfunction

  // Tile 0 compares equal operands
  function automatic int unsigned compare_operand(int unsigned value, int t, int r);
    return value ^ (32'h6A09_E667 * ((t == 0) ? 1 : 2 * t + r));
  endfunction

  function automatic void readback_program(vpa_program p, input int unsigned registers[16]);
    context_t low;
    context_t high;
    context_t blank;
    exec_t e;
    low = context_blank();
    high = context_blank();
    high.alu_op[0] = ALU_SHR;
    high.alu_shift[0] = 7;
    high.alu_op[1] = ALU_SHR;
    high.alu_shift[1] = 7;
    high.alu_op[2] = ALU_SHR;
    high.alu_shift[2] = 2;
    blank = context_blank();
    p.mask(8'hFF);
    p.context_load(0, low);
    p.context_load(1, high);
    p.context_load(2, blank);
    for (int r = 0; r < 16; r++)
      p.setr(r, registers[r]);
    for (int k = 0; k < 2 * CFG_CONTEXT_WORDS; k++) begin
      e = random_op(2);
      e.res_push = 0;
      e.cv = $urandom_range(1);
      p.exec(e);
      p.context_word_load(k / CFG_CONTEXT_WORDS, (k < CFG_CONTEXT_WORDS) ? low : high,
                          k % CFG_CONTEXT_WORDS);
    end
    p.nop(6);
    for (int r = 0; r < 16; r++) begin
      low.a_sel = r;
      high.a_sel = r;
      p.context_word_load(0, low, 0);
      p.context_word_load(1, high, 0);
      e = exec_blank();
      e.cv = 1;
      e.res_push = 1;
      p.exec(e);
      e.ctx = 1;
      p.exec(e);
    end

    p.nop(8);
    p.halt();
  endfunction

  // Compare check in context 2, after the readback program
  function automatic void compare_program(vpa_program p, input int unsigned registers[16]);
    exec_t e;
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, compare_operand(registers[1], t, 1));
      p.setr(2, compare_operand(registers[1], t, 2));
    end
    p.mask(8'hFF);
    p.nop(6);
    for (int i = 0; i < COMPARE_CONFIGS; i++) begin
      for (int w = 0; w < 3; w++)
        if (w < 2 || i % 4 == 0)
          p.context_word_load(2, compare_config(i), w);
      e = exec_blank();
      e.ctx = 2;
      e.cv = 1;
      e.res_push = 1;
      p.exec(e);
    end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Write-back readback
  // ==========================================================================
  //
  // Each register is set by SETR to the inverse of the value that an EXEC
  // then writes back into it, and is pushed as its low and its high half.
  // The written value is IMM x 0x10001 (IMM shifted left by 16, plus IMM),
  // so that both halves change.

  function automatic int unsigned writeback_value(int immediate);
    return 32'(signed'(16'(immediate))) * 32'h00010001;
  endfunction

  function automatic context_t writeback_config();
    context_t c;
    c = context_blank();
    c.a_sel = OP_IMM;
    c.b_sel[3] = OP_IMM;
    c.alu_op = '{ALU_SHL, ALU_SHL, ALU_SHL, ALU_ADD};
    c.alu_shift = '{7, 7, 2, 0};
    return c;
  endfunction

  // Operand A, or its high half through three arithmetic shifts
  function automatic context_t half_config(int register_index, bit high);
    context_t c;
    c = context_blank();
    c.a_sel = register_index;
    if (high)
      for (int k = 0; k < 3; k++) begin
        c.alu_op[k] = ALU_SHR;
        c.alu_shift[k] = (k < 2) ? 7 : 2;
      end
    return c;
  endfunction

  function automatic void writeback_program(vpa_program p, input int immediates[16]);
    exec_t e;
    p.mask(8'hFF);
    p.context_load(0, half_config(0, 0));
    p.context_load(1, half_config(0, 1));
    p.context_load(2, writeback_config());
    for (int r = 0; r < 16; r++)
      p.setr(r, ~writeback_value(immediates[r]));

    // Write-backs on consecutive cycles
    for (int r = 0; r < 16; r++) begin
      e = exec_blank();
      e.ctx = 2;
      e.cv = 1;
      e.imm = immediates[r];
      e.wb_en = 1;
      e.wb_reg = r;
      p.exec(e);
    end
    p.nop(6);

    // Readback, low half then high half
    for (int r = 0; r < 16; r++) begin
      p.context_word_load(0, half_config(r, 0), 0);
      p.context_word_load(1, half_config(r, 1), 0);
      e = exec_blank();
      e.cv = 1;
      e.res_push = 1;
      p.exec(e);
      e.ctx = 1;
      p.exec(e);
    end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // ALU sweep
  // ==========================================================================
  //
  // Word 1 of contexts 0 and 1 is rewritten before each pair of micro-ops,
  // and word 2 with the lane mode before every sixteenth pair,
  // so that every ALU meets both shifts of A at every amount in every lane
  // mode (sweep 0), and the B shift with the arithmetic, logic and compare
  // operations (sweep 1). Context 0 takes A from r1 and pushes bits 15:0,
  // context 1 takes A from r6 and pushes the result shifted by 14.

  localparam int SWEEP_CONFIGS = 48;

  function automatic int unsigned sweep_operand(int unsigned value, int t);
    return value ^ (32'h9E37_79B9 * (t + 1));
  endfunction

  function automatic context_t sweep_config(context_t c, int sweep, int index);
    int lanes;
    int amount;
    int variant;
    lanes = index / 16;
    amount = index % 8;
    variant = (index / 8) % 2;
    set_lanes(c, lanes);
    for (int k = 0; k < 4; k++) begin
      c.alu_shift[k] = (amount + 3 * k) % 8;
      if (sweep == 0)
        c.alu_op[k] = ((variant + k) % 2 == 0) ? ALU_SHR : ALU_SHL;
      else
        c.alu_op[k] = 1 + (2 * variant + 5 * k + index) % 14;
    end
    return c;
  endfunction

  function automatic context_t sweep_base(bit shifted);
    context_t c;
    c = context_blank();
    c.a_sel = OP_R0 + 1;
    for (int k = 0; k < 4; k++)
      c.b_sel[k] = OP_R0 + 2 + k;
    c.a_sel = OP_R0 + (shifted ? 6 : 1);
    c.post_shift = shifted ? 14 : 0;
    return c;
  endfunction

  // Settings first to last; the first program also sets up the contexts
  // and the registers
  function automatic void sweep_program(vpa_program p, int sweep,
                                        input int unsigned registers[16], int first, int last);
    context_t c;
    context_t shifted;
    exec_t e;
    c = sweep_base(0);
    shifted = sweep_base(1);
    p.mask(8'hFF);
    if (first == 0) begin
      p.context_load(0, c);
      p.context_load(1, shifted);
      for (int r = 2; r < 6; r++)
        p.setr(r, registers[r]);

      // Operands A differ from tile to tile
      for (int t = 0; t < 8; t++) begin
        p.mask(1 << t);
        p.setr(1, sweep_operand(registers[1], t));
        p.setr(6, sweep_operand(registers[6], t));
      end
      p.mask(8'hFF);
    end
    p.nop(6);
    for (int i = first; i <= last; i++) begin
      for (int w = 1; w < 3; w++) begin
        if (w == 1 || i % 16 == 0 || i == first) begin
          p.context_word_load(0, sweep_config(c, sweep, i), w);
          p.context_word_load(1, sweep_config(shifted, sweep, i), w);
        end
      end
      e = exec_blank();
      e.cv = 1;
      e.res_push = 1;
      p.exec(e);
      e.ctx = 1;
      p.exec(e);
    end
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Stall probe
  // ==========================================================================
  //
  // Each pass writes r1 twice, one cycle apart, and reads it six cycles
  // after the first write, so the read must see the first value. Any issue
  // stall between the second write and the read shows as the second value.
  // The bench holds m_axis_tready low for short spells, in which no tile
  // collects 16 results, so no hold may reach the sequencer.

  localparam int PROBE_PASSES = 160;
  localparam int PROBE_FIRST  = 16'h1234;
  localparam int PROBE_SECOND = 16'h0BAD;

  function automatic void probe_program(vpa_program p);
    exec_t e;
    context_t c;
    int index;
    p.mask(8'hFF);
    p.context_load(0, immediate_context());
    c = context_blank();
    c.a_sel = OP_R0 + 1;
    p.context_load(1, c);
    p.nop(8);
    index = p.loop(PROBE_PASSES);
    for (int k = 0; k < 2; k++) begin
      e = exec_blank();
      e.cv = 1;
      e.wb_en = 1;
      e.wb_reg = 1;
      e.imm = (k == 0) ? PROBE_FIRST : PROBE_SECOND;
      p.exec(e);
    end
    p.nop(4);
    e = exec_blank();
    e.ctx = 1;
    e.cv = 1;
    e.res_push = 1;
    p.exec(e);
    p.loop_end(index);
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // Link mesh
  // ==========================================================================
  //
  // Every tile sends a burst towards one direction in broadcast mode, then
  // pops the FIFO facing the opposite direction. A word carries the sender
  // (r1, the tile in bits 15:8 and a pattern above) plus its place in the
  // stream, and is pushed folded, so each tile sees its neighbour's words in
  // order, or zeros from a tied-off link, which
  // LINK_MASK keeps free of errors. The longest bursts fill the receive
  // FIFO at LINK_DEPTH 2 and the transmit path behind it, 8 words on n and s
  // and 3 on the other directions. Pops and sends then alternate, so that
  // words are sent while the path still holds older ones, and the rest is
  // drained. Short bursts space the pairs, so that no word is popped sooner
  // than eight cycles after it was sent. Directions are context fields, so
  // words 2, 4 and 5 of both contexts are rewritten for each direction.

  localparam int MESH_ALTERNATE = 5;

  // Cycles between the send and the pop of one pair, so that every word is
  // popped at least eight cycles after it was sent
  function automatic int mesh_gap(int burst);
    int period;
    period = (9 + burst - 1) / burst;
    return (period > 2) ? period - 2 : 0;
  endfunction

  // r1 (the tile, shifted) plus IMM, sent on direction and its opposite
  function automatic context_t mesh_context(int direction = DIR_N);
    context_t c;
    c = context_blank();
    c.a_sel = OP_R0 + 1;
    c.b_sel[0] = OP_IMM;
    c.alu_op[0] = ALU_ADD;
    c.send0_dir = direction;
    c.send1_dir = (direction + 4) % 8;
    return c;
  endfunction

  function automatic exec_t mesh_send(int index, int ctx = 1, bit both = 0);
    exec_t e;
    e = exec_blank();
    e.ctx = ctx;
    e.cv = 1;
    e.imm = index;
    e.send0 = 1;
    e.send1 = both;
    return e;
  endfunction

  function automatic exec_t mesh_pop();
    exec_t e;
    e = exec_blank();
    e.cv = 1;
    e.rx_pop0 = 1;
    e.res_push = 1;
    return e;
  endfunction

  // Context 0 pops the FIFO facing direction, context 1 sends towards it
  function automatic void mesh_directions(vpa_program p, int direction);
    context_t pop;
    context_t send;
    pop = fold_context((direction + 4) % 8);
    send = mesh_context(direction);
    p.context_word_load(0, pop, 2);
    for (int w = 4; w < 6; w++)
      p.context_word_load(1, send, w);
  endfunction

  // r1 of tile t: the tile in bits 15:8 and a pattern in bits 31:16
  function automatic int unsigned mesh_register(int t);
    return (t << 8) | (((8'h35 * t + 8'hA7) & 8'hFF) << 24) | ((((8'h5B * t) ^ 8'h3C) & 8'hFF) << 16);
  endfunction

  function automatic void mesh_program(vpa_program p, input int directions[$],
                                       input int bursts[$]);
    p.mask(8'hFF);
    p.context_load(0, fold_context());
    p.context_load(1, mesh_context());
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, mesh_register(t));
      p.set_state(STATE_MASK, tied_links(t));
    end
    p.mask(8'hFF);
    p.nop(6);
    foreach (directions[i]) begin
      mesh_directions(p, directions[i]);
      // The first word of the first direction is popped after exactly eight
      // cycles, the shortest distance for an empty path
      if (i == 0) begin
        p.exec(mesh_send(0));
        p.nop(7);
        p.exec(mesh_pop());
      end
      for (int k = (i == 0); k < bursts[i] + (i == 0); k++)
        p.exec(mesh_send(k));
      p.nop(8);
      for (int k = 0; k < MESH_ALTERNATE; k++) begin
        p.exec(mesh_pop());
        p.exec(mesh_send(bursts[i] + (i == 0) + k));
        p.nop(mesh_gap(bursts[i]));
      end
      p.nop(8);
      for (int k = 0; k < bursts[i]; k++)
        p.exec(mesh_pop());
    end
    p.nop(8);
    p.halt();
  endfunction

  // Neighbour of tile t in direction d, or -1 off the array
  function automatic int neighbour_tile(int t, int d);
    int column;
    int row;
    int dx[8];
    int dy[8];
    dx = '{0, 1, 1, 1, 0, -1, -1, -1};
    dy = '{1, 1, 0, -1, -1, -1, 0, 1};
    column = t % 4 + dx[d];
    row = t / 4 + dy[d];
    if (column < 0 || column > 3 || row < 0 || row > 1)
      return -1;
    return 4 * row + column;
  endfunction

  function automatic int tied_links(int t);
    int mask;
    mask = 0;
    for (int d = 0; d < 8; d++)
      if (neighbour_tile(t, d) < 0)
        mask |= 1 << d;
    return mask;
  endfunction

  // ==========================================================================
  // Loop-mode checks
  // ==========================================================================
  //
  // Three parts, with every tile pushing (tile << 8) plus an immediate.
  // Loop-buffer entries: eight loaded and run, then three loaded and all
  // eight run again, so a write that strays into another entry shows.
  // A broadcast that reaches tile 0 while the last micro-op of its loop
  // waits for a link word must be ignored. Last, every tile sends from its
  // loop buffer to neighbours that pop nothing until WAITLB, one word a
  // direction every eight cycles: eight words on n and s and three on the
  // other directions, which is what each path holds at LINK_DEPTH 2. No
  // sender may wait. Context k sends on directions k and k + 4.

  localparam int LOOP_CHECK_RESULTS = 8 + 8 + 2 + 2 * 8 + 6 * 3;

  function automatic int loop_check_words(int direction);
    return (direction % 4 == 0) ? 8 : 3;
  endfunction

  function automatic void loop_check_program(vpa_program p);
    exec_t e;
    p.mask(8'hFF);
    p.context_load(0, fold_context(DIR_E));
    p.context_load(1, mesh_context(DIR_W));
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, mesh_register(t));
      p.set_state(STATE_MASK, tied_links(t));
    end
    p.mask(8'hFF);
    p.nop(6);

    // Entries
    for (int pass = 0; pass < 2; pass++) begin
      p.load(pass == 0 ? 8 : 3);
      for (int k = 0; k < (pass == 0 ? 8 : 3); k++) begin
        e = exec_blank();
        e.ctx = 1;
        e.cv = 1;
        e.res_push = 1;
        e.imm = 16 * (pass + 1) + k;
        p.exec(e);
      end
      p.lbrun(7, 1);
      p.waitlb();
    end

    // Broadcast while the last loop micro-op waits
    p.mask(8'h01);
    p.load(1);
    p.exec(mesh_pop());
    p.lbrun(0, 1);
    p.mask(8'hFF);
    e = exec_blank();
    e.ctx = 1;
    e.cv = 1;
    e.res_push = 1;
    e.imm = 8'h30;
    p.exec(e);
    p.mask(8'h02);
    p.exec(mesh_send(8'h31));
    p.mask(8'hFF);
    p.waitlb();
    e.imm = 8'h32;
    p.exec(e);

    // Full paths in every direction, then the pops
    for (int k = 0; k < 4; k++)
      p.context_load(k, mesh_context(k));
    p.nop(6);
    for (int pass = 0; pass < 2; pass++) begin
      p.load(8);
      for (int k = 0; k < 8; k++) begin
        e = exec_blank();
        if (pass == 0 && k == 0)
          e = mesh_send(8'h40, 0, 1);
        if (pass == 1 && k < 3)
          e = mesh_send(8'h41 + k, k + 1, 1);
        p.exec(e);
      end
      p.lbrun(7, (pass == 0) ? 8 : 3);
      p.waitlb();
    end
    p.context_load(0, fold_context());
    for (int d = 0; d < 8; d++) begin
      p.context_word_load(0, fold_context((d + 4) % 8), 2);
      for (int k = 0; k < loop_check_words(d); k++)
        p.exec(mesh_pop());
    end
    p.nop(8);
    p.halt();
  endfunction

  // Expected results of tile t
  function automatic void loop_check_expected(int t, ref int results[$]);
    int peer;
    for (int k = 0; k < 8; k++)
      results.push_back((t << 8) + 16 + k);
    for (int k = 0; k < 8; k++)
      results.push_back((t << 8) + ((k < 3) ? 32 + k : 16 + k));
    results.push_back((t == 0) ? link_fold(mesh_register(1) + 8'h31) : (t << 8) + 8'h30);
    results.push_back((t << 8) + 8'h32);
    for (int d = 0; d < 8; d++) begin
      peer = neighbour_tile(t, (d + 4) % 8);
      for (int k = 0; k < loop_check_words(d); k++)
        results.push_back((peer < 0) ? 0 : link_fold(mesh_register(peer) + 8'h40 + d % 4));
    end
  endfunction

  // ==========================================================================
  // Loop control
  // ==========================================================================
  //
  // Every body word pushes its own immediate, so the result stream shows the
  // path the sequencer took. Covered: a one-word inner body run once, inner
  // and outer loops ending on one word, an explicit start, and a re-armed
  // inner loop under an outer loop that starts inside it.

  function automatic void loop_marker(vpa_program p, int marker);
    exec_t e;
    e = exec_blank();
    e.ctx = 0;
    e.cv = 1;
    e.res_push = 1;
    e.imm = marker;
    p.exec(e);
  endfunction

  function automatic void loop_program(vpa_program p, output int markers[$]);
    int outer;
    int inner;
    int start;
    p.context_load(0, immediate_context());
    p.nop(8);
    markers.delete();

    // One-word inner body run once
    outer = p.loop(3);
    loop_marker(p, 1);
    inner = p.loop(1);
    loop_marker(p, 2);
    p.loop_end(inner);
    loop_marker(p, 3);
    p.loop_end(outer);
    repeat (3)
      markers = {markers, 1, 2, 3};

    // Both loops end on a one-word body
    outer = p.loop(2);
    inner = p.loop(3);
    loop_marker(p, 4);
    p.loop_end(inner);
    p.loop_end(outer);
    repeat (6)
      markers.push_back(4);

    // Both loops end on a two-word body
    outer = p.loop(2);
    loop_marker(p, 5);
    inner = p.loop(2);
    loop_marker(p, 6);
    loop_marker(p, 7);
    p.loop_end(inner);
    p.loop_end(outer);
    repeat (2)
      markers = {markers, 5, 6, 7, 6, 7};

    // Explicit start
    outer = p.loop(3);
    loop_marker(p, 8);
    p.loop_start(outer, p.here());
    loop_marker(p, 9);
    p.loop_end(outer);
    markers = {markers, 8, 9, 9, 9};

    // Re-armed inner loop, outer loop restarting inside it
    outer = p.loop(2);
    inner = p.loop(2);
    p.words[inner][33] = 1'b1;
    p.loop_start(outer, p.here());
    loop_marker(p, 10);
    loop_marker(p, 11);
    p.loop_end(inner);
    loop_marker(p, 12);
    p.loop_end(outer);
    repeat (2)
      markers = {markers, 10, 11, 10, 11, 12};

    // Single loop with a one-word body
    outer = p.loop(4);
    loop_marker(p, 13);
    p.loop_end(outer);
    repeat (4)
      markers.push_back(13);
    p.nop(8);
    p.halt();
  endfunction

  // ==========================================================================
  // LINK reads that do not count
  // ==========================================================================

  // The multiplier selects LINK0 and LINK1 while off, and ALU 3 has its B
  // operand replaced by the sorter; none of these reads a link
  function automatic void link_free_program(vpa_program p, bit reads);
    context_t c;
    exec_t e;
    c = context_blank();
    c.mul_a_sel = OP_LINK0;
    c.mul_b_sel = OP_LINK1;
    c.mul_mode = reads ? MUL_FOUR : MUL_OFF;
    c.b_sel[3] = OP_LINK0;
    c.alu3_b_sorter = 1;
    p.mask(8'hFF);
    p.context_load(0, c);
    p.nop(8);
    e = exec_blank();
    e.cv = 1;
    p.exec(e);
    p.nop(8);
    p.halt();
  endfunction

endpackage
