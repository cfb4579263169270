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
    c.lanes = LANES_TWO;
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

  function automatic context_t kernel_context(int kernel, int window = 0);
    case (kernel)
      0: return gauss_context(window);
      1: return median_context(window);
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
    e.offset = slot;
    e.push = (8 * group + slot < width);

    // Line-store reads
    if (!last_group && slot < 3) begin
      e.ls_op = LS_READ;
      e.lane = 3 * window + slot;
      e.row = slot;
      e.word = 2;
      e.wadd = 1;
    end
    if (last_group && slot < 6) begin
      e.ls_op = LS_READ;
      e.lane = 3 * window + slot % 3;
      e.row = slot % 3 + 1;
      e.word = slot / 3;
      e.seq_wait = (slot == 0);
    end
    if (spread)
      e.ag = (slot + group) % 4;

    // Window and counters
    if (slot == 7) begin
      e.advance = last_group ? 2 : 1;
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
        e.lane = 3 * window + slot % 3;
        e.ag = slot % 4;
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
    for (int g = 0; g < 4; g++)
      p.set_generator(g, 0, stride, raw_rows);
    p.set_state(STATE_WCNT, 0);
    p.ahead(4);
    p.nop(8);
  endfunction

  // Whole row unrolled when it fits the store, else an inner loop over the
  // regular groups that costs one cycle a row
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
  // Canny pair
  // ==========================================================================
  //
  // Tile A of a pair holds the input and median planes, tile B the packed
  // plane. A row runs three passes: the median in A, the gradient in both
  // tiles with three link words a pixel from A to B, and suppression in B
  // alone, whose pushes are masked away from A. Both tiles run every
  // broadcast micro-op, each with its own contexts.

  localparam int CANNY_TILES_A = 8'h0F;
  localparam int CANNY_TILES_B = 8'hF0;
  localparam int CANNY_STRIDE  = 4;
  localparam int CANNY_INPUT   = 0;
  localparam int CANNY_PLANE   = 16;
  localparam int CANNY_SPARE   = 32;

  // Registers: r0 to r2 carry pixel values, r6 to r13 constants
  localparam int CANNY_LOW12    = 6;
  localparam int CANNY_ONES     = 7;
  localparam int CANNY_FLIP     = 8;
  localparam int CANNY_MINUS    = 9;
  localparam int CANNY_CAP      = 10;
  localparam int CANNY_BOUND    = 11;
  localparam int CANNY_PAIR     = 12;
  localparam int CANNY_THRESH   = 13;

  // Gradient pass: one pixel every 7 cycles, a group of eight every 70.
  // Offsets from the pixel's first micro-op.
  localparam int CANNY_PIXEL    = 7;
  localparam int CANNY_GROUP    = 70;
  localparam int CANNY_SWAP_AT  = 0;
  localparam int CANNY_GRAD_AT  = 3;
  localparam int CANNY_TEST_AT  = 9;
  localparam int CANNY_SIGN_AT  = 15;
  localparam int CANNY_MAG_AT   = 11;
  localparam int CANNY_CODE_AT  = 17;
  localparam int CANNY_PACK_AT  = 23;
  localparam int CANNY_WRITE_AT = 79;

  function automatic context_t canny_sobel(bit swapped);
    context_t c;
    c = sobel_context();
    if (swapped) begin
      set_packed(c, 0, 0, TAP_A + 6, TAP_A + 0, 1);
      set_packed(c, 0, 1, TAP_A + 2, TAP_A + 0, 1);
      set_packed(c, 1, 0, TAP_A + 7, TAP_A + 1, 1);
      set_packed(c, 1, 1, TAP_A + 5, TAP_A + 3, 1);
      set_packed(c, 2, 0, TAP_A + 8, TAP_A + 2, 1);
      set_packed(c, 2, 1, TAP_A + 8, TAP_A + 6, 1);
    end
    c.alu_op[2] = ALU_PASSA;
    c.alu_op[3] = ALU_PASSA;
    c.post_sat = SAT_NONE;
    return c;
  endfunction

  // A, context 0: (gx, gy) from ALU 1
  function automatic context_t canny_gradient();
    context_t c;
    c = canny_sobel(0);
    c.post_source = POST_ALU1;
    return c;
  endfunction

  // A, context 2: twice (|gy|, |gx|)
  function automatic context_t canny_swapped();
    context_t c;
    c = canny_sobel(1);
    c.alu_op[2] = ALU_ABS;
    c.alu_op[3] = ALU_SHL;
    c.alu_shift[3] = 1;
    return c;
  endfunction

  // A, context 1: (2|gy| - 5|gx|, 2|gx| - 5|gy|) with the high lane inverted,
  // so that B tests 2b > 5a and 5b >= 2a with one compare
  function automatic context_t canny_ratio();
    context_t c;
    c = context_blank();
    c.lanes = LANES_TWO;
    c.a_sel = OP_R0;
    c.b_sel[0] = OP_R0;
    c.alu_op[0] = ALU_ADD;
    c.alu_shift[0] = 2;
    c.alu_op[1] = ALU_ABS;
    c.b_sel[2] = OP_R0 + 1;
    c.alu_op[2] = ALU_RSUB;
    c.b_sel[3] = OP_R0 + CANNY_FLIP;
    c.alu_op[3] = ALU_XOR;
    return c;
  endfunction

  // A, context 3 outside the median pass: (gy, gx) XOR (gx, gy), then 1 in
  // both lanes when the signs agree
  function automatic context_t canny_sign();
    context_t c;
    c = canny_sobel(1);
    c.b_sel[2] = OP_R0;
    c.alu_op[2] = ALU_XOR;
    c.b_sel[3] = OP_R0 + CANNY_MINUS;
    c.alu_op[3] = ALU_GT;
    return c;
  endfunction

  // Context 3 in the median pass, words 0, 2 and 3 only
  function automatic context_t canny_median();
    context_t c;
    c = context_blank();
    c.sorter = SORT_MEDIAN_B;
    c.post_source = POST_SORTER;
    c.post_sat = SAT_U8;
    return c;
  endfunction

  // B, context 2: 4 x min(63, (|gx| + |gy|) >> 4) from the first link word
  function automatic context_t canny_magnitude();
    context_t c;
    c = context_blank();
    c.lanes = LANES_TWO;
    c.a_sel = OP_LINK;
    c.alu_op[0] = ALU_ABS;
    c.alu_op[1] = ALU_HADD;
    c.b_sel[2] = OP_R0 + CANNY_CAP;
    c.alu_op[2] = ALU_MIN;
    c.b_sel[3] = OP_R0 + CANNY_LOW12;
    c.alu_op[3] = ALU_AND;
    c.post_shift = 2;
    return c;
  endfunction

  // B, context 0: the magnitude plus the number of passed ratio tests, which
  // is the direction except for the diagonals
  function automatic context_t canny_code();
    context_t c;
    c = context_blank();
    c.lanes = LANES_TWO;
    c.a_sel = OP_LINK;
    c.b_sel[0] = OP_R0 + CANNY_BOUND;
    c.alu_op[0] = ALU_GT;
    c.b_sel[1] = OP_R0 + 2;
    c.alu_op[1] = ALU_HADD;
    c.post_source = POST_ALU1;
    return c;
  endfunction

  // B, context 1: a diagonal (odd code) with agreeing signs becomes 3
  function automatic context_t canny_pack();
    context_t c;
    c = context_blank();
    c.lanes = LANES_TWO;
    c.a_sel = OP_R0;
    c.b_sel[0] = OP_LINK;
    c.alu_op[0] = ALU_AND;
    c.alu_op[1] = ALU_SHL;
    c.alu_shift[1] = 1;
    c.b_sel[2] = OP_R0;
    c.alu_op[2] = ALU_ADD;
    c.post_sat = SAT_U8;
    return c;
  endfunction

  // B, context 3: suppression, then 255, 128 or 0 from the centre byte
  // against (4 THRESH0 - 1, 4 THRESH1 - 1)
  function automatic context_t canny_final();
    context_t c;
    c = context_blank();
    c.lanes = LANES_TWO;
    set_packed(c, 0, 0, TAP_A + 4, TAP_ZERO, 0);
    set_packed(c, 0, 1, TAP_A + 4, TAP_ZERO, 0);
    c.a_sel = OP_PK0;
    c.b_sel[0] = OP_R0 + CANNY_THRESH;
    c.alu_op[0] = ALU_GT;
    c.alu_op[1] = ALU_SHL;
    c.alu_shift[1] = 7;
    c.alu_op[2] = ALU_HADD;
    c.alu_op[3] = ALU_MIN;
    c.alu_shift[3] = 7;
    c.alu3_from_sorter = 1;
    c.sorter = SORT_SUPPRESS;
    c.post_sat = SAT_U8;
    return c;
  endfunction

  // First count words of a context; the rest are unused by it
  function automatic void canny_load(vpa_program p, int ctx, context_t c, int count);
    for (int k = 0; k < count; k++)
      p.cfg(8 * ctx + k, context_word(c, k));
  endfunction

  function automatic void canny_words(vpa_program p, int ctx, context_t c);
    p.cfg(8 * ctx + 0, context_word(c, 0));
    p.cfg(8 * ctx + 2, context_word(c, 2));
    p.cfg(8 * ctx + 3, context_word(c, 3));
  endfunction

  // Runs once before the frame: constants, both tiles' contexts, address
  // generators and the threshold pair built from r14 and r15
  function automatic void canny_setup_program(vpa_program p);
    context_t c;
    exec_t e;
    p.mask(8'hFF);
    p.setr(CANNY_LOW12, 32'h0000_FFF0);
    p.setr(CANNY_ONES, 32'h0001_0001);
    p.setr(CANNY_FLIP, 32'hFFFF_0000);
    p.setr(CANNY_MINUS, 32'hFFFF_FFFF);
    p.setr(CANNY_CAP, 32'd1023);
    p.setr(CANNY_BOUND, 32'hFFFE_0000);

    // Thresholds to (4 THRESH0 - 1, 4 THRESH1 - 1)
    c = context_blank();
    c.a_sel = OP_R0 + 15;
    c.alu_op[0] = ALU_SHL;
    c.alu_shift[0] = 7;
    c.alu_op[1] = ALU_SHL;
    c.alu_shift[1] = 7;
    c.alu_op[2] = ALU_SHL;
    c.alu_shift[2] = 2;
    c.b_sel[3] = OP_R0 + 14;
    c.alu_op[3] = ALU_ADD;
    canny_load(p, 0, c, 4);
    c = context_blank();
    c.lanes = LANES_TWO;
    c.a_sel = OP_R0 + CANNY_PAIR;
    c.alu_op[0] = ALU_SHL;
    c.alu_shift[0] = 2;
    c.b_sel[1] = OP_R0 + CANNY_ONES;
    c.alu_op[1] = ALU_SUB;
    canny_load(p, 1, c, 4);
    e = exec_blank();
    e.cv = 1;
    e.wb_en = 1;
    e.wb_reg = CANNY_PAIR;
    p.exec(e);
    p.nop(5);
    e.ctx = 1;
    e.wb_reg = CANNY_THRESH;
    p.exec(e);
    p.nop(6);

    // Tile A
    p.mask(CANNY_TILES_A);
    canny_load(p, 0, canny_gradient(), 7);
    canny_load(p, 1, canny_ratio(), 4);
    canny_load(p, 2, canny_swapped(), 7);
    canny_load(p, 3, canny_sign(), 7);
    p.set_generator(0, CANNY_INPUT, CANNY_STRIDE, 4);
    p.set_generator(1, CANNY_PLANE, CANNY_STRIDE, 3);
    p.set_generator(2, CANNY_SPARE, CANNY_STRIDE, 1);

    // Tile B
    p.mask(CANNY_TILES_B);
    canny_load(p, 0, canny_code(), 4);
    canny_load(p, 1, canny_pack(), 4);
    canny_load(p, 2, canny_magnitude(), 4);
    canny_load(p, 3, canny_final(), 5);
    p.set_generator(0, 0, CANNY_STRIDE, 3);
    p.set_generator(1, CANNY_SPARE, CANNY_STRIDE, 1);
    p.set_generator(2, 0, CANNY_STRIDE, 3);

    // Empty reads of the tied-off south links in A, and of early pops in B
    p.mask(8'hFF);
    p.set_state(5, 8'h10);
    p.set_state(STATE_WCNT, 0);
    p.nop(8);
    p.halt();
  endfunction

  // Words 0 and 1 of three rows into lanes first to first + 2, then advance
  // by two. Plane words sit one word up, so that a write one group late
  // lands on its own word.
  function automatic void canny_prime(vpa_program p, int first, int ag, int rows[3], int shift,
                                      bit wait_rows);
    exec_t e;
    for (int k = 0; k < 6; k++) begin
      e = exec_blank();
      e.ctx = 3;
      e.ls_op = LS_READ;
      e.lane = first + k % 3;
      e.ag = ag;
      e.row = rows[k % 3];
      e.word = shift + k / 3;
      e.seq_wait = wait_rows && (k == 0);
      p.exec(e);
    end
    p.nop();
    e = exec_blank();
    e.ctx = 3;
    e.advance = 2;
    p.exec(e);
  endfunction

  // Pass 1: the median of input rows i to i + 2 into plane row i in A. The
  // write of word g - 1 rides in slot 6 of group g, seven cycles after the
  // last byte and before the first byte of group g is packed.
  function automatic void canny_median_pass(vpa_program p, int groups);
    exec_t e;
    int rows[3];
    rows = '{0, 1, 2};
    canny_words(p, 3, canny_median());
    canny_prime(p, 3, 0, rows, 0, 1);
    for (int g = 0; g <= groups; g++) begin
      for (int j = 0; j < 8; j++) begin
        e = exec_blank();
        e.ctx = 3;
        if (g < groups) begin
          e.cv = 1;
          e.offset = j;
          e.pack = 1;
        end
        if (g < groups && j < 3) begin
          e.ls_op = LS_READ;
          e.lane = 3 + j;
          e.row = j;
          e.word = 2;
          e.wadd = 1;
        end
        if (j == 6) begin
          e.ls_op = LS_WRITE;
          e.ag = 1;
          e.wadd = 1;
        end
        if (g < groups && j == 7) begin
          e.advance = 1;
          e.wcnt_inc = 1;
        end
        if (g < groups || j <= 6)
          p.exec(e);
      end
    end
  endfunction

  // Places one micro-op of the gradient timeline; fields that A and B need
  // in the same slot are merged. B's micro-ops leave the window offset to A.
  function automatic void canny_place(ref exec_t slot[$], input int t, input int ctx,
                                      input int offset);
    slot[t].ctx = ctx;
    slot[t].cv = 1;
    if (offset >= 0)
      slot[t].offset = offset;
  endfunction

  // Pass 2. For pixel j of group g at t = 70g + 7j, A computes the swapped
  // gradient (t), the gradient (t + 3, sent), the ratio tests (t + 9,
  // sent) and the sign test (t + 15, sent). B pops the three words eight
  // cycles after each: the magnitude (t + 11), the code (t + 17) and the
  // packed byte (t + 23). Every register read falls between the write it
  // needs, six cycles earlier, and the next write of that register.
  function automatic void canny_gradient_pass(vpa_program p, int groups);
    exec_t slot[$];
    exec_t e;
    int rows[3];
    int length;
    int t;
    rows = '{1, 2, 0};
    p.mask(CANNY_TILES_A);
    canny_words(p, 3, canny_sign());
    p.mask(8'hFF);
    p.set_state(STATE_WCNT, 0);
    canny_prime(p, 0, 1, rows, 1, 0);

    length = CANNY_GROUP * (groups - 1) + CANNY_WRITE_AT + 1;
    for (int k = 0; k < length; k++) begin
      e = exec_blank();
      e.ctx = 3;
      e.rx_dir = DIR_S;
      slot.push_back(e);
    end
    for (int g = 0; g < groups; g++) begin
      for (int j = 0; j < 8; j++) begin
        t = CANNY_GROUP * g + CANNY_PIXEL * j;
        canny_place(slot, t + CANNY_SWAP_AT, 2, j);
        slot[t + CANNY_SWAP_AT].wb_en = 1;
        slot[t + CANNY_SWAP_AT].wb_reg = 1;
        canny_place(slot, t + CANNY_GRAD_AT, 0, j);
        slot[t + CANNY_GRAD_AT].wb_en = 1;
        slot[t + CANNY_GRAD_AT].wb_reg = 0;
        slot[t + CANNY_GRAD_AT].tx_en = 1;
        slot[t + CANNY_GRAD_AT].tx_dir = DIR_N;
        canny_place(slot, t + CANNY_TEST_AT, 1, j);
        slot[t + CANNY_TEST_AT].tx_en = 1;
        slot[t + CANNY_TEST_AT].tx_dir = DIR_N;
        canny_place(slot, t + CANNY_SIGN_AT, 3, j);
        slot[t + CANNY_SIGN_AT].tx_en = 1;
        slot[t + CANNY_SIGN_AT].tx_dir = DIR_N;
        canny_place(slot, t + CANNY_MAG_AT, 2, -1);
        slot[t + CANNY_MAG_AT].rx_pop = 1;
        slot[t + CANNY_MAG_AT].rx_dir = DIR_S;
        slot[t + CANNY_MAG_AT].wb_en = 1;
        slot[t + CANNY_MAG_AT].wb_reg = 2;
        canny_place(slot, t + CANNY_CODE_AT, 0, -1);
        slot[t + CANNY_CODE_AT].rx_pop = 1;
        slot[t + CANNY_CODE_AT].rx_dir = DIR_S;
        slot[t + CANNY_CODE_AT].wb_en = 1;
        slot[t + CANNY_CODE_AT].wb_reg = 0;
        canny_place(slot, t + CANNY_PACK_AT, 1, -1);
        slot[t + CANNY_PACK_AT].rx_pop = 1;
        slot[t + CANNY_PACK_AT].rx_dir = DIR_S;
        slot[t + CANNY_PACK_AT].pack = 1;
      end

      // Plane rows i - 2, i - 1 and i, next word; advance after the last
      // sign test of the group
      t = CANNY_GROUP * g;
      for (int k = 0; k < 3; k++) begin
        e = slot[t + 5 + 7 * (k / 2) + k % 2];
        e.ls_op = LS_READ;
        e.lane = k;
        e.ag = 1;
        e.row = rows[k];
        e.word = 3;
        e.wadd = 1;
        slot[t + 5 + 7 * (k / 2) + k % 2] = e;
      end
      slot[t + 7 * CANNY_PIXEL + CANNY_SIGN_AT].advance = 1;
      slot[t + 7 * CANNY_PIXEL + CANNY_SIGN_AT].wcnt_inc = 1;

      // Packed word g into B through generator 2; A writes its pack
      // register to a spare row
      slot[t + CANNY_WRITE_AT].ls_op = LS_WRITE;
      slot[t + CANNY_WRITE_AT].ag = 2;
      slot[t + CANNY_WRITE_AT].wadd = 1;
    end
    foreach (slot[k])
      p.exec(slot[k]);

    // Output row counted last, after the write
    e = exec_blank();
    e.ctx = 3;
    e.row_end = 1;
    p.exec(e);
  endfunction

  // Pass 3 in B: suppression of packed rows i - 4 to i - 2, pushed
  function automatic void canny_suppress_pass(vpa_program p, int groups, int width);
    exec_t e;
    int rows[3];
    rows = '{0, 1, 2};
    p.mask(CANNY_TILES_B);
    canny_words(p, 3, canny_final());
    p.set_state(STATE_WCNT, 0);
    canny_prime(p, 0, 0, rows, 1, 0);
    for (int g = 0; g < groups; g++) begin
      for (int j = 0; j < 8; j++) begin
        e = exec_blank();
        e.ctx = 3;
        e.cv = 1;
        e.offset = j;
        e.push = 1;
        if (g < groups - 1 && j < 3) begin
          e.ls_op = LS_READ;
          e.lane = j;
          e.row = j;
          e.word = 3;
          e.wadd = 1;
        end
        if (g < groups - 1 && j == 7) begin
          e.advance = 1;
          e.wcnt_inc = 1;
        end
        if (8 * g + j < width)
          p.exec(e);
      end
    end
    p.mask(8'hFF);
  endfunction

  // Rows: five passes 1 and 2 through the inner loop for the first four
  // packed rows, then one row of all three passes per output row. Later
  // outer iterations start at the first median word, past the inner LOOP.
  function automatic void canny_program(vpa_program p, int width, int out_rows);
    int outer;
    int inner;
    int start;
    p.ahead(3);
    outer = p.loop(out_rows);
    inner = p.loop(5);
    start = p.here();
    p.loop_start(outer, start);
    canny_median_pass(p, (width + 4 + 7) / 8);
    canny_gradient_pass(p, (width + 2 + 7) / 8);
    p.loop_end(inner);
    canny_suppress_pass(p, (width + 7) / 8, width);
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
  // empty FIFO would wait, so only 2 and 3 may select LINK. Three selects in
  // four come from the codes that carry data.
  function automatic int random_select(bit link_allowed);
    int code;
    do
      code = $urandom_range(3) == 0 ? $urandom_range(63) : $urandom_range(39);
    while (code == OP_LINK && !link_allowed);
    return code;
  endfunction

  function automatic context_t random_context(bit link_allowed);
    context_t c;
    c = context_blank();
    c.a_sel = random_select(link_allowed);
    for (int k = 0; k < 4; k++) begin
      c.b_sel[k] = random_select(link_allowed);
      c.alu_op[k] = $urandom_range(15);
      c.alu_shift[k] = $urandom_range(7);
      for (int lane = 0; lane < 2; lane++)
        set_packed(c, k, lane, $urandom_range(19), $urandom_range(19), $urandom_range(1));
    end
    c.lanes = $urandom_range(3);
    c.mul_a = random_select(link_allowed);
    c.mul_b = random_select(link_allowed);
    c.mul_mode = $urandom_range(3);
    c.mul_signed = $urandom_range(1);
    c.mul_shift = $urandom_range(15);
    c.sorter = $urandom_range(3);
    c.post_source = $urandom_range(3);
    c.post_shift = $urandom_range(15);
    c.post_sat = $urandom_range(3);
    c.alu2_from_mul = $urandom_range(1);
    c.alu3_from_sorter = $urandom_range(1);
    return c;
  endfunction

  function automatic bit context_reads(context_t c, int register_index);
    if (c.a_sel == register_index || c.mul_a == register_index || c.mul_b == register_index)
      return 1;
    for (int k = 0; k < 4; k++)
      if (c.b_sel[k] == register_index)
        return 1;
    return 0;
  endfunction

  function automatic exec_t random_op(int ctx);
    exec_t e;
    e = exec_blank();
    e.ctx = ctx;
    e.cv = 1;
    e.push = 1;
    e.offset = $urandom_range(7);
    e.imm = $urandom_range(16'hFFFF);
    e.ag = $urandom_range(3);
    e.row = $urandom_range(7);
    e.word = $urandom_range(63);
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
  // from the pack register seven cycles after the last byte. Generator 0 is
  // written just before the lane 4 read, with its base moved down by four
  // rows, so that ring row 5 is stored row 1.
  function automatic void datapath_program(vpa_program p, input datapath_t d, int stride,
                                           int raw_rows);
    exec_t e;
    int next;
    p.mask(8'hFF);
    p.context_load(0, immediate_context());
    line_store_setup(p, stride, raw_rows);
    p.set_generator(1, DATAPATH_BASE, 2, 1);
    p.set_state(5, 8'hFF);

    // Pack register to the line store
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 8; k++) begin
        e = exec_blank();
        e.cv = 1;
        e.pack = 1;
        e.imm = d.stored[w][8 * k +: 8];
        p.exec(e);
      end
      p.nop(6);
      e = exec_blank();
      e.ls_op = LS_WRITE;
      e.ag = 1;
      e.word = w;
      p.exec(e);
    end

    // Window
    for (int k = 0; k < 11; k++) begin
      e = exec_blank();
      e.ls_op = LS_READ;
      e.lane = (k < 10) ? k / 2 : 5;
      e.word = k % 2;
      e.seq_wait = (k == 0);
      case (k / 2)
        2: begin
          e.ag = 3;
          e.row = 2;
        end
        3: begin
          e.ag = 2;
          e.row = 3;
        end
        4: begin
          e.lane = 5;
          e.ag = 1;
        end
        default: e.row = k / 2;
      endcase
      if (k == 10) begin
        e.ag = 0;
        e.lane = 4;
        e.row = 5;
        e.word = 0;
        p.set_generator(0, (256 - 4 * stride) % 256, stride, raw_rows);
      end
      p.exec(e);
    end
    p.nop(2);
    e = exec_blank();
    e.advance = 2;
    p.exec(e);

    // Contexts, registers, then the micro-ops
    for (int c = 0; c < 4; c++)
      p.context_load(c, d.contexts[c]);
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
  // post shift i mod 16 and saturation i mod 4.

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
    c.alu3_from_sorter = 1;
    c.sorter = 1 + (index % 4) % 3;
    for (int n = 0; n < 4; n++)
      for (int lane = 0; lane < 2; lane++)
        set_packed(c, n, lane, (index + 2 * n + 5 * lane) % 19, (index + 7 + 3 * n + lane) % 19,
                   (index + n + lane) % 2);
    if (varied_post) begin
      c.post_shift = index % 16;
      c.post_sat = index % 4;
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
      e.lane = k / 2;
      e.word = k % 2;
      e.row = row_of_lane[k / 2];
      e.seq_wait = (k == 0);
      p.exec(e);
    end
    p.nop(2);
    e = exec_blank();
    e.advance = 2;
    p.exec(e);
    for (int lane = 0; lane < 6; lane++) begin
      if (lane == 4)
        continue;
      e = exec_blank();
      e.ls_op = LS_READ;
      e.lane = lane;
      e.word = 2;
      e.row = row_of_lane[lane];
      p.exec(e);
    end
    p.nop(2);
    e = exec_blank();
    e.advance = 1;
    p.exec(e);
  endfunction

  function automatic void packed_program(vpa_program p, int stride, int raw_rows);
    exec_t e;
    int ctx;
    sweep_window(p, stride, raw_rows);
    for (int c = 0; c < 4; c++)
      p.context_load(c, packed_config(c, 0));
    p.nop(6);
    for (int i = 0; i < PACKED_CONFIGS; i++) begin
      ctx = i % 4;
      for (int w = 3; w < 8; w++)
        if (w != 3 || i >= 4)
          p.cfg(8 * ctx + w, context_word(packed_config(i, 0), w));
      for (int sample = 0; sample < 3; sample++) begin
        if (sample == 2)
          p.cfg(8 * ctx + 3, context_word(packed_config(i, 1), 3));
        e = exec_blank();
        e.ctx = ctx;
        e.cv = 1;
        e.push = 1;
        e.offset = packed_offset(i, sample);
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
  // and the four operands B of every context take every code from 0 to 39.
  // The chain adds or XORs each operand at its own shift, so that every
  // operand reaches the low half of the result. LINK reads give zero, with
  // LINK_MASK set.

  localparam int SELECT_CODES = 40;

  function automatic context_t select_config(int ctx, int index);
    context_t c;
    c = packed_config(ctx, 0);
    c.sorter = SORT_OFF;
    c.alu3_from_sorter = 0;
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
                                         input int unsigned registers[16]);
    exec_t e;
    sweep_window(p, stride, raw_rows);
    p.set_state(5, 8'hFF);
    for (int c = first; c < first + 2; c++)
      p.context_load(c, select_config(c, 0));
    for (int r = 0; r < 16; r++)
      p.setr(r, registers[r]);
    p.nop(6);
    for (int c = first; c < first + 2; c++)
      for (int i = 0; i < SELECT_CODES; i++) begin
        p.cfg(8 * c, context_word(select_config(c, i), 0));
        e = exec_blank();
        e.ctx = c;
        e.cv = 1;
        e.push = 1;
        e.offset = i % 8;
        e.imm = select_immediate(c, i);
        p.exec(e);
      end
    p.nop(8);
    p.halt();
  endfunction

  // Word 2 of a context is rewritten before each micro-op, so that the two
  // multiplier operands of every context take every window tap. The 16x16
  // product of two taps fits the low half, and ALU 2 takes it unshifted.

  localparam int MULTIPLIER_TAPS = 18;

  function automatic context_t multiplier_config(int ctx, int index);
    context_t c;
    c = packed_config(ctx, 0);
    c.sorter = SORT_OFF;
    c.alu3_from_sorter = 0;
    c.mul_mode = MUL_WIDE;
    c.mul_a = OP_W00 + index % MULTIPLIER_TAPS;
    c.mul_b = OP_W00 + (index + MULTIPLIER_TAPS / 2) % MULTIPLIER_TAPS;
    c.alu2_from_mul = 1;
    c.alu_shift[2] = 0;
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
        p.cfg(8 * c + 2, context_word(multiplier_config(c, i), 2));
        e = exec_blank();
        e.ctx = c;
        e.cv = 1;
        e.push = 1;
        e.offset = i % 8;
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
    c.lanes = (index / 4) % 3;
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
    for (int k = 0; k < 16; k++) begin
      e = random_op(2);
      e.push = 0;
      e.cv = $urandom_range(1);
      p.exec(e);
      p.cfg(k, context_word((k < 8) ? low : high, k % 8));
    end
    p.nop(6);
    for (int r = 0; r < 16; r++) begin
      low.a_sel = r;
      high.a_sel = r;
      p.cfg(0, context_word(low, 0));
      p.cfg(8, context_word(high, 0));
      e = exec_blank();
      e.cv = 1;
      e.push = 1;
      p.exec(e);
      e.ctx = 1;
      p.exec(e);
    end

    // Compare check in context 2
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, compare_operand(registers[1], t, 1));
      p.setr(2, compare_operand(registers[1], t, 2));
    end
    p.mask(8'hFF);
    p.nop(6);
    for (int i = 0; i < COMPARE_CONFIGS; i++) begin
      p.cfg(16, context_word(compare_config(i), 0));
      p.cfg(17, context_word(compare_config(i), 1));
      e = exec_blank();
      e.ctx = 2;
      e.cv = 1;
      e.push = 1;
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
      p.cfg(0, context_word(half_config(r, 0), 0));
      p.cfg(8, context_word(half_config(r, 1), 0));
      e = exec_blank();
      e.cv = 1;
      e.push = 1;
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
    lanes = index % 3;
    amount = (index / 3) % 8;
    variant = index / 24;
    c.lanes = lanes;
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

  function automatic void sweep_program(vpa_program p, int sweep,
                                        input int unsigned registers[16]);
    context_t c;
    context_t shifted;
    exec_t e;
    c = sweep_base(0);
    shifted = sweep_base(1);
    p.mask(8'hFF);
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
    p.nop(6);
    for (int i = 0; i < SWEEP_CONFIGS; i++) begin
      p.cfg(1, context_word(sweep_config(c, sweep, i), 1));
      p.cfg(9, context_word(sweep_config(shifted, sweep, i), 1));
      e = exec_blank();
      e.cv = 1;
      e.push = 1;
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
    e.push = 1;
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
  // (r1 = tile << 8) and its place in the stream, so each tile sees its
  // neighbour's words in order, or zeros from a tied-off link, which
  // LINK_MASK keeps free of errors. A burst of up to ten words fills the
  // receive FIFO at LINK_DEPTH 2 and the transmit queue behind it. Pops and
  // sends then alternate, so that words are sent while the queue still holds
  // older ones, and the rest is drained. A word is popped at least eight
  // cycles after it was sent, so bursts are six words or more.

  localparam int MESH_ALTERNATE = 6;

  // r1 (the tile, shifted) plus IMM
  function automatic context_t mesh_context();
    context_t c;
    c = context_blank();
    c.a_sel = OP_R0 + 1;
    c.b_sel[0] = OP_IMM;
    c.alu_op[0] = ALU_ADD;
    return c;
  endfunction

  function automatic exec_t mesh_send(int direction, int index);
    exec_t e;
    e = exec_blank();
    e.ctx = 1;
    e.cv = 1;
    e.imm = index;
    e.tx_en = 1;
    e.tx_dir = direction;
    return e;
  endfunction

  function automatic exec_t mesh_pop(int direction);
    exec_t e;
    e = exec_blank();
    e.cv = 1;
    e.rx_pop = 1;
    e.rx_dir = (direction + 4) % 8;
    e.push = 1;
    return e;
  endfunction

  function automatic void mesh_program(vpa_program p, input int directions[$],
                                       input int bursts[$]);
    p.mask(8'hFF);
    p.context_load(0, link_context());
    p.context_load(1, mesh_context());
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, t << 8);
      p.set_state(5, tied_links(t));
    end
    p.mask(8'hFF);
    p.nop(6);
    foreach (directions[i]) begin
      // The first word of the first direction is popped after exactly eight
      // cycles, the shortest distance for an empty path
      if (i == 0) begin
        p.exec(mesh_send(directions[i], 0));
        p.nop(7);
        p.exec(mesh_pop(directions[i]));
      end
      for (int k = (i == 0); k < bursts[i] + (i == 0); k++)
        p.exec(mesh_send(directions[i], k));
      p.nop(8);
      for (int k = 0; k < MESH_ALTERNATE; k++) begin
        p.exec(mesh_pop(directions[i]));
        p.exec(mesh_send(directions[i], bursts[i] + (i == 0) + k));
      end
      p.nop(8);
      for (int k = 0; k < bursts[i]; k++)
        p.exec(mesh_pop(directions[i]));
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
  // waits for a link word must be ignored. Last, every tile sends eight
  // words in each direction from its loop buffer, one word a direction every
  // eight cycles, to neighbours that pop nothing until WAITLB. Each path
  // then holds eight words, which must not make a sender wait.

  localparam int LOOP_CHECK_RESULTS = 8 + 8 + 2 + 64;

  function automatic void loop_check_program(vpa_program p);
    exec_t e;
    p.mask(8'hFF);
    p.context_load(0, link_context());
    p.context_load(1, mesh_context());
    for (int t = 0; t < 8; t++) begin
      p.mask(1 << t);
      p.setr(1, t << 8);
      p.set_state(5, tied_links(t));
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
        e.push = 1;
        e.imm = 16 * (pass + 1) + k;
        p.exec(e);
      end
      p.lbrun(7, 1);
      p.waitlb();
    end

    // Broadcast while the last loop micro-op waits
    p.mask(8'h01);
    p.load(1);
    p.exec(mesh_pop(DIR_W));
    p.lbrun(0, 1);
    p.mask(8'hFF);
    e = exec_blank();
    e.ctx = 1;
    e.cv = 1;
    e.push = 1;
    e.imm = 8'h30;
    p.exec(e);
    p.mask(8'h02);
    p.exec(mesh_send(DIR_W, 8'h31));
    p.mask(8'hFF);
    p.waitlb();
    e.imm = 8'h32;
    p.exec(e);

    // Eight words in every direction, then the pops
    p.load(8);
    for (int d = 0; d < 8; d++)
      p.exec(mesh_send(d, 8'h40 + d));
    p.lbrun(7, 8);
    p.waitlb();
    p.nop(2);
    for (int d = 0; d < 8; d++)
      for (int k = 0; k < 8; k++)
        p.exec(mesh_pop(d));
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
    results.push_back((t == 0) ? (1 << 8) + 8'h31 : (t << 8) + 8'h30);
    results.push_back((t << 8) + 8'h32);
    for (int d = 0; d < 8; d++) begin
      peer = neighbour_tile(t, (d + 4) % 8);
      for (int k = 0; k < 8; k++)
        results.push_back((peer < 0) ? 0 : (peer << 8) + 8'h40 + d);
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
    e.push = 1;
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

  // The multiplier selects LINK while off, and ALU 2 and 3 have B replaced
  // by the product and the sorter; none of these reads LINK
  function automatic void link_free_program(vpa_program p, bit reads);
    context_t c;
    exec_t e;
    c = context_blank();
    c.mul_a = OP_LINK;
    c.mul_b = OP_LINK;
    c.mul_mode = reads ? MUL_FOUR : MUL_OFF;
    c.b_sel[2] = OP_LINK;
    c.alu2_from_mul = 1;
    c.b_sel[3] = OP_LINK;
    c.alu3_from_sorter = 1;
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
