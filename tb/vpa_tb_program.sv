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

  // Operands
  localparam int OP_R0   = 0;
  localparam int OP_W00  = 16;
  localparam int OP_W01  = 17;
  localparam int OP_W02  = 18;
  localparam int OP_W10  = 19;
  localparam int OP_W11  = 20;
  localparam int OP_W12  = 21;
  localparam int OP_W20  = 22;
  localparam int OP_W21  = 23;
  localparam int OP_W22  = 24;
  localparam int OP_V00  = 25;
  localparam int OP_V11  = 29;
  localparam int OP_IMM  = 34;
  localparam int OP_LINK = 35;
  localparam int OP_PK0  = 36;
  localparam int OP_PK1  = 37;
  localparam int OP_PK2  = 38;
  localparam int OP_PK3  = 39;
  localparam int OP_ZERO = 40;

  // Packed operand taps
  localparam int TAP_A    = 0;
  localparam int TAP_B    = 9;
  localparam int TAP_ZERO = 18;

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

  // Lane modes, multiplier, sorter, post stage
  localparam int LANES_ONE  = 0;
  localparam int LANES_TWO  = 1;
  localparam int LANES_FOUR = 2;

  localparam int MUL_OFF  = 0;
  localparam int MUL_WIDE = 1;
  localparam int MUL_FOUR = 2;

  localparam int SORT_OFF      = 0;
  localparam int SORT_MEDIAN_A = 1;
  localparam int SORT_MEDIAN_B = 2;
  localparam int SORT_SUPPRESS = 3;

  localparam int POST_ALU3   = 0;
  localparam int POST_MUL    = 1;
  localparam int POST_SORTER = 2;
  localparam int POST_ALU1   = 3;

  localparam int SAT_NONE = 0;
  localparam int SAT_U8   = 1;
  localparam int SAT_S8   = 2;
  localparam int SAT_U16  = 3;

  // Line-store operations and link directions
  localparam int LS_FREE  = 0;
  localparam int LS_READ  = 1;
  localparam int LS_WRITE = 3;

  localparam int DIR_N  = 0;
  localparam int DIR_NE = 1;
  localparam int DIR_E  = 2;
  localparam int DIR_SE = 3;
  localparam int DIR_S  = 4;
  localparam int DIR_SW = 5;
  localparam int DIR_W  = 6;
  localparam int DIR_NW = 7;

  // Tile state registers
  localparam int STATE_AG0  = 0;
  localparam int STATE_WCNT = 4;

  // ==========================================================================
  // Micro-op fields
  // ==========================================================================

  typedef struct {
    int ctx;
    bit cv;
    int ls_op;
    int lane;
    int ag;
    int row;
    int word;
    bit wadd;
    int advance;
    int offset;
    bit rx_pop;
    int rx_dir;
    bit tx_en;
    int tx_dir;
    bit wcnt_inc;
    bit row_end;
    bit push;
    bit wb_en;
    int wb_reg;
    bit pack;
    bit seq_wait;
    int imm;
  } exec_t;

  typedef struct {
    int a_sel;
    int b_sel[4];
    int alu_op[4];
    int alu_shift[4];
    int lanes;
    int mul_a;
    int mul_b;
    int mul_mode;
    bit mul_signed;
    int mul_shift;
    int sorter;
    int post_source;
    int post_shift;
    int post_sat;
    bit alu2_from_mul;
    bit alu3_from_sorter;
    int pk_p[4][2];
    int pk_q[4][2];
    bit pk_sub[4][2];
  } context_t;

  function automatic exec_t exec_blank();
    exec_t e;
    e.ctx = 0;
    e.cv = 0;
    e.ls_op = LS_FREE;
    e.lane = 0;
    e.ag = 0;
    e.row = 0;
    e.word = 0;
    e.wadd = 0;
    e.advance = 0;
    e.offset = 0;
    e.rx_pop = 0;
    e.rx_dir = 0;
    e.tx_en = 0;
    e.tx_dir = 0;
    e.wcnt_inc = 0;
    e.row_end = 0;
    e.push = 0;
    e.wb_en = 0;
    e.wb_reg = 0;
    e.pack = 0;
    e.seq_wait = 0;
    e.imm = 0;
    return e;
  endfunction

  function automatic context_t context_blank();
    context_t c;
    c.a_sel = OP_ZERO;
    for (int k = 0; k < 4; k++) begin
      c.b_sel[k] = OP_ZERO;
      c.alu_op[k] = ALU_PASSA;
      c.alu_shift[k] = 0;
      for (int lane = 0; lane < 2; lane++) begin
        c.pk_p[k][lane] = TAP_ZERO;
        c.pk_q[k][lane] = TAP_ZERO;
        c.pk_sub[k][lane] = 0;
      end
    end
    c.lanes = LANES_ONE;
    c.mul_a = OP_ZERO;
    c.mul_b = OP_ZERO;
    c.mul_mode = MUL_OFF;
    c.mul_signed = 0;
    c.mul_shift = 0;
    c.sorter = SORT_OFF;
    c.post_source = POST_ALU3;
    c.post_shift = 0;
    c.post_sat = SAT_NONE;
    c.alu2_from_mul = 0;
    c.alu3_from_sorter = 0;
    return c;
  endfunction

  function automatic logic [63:0] encode_exec(exec_t e);
    logic [63:0] w;
    w = '0;
    w[63:60] = 4'(KIND_EXEC);
    w[59:58] = 2'(e.ctx);
    w[57] = e.cv;
    w[56:55] = 2'(e.ls_op);
    w[54:52] = 3'(e.lane);
    w[51:50] = 2'(e.ag);
    w[49:47] = 3'(e.row);
    w[46:41] = 6'(e.word);
    w[40] = e.wadd;
    w[39:38] = 2'(e.advance);
    w[37:35] = 3'(e.offset);
    w[34] = e.rx_pop;
    w[33:31] = 3'(e.rx_dir);
    w[30] = e.tx_en;
    w[29:27] = 3'(e.tx_dir);
    w[26] = e.wcnt_inc;
    w[25] = e.row_end;
    w[24] = e.push;
    w[23] = e.wb_en;
    w[22:19] = 4'(e.wb_reg);
    w[18] = e.pack;
    w[17] = e.seq_wait;
    w[15:0] = 16'(e.imm);
    return w;
  endfunction

  function automatic logic [31:0] context_word(context_t c, int index);
    logic [31:0] w;
    w = '0;
    case (index)
      0: begin
        w[5:0] = 6'(c.a_sel);
        w[11:6] = 6'(c.b_sel[0]);
        w[17:12] = 6'(c.b_sel[1]);
        w[23:18] = 6'(c.b_sel[2]);
        w[29:24] = 6'(c.b_sel[3]);
      end
      1: begin
        for (int k = 0; k < 4; k++)
          w[7 * k +: 7] = {3'(c.alu_shift[k]), 4'(c.alu_op[k])};
        w[29:28] = 2'(c.lanes);
      end
      2: begin
        w[5:0] = 6'(c.mul_a);
        w[11:6] = 6'(c.mul_b);
        w[13:12] = 2'(c.mul_mode);
        w[14] = c.mul_signed;
        w[18:15] = 4'(c.mul_shift);
        w[20:19] = 2'(c.sorter);
      end
      3: begin
        w[1:0] = 2'(c.post_source);
        w[5:2] = 4'(c.post_shift);
        w[7:6] = 2'(c.post_sat);
        w[8] = c.alu2_from_mul;
        w[9] = c.alu3_from_sorter;
      end
      default: begin
        for (int lane = 0; lane < 2; lane++)
          w[16 * lane +: 11] = {c.pk_sub[index - 4][lane], 5'(c.pk_q[index - 4][lane]), 5'(c.pk_p[index - 4][lane])};
      end
    endcase
    return w;
  endfunction

  function automatic void set_packed(ref context_t c, input int index, input int lane, input int p,
                                     input int q, input bit subtract);
    c.pk_p[index][lane] = p;
    c.pk_q[index][lane] = q;
    c.pk_sub[index][lane] = subtract;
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

    function void exec(exec_t e);
      put(encode_exec(e));
    endfunction

    function void nop(int count = 1);
      repeat (count) put(64'h0);
    endfunction

    function void cfg(int index, logic [31:0] value);
      put({4'(KIND_CFG), 7'h0, 5'(index), 16'h0, value});
    endfunction

    function void context_load(int ctx, context_t c);
      for (int k = 0; k < 8; k++)
        cfg(8 * ctx + k, context_word(c, k));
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

  // Rounding comes from the post shift
  function automatic context_t gauss_context();
    context_t c;
    c = context_blank();
    set_packed(c, 0, 0, TAP_A + 0, TAP_A + 2, 0);
    set_packed(c, 0, 1, TAP_A + 6, TAP_A + 8, 0);
    set_packed(c, 1, 0, TAP_A + 1, TAP_A + 7, 0);
    set_packed(c, 1, 1, TAP_A + 3, TAP_A + 5, 0);
    c.lanes = LANES_TWO;
    c.a_sel = OP_PK0;
    c.b_sel[0] = OP_PK1;
    c.alu_op[0] = ALU_ADD;
    c.alu_shift[0] = 1;
    c.b_sel[1] = OP_W11;
    c.alu_op[1] = ALU_ADD;
    c.alu_shift[1] = 2;
    c.alu_op[2] = ALU_HADD;
    c.alu_op[3] = ALU_PASSA;
    c.post_source = POST_ALU3;
    c.post_shift = 4;
    c.post_sat = SAT_U8;
    return c;
  endfunction

  function automatic context_t median_context();
    context_t c;
    c = context_blank();
    c.sorter = SORT_MEDIAN_A;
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
    c.lanes = LANES_TWO;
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

  function automatic context_t kernel_context(int kernel);
    case (kernel)
      0: return gauss_context();
      1: return median_context();
      default: return sobel_context();
    endcase
  endfunction

  // Passes the LINK operand through the chain
  function automatic context_t link_context();
    context_t c;
    c = context_blank();
    c.a_sel = OP_LINK;
    c.post_source = POST_ALU3;
    return c;
  endfunction

  // IMM through the chain
  function automatic context_t immediate_context();
    context_t c;
    c = context_blank();
    c.a_sel = OP_IMM;
    c.post_source = POST_ALU3;
    return c;
  endfunction

  // ==========================================================================
  // Single-stage 3x3 filter schedule
  // ==========================================================================
  //
  // One output pixel a cycle. Each group of eight cycles reads word g + 2 of
  // the three rows into lanes 0 to 2 and advances one word. The last group of
  // a row loads words 0 and 1 of the next row's three rows instead and
  // advances two words, so a row has no extra cycles.

  function automatic exec_t filter_slot(int ctx, int group, int groups, int slot, int width);
    exec_t e;
    bit last_group;
    e = exec_blank();
    last_group = (group == groups - 1);
    e.ctx = ctx;
    e.cv = 1;
    e.offset = slot;
    e.push = (8 * group + slot < width);

    // Line-store reads
    if (!last_group && slot < 3) begin
      e.ls_op = LS_READ;
      e.lane = slot;
      e.row = slot;
      e.word = 2;
      e.wadd = 1;
    end
    if (last_group && slot < 6) begin
      e.ls_op = LS_READ;
      e.lane = slot % 3;
      e.row = slot % 3 + 1;
      e.word = slot / 3;
      e.seq_wait = (slot == 0);
    end

    // Window and counters
    if (slot == 7) begin
      e.advance = last_group ? 2 : 1;
      e.wcnt_inc = !last_group;
      e.row_end = last_group;
    end
    return e;
  endfunction

  // Loads words 0 and 1 of rows 0 to 2 before the first row
  function automatic void filter_prologue(vpa_program p);
    exec_t e;
    for (int slot = 0; slot < 8; slot++) begin
      e = exec_blank();
      if (slot < 6) begin
        e.ls_op = LS_READ;
        e.lane = slot % 3;
        e.row = slot % 3;
        e.word = slot / 3;
        e.seq_wait = (slot == 0);
      end
      if (slot == 7)
        e.advance = 2;
      p.exec(e);
    end
  endfunction

  function automatic void line_store_setup(vpa_program p, int stride, int raw_rows);
    p.set_generator(0, 0, stride, raw_rows);
    p.set_state(STATE_WCNT, 0);
    p.ahead(4);
    p.nop(8);
  endfunction

  // Whole row unrolled when it fits the store, else an inner loop over the
  // regular groups that costs one cycle a row
  function automatic void filter_rows(vpa_program p, int ctx, int width, int out_rows);
    int groups;
    int outer;
    int inner;
    groups = (width + 7) / 8;
    outer = p.loop(out_rows);
    if (groups <= 24) begin
      for (int group = 0; group < groups; group++)
        for (int slot = 0; slot < 8; slot++)
          p.exec(filter_slot(ctx, group, groups, slot, width));
    end else begin
      inner = p.loop(groups - 1);
      for (int slot = 0; slot < 8; slot++)
        p.exec(filter_slot(ctx, 0, groups, slot, width));
      p.loop_end(inner);
      for (int slot = 0; slot < 8; slot++)
        p.exec(filter_slot(ctx, groups - 1, groups, slot, width));
    end
    p.loop_end(outer);
  endfunction

  function automatic void filter_program(vpa_program p, int kernel, int width, int out_rows,
                                         int stride, int raw_rows, int tiles = 8'hFF);
    p.mask(tiles);
    p.context_load(0, kernel_context(kernel));
    line_store_setup(p, stride, raw_rows);
    filter_prologue(p);
    filter_rows(p, 0, width, out_rows);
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
  // Harris multiply node
  // ==========================================================================
  //
  // Four micro-ops a pixel, one in every slot: F forms the gradient word
  // [Ix, 0, Iy, 0] in r0, X and Y spread it into [Ix, Iy, Iy, 0] in r1 and
  // [Ix, Ix, Iy, Iy] in r2, and M multiplies r1 by r2 in four lanes. Pixel q
  // has F at cycle 4q, X at 4q + 6, Y at 4q + 7 and M at 4q + 13.
  //
  // Contexts read fixed registers, so each of r0 to r2 is rewritten every
  // four cycles and every read must fall between the write it needs and the
  // next one. A stall of three or more cycles inside the stream breaks that,
  // which is why the stream carries no LOOP word and no wait in steady state.

  localparam int HARRIS_GRADIENT = 0;
  localparam int HARRIS_SPREAD_X = 1;
  localparam int HARRIS_SPREAD_Y = 2;
  localparam int HARRIS_MASK     = 12;
  localparam int HARRIS_SHIFT    = 6;

  // Sobel pair in two lanes, shifted by 3 and cut to bytes
  function automatic context_t harris_gradient_context();
    context_t c;
    c = sobel_context();
    c.alu_op[2] = ALU_SHR;
    c.alu_shift[2] = 3;
    c.b_sel[3] = OP_R0 + HARRIS_MASK;
    c.alu_op[3] = ALU_AND;
    c.mul_a = OP_PK0;
    c.mul_b = OP_PK1;
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_shift = 2;
    c.sorter = SORT_MEDIAN_A;
    c.post_sat = SAT_NONE;
    return c;
  endfunction

  // r0 ORed with itself shifted by a byte, right for X and left for Y
  function automatic context_t harris_spread_context(bit left);
    context_t c;
    c = context_blank();
    c.a_sel = OP_R0 + HARRIS_GRADIENT;
    c.alu_op[0] = left ? ALU_SHL : ALU_SHR;
    c.alu_shift[0] = 7;
    c.alu_op[1] = left ? ALU_SHL : ALU_SHR;
    c.alu_shift[1] = 1;
    c.b_sel[2] = OP_R0 + HARRIS_GRADIENT;
    c.alu_op[2] = ALU_OR;
    c.alu_op[3] = ALU_PASSA;
    c.mul_a = OP_R0 + HARRIS_SPREAD_X;
    c.mul_b = OP_R0 + HARRIS_SPREAD_Y;
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_shift = HARRIS_SHIFT;
    c.sorter = SORT_MEDIAN_A;
    c.post_source = POST_ALU3;
    return c;
  endfunction

  // Ixx, Ixy, Iyy in lanes 0 to 2; HADD adds the 16-bit halves, which puts
  // the trace in bits 7:0 and Ixy in bits 15:8. ALU 0 only adds taps to keep
  // it switching, and ALU 1 clears its result.
  function automatic context_t harris_product_context();
    context_t c;
    c = sobel_context();
    c.alu_op[0] = ALU_ADD;
    c.alu_shift[0] = 0;
    c.b_sel[1] = OP_ZERO;
    c.alu_op[1] = ALU_AND;
    c.alu_op[2] = ALU_ADD;
    c.alu2_from_mul = 1;
    c.b_sel[3] = OP_ZERO;
    c.alu_op[3] = ALU_HADD;
    c.mul_a = OP_R0 + HARRIS_SPREAD_X;
    c.mul_b = OP_R0 + HARRIS_SPREAD_Y;
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_shift = HARRIS_SHIFT;
    c.sorter = SORT_MEDIAN_A;
    c.post_source = POST_ALU3;
    c.post_sat = SAT_NONE;
    return c;
  endfunction

  // Slot of group `group` (0 to 3) of word `word`. A word of eight pixels
  // takes four groups: F at slots 0 and 4, M at 1 and 5, X at 2 and 6, Y at
  // 3 and 7.
  function automatic exec_t harris_slot(int word, int words, int group, int slot, bit push_on);
    exec_t e;
    bit last_word;
    e = exec_blank();
    last_word = (word == words - 1);
    e.cv = 1;
    case (slot % 4)
      0: begin
        e.ctx = 0;
        e.offset = 2 * group + slot / 4;
        e.wb_en = 1;
        e.wb_reg = HARRIS_GRADIENT;
      end
      1: begin
        e.ctx = 3;
        e.push = push_on;
      end
      2: begin
        e.ctx = 1;
        e.wb_en = 1;
        e.wb_reg = HARRIS_SPREAD_X;
      end
      default: begin
        e.ctx = 2;
        e.wb_en = 1;
        e.wb_reg = HARRIS_SPREAD_Y;
      end
    endcase

    // Line store: window reads, two free slots a word for the splitter, and
    // reads into window B, which nothing uses, in every other slot
    e.ls_op = LS_READ;
    if (!last_word && group == 0 && slot < 3) begin
      e.lane = slot;
      e.row = slot;
      e.word = 2;
      e.wadd = 1;
    end else if (last_word && group == 0 && slot < 6) begin
      e.lane = slot % 3;
      e.row = slot % 3 + 1;
      e.word = slot / 3;
      e.seq_wait = (slot == 0);
    end else if (slot == 7 && group % 2 == 1) begin
      e.ls_op = LS_FREE;
    end else begin
      e.lane = 3 + slot % 3;
    end

    // Window and counters
    if (group == 3 && slot == 7) begin
      e.advance = last_word ? 2 : 1;
      e.wcnt_inc = !last_word;
      e.row_end = last_word;
    end
    return e;
  endfunction

  // The row loop body starts ten micro-ops into a row and ends ten micro-ops
  // into the next, so that the first pushes (pixel 0 at cycle 13) and the
  // last (cycle 4q + 13 of the frame's last pixel) fall inside it. The head
  // before the body runs once, through the loop's explicit start.
  function automatic void harris_program(vpa_program p, int width, int out_rows, int stride,
                                         int raw_rows);
    int words;
    int outer;
    int position;
    words = (width + 7) / 8;
    p.context_load(0, harris_gradient_context());
    p.context_load(1, harris_spread_context(0));
    p.context_load(2, harris_spread_context(1));
    p.context_load(3, harris_product_context());
    p.setr(HARRIS_MASK, 32'h00FF_00FF);
    line_store_setup(p, stride, raw_rows);
    filter_prologue(p);
    outer = p.loop(out_rows);
    for (int k = 0; k < 10; k++)
      p.exec(harris_slot(0, words, k / 8, k % 8, 0));
    p.loop_start(outer, p.here());
    for (int k = 10; k < 32 * words + 10; k++) begin
      position = k % (32 * words);
      p.exec(harris_slot(position / 32, words, (position % 32) / 8, position % 8, 1));
    end
    p.loop_end(outer);
    p.halt();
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

  // Every tile pushes one result holding the immediate value
  function automatic void single_result_program(vpa_program p, int value);
    exec_t e;
    p.context_load(0, immediate_context());
    p.nop(8);
    e = exec_blank();
    e.cv = 1;
    e.push = 1;
    e.imm = value;
    p.exec(e);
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
    e.push = 1;
    p.exec(e);
    p.halt();
  endfunction

  // Tile 0 reads its empty east link in broadcast mode, which is an error
  function automatic void link_error_program(vpa_program p);
    exec_t e;
    p.mask(8'h01);
    p.context_load(0, link_context());
    p.nop(8);
    e = exec_blank();
    e.cv = 1;
    e.rx_pop = 1;
    e.rx_dir = DIR_E;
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

  // The source sends the immediates 1 to 8 in turn, one word a cycle, so a
  // lost or repeated word breaks the pattern. Forwarders pass the LINK
  // operand on, and the receiver pushes it and then idles for receiver_gap
  // cycles.
  function automatic void link_chain_program(vpa_program p, int source, input int hops[$],
                                             input int directions[$], int words,
                                             int receiver_gap);
    exec_t e;
    int from;

    // Contexts and source
    p.context_load(0, link_context());
    p.context_load(1, immediate_context());
    p.nop(8);
    p.mask(1 << source);
    p.load(8);
    for (int k = 0; k < 8; k++) begin
      e = exec_blank();
      e.ctx = 1;
      e.cv = 1;
      e.imm = k + 1;
      e.tx_en = 1;
      e.tx_dir = directions[0];
      p.exec(e);
    end

    // Forwarders and receiver
    for (int i = 0; i < hops.size(); i++) begin
      from = (directions[i] + 4) % 8;
      e = exec_blank();
      e.cv = 1;
      e.rx_pop = 1;
      e.rx_dir = from;
      p.mask(1 << hops[i]);
      if (i < hops.size() - 1) begin
        e.tx_en = 1;
        e.tx_dir = directions[i + 1];
        p.load(1);
        p.exec(e);
      end else begin
        e.push = 1;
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
    for (int i = hops.size() - 1; i >= 0; i--) begin
      p.mask(1 << hops[i]);
      p.lbrun((i == hops.size() - 1) ? receiver_gap : 0, words);
    end
    p.mask(1 << source);
    p.lbrun(7, words / 8);
    p.mask(8'hFF);
    p.waitlb();
    p.halt();
  endfunction

endpackage
