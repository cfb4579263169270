// ============================================================================
// vpa_tb_harris.sv  Harris pair programs for the array testbench
// ============================================================================

`define VPA_TB_HARRIS

package vpa_tb_harris;

  import vpa_tb_program::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  //
  // T counts the micro-ops of a frame. T = 0 forms the products of position 0
  // of products row 0 in tile A, and a stage at offset O handles position p of
  // its row n at T = Pn + p + O, P = 8G being the row period. The stream
  // starts at T = -16 with the window fill of the raw rows. Loop iterations
  // run from c = P - 8 of one period to c = P - 9 of the next, so that each
  // steady iteration holds exactly the W pushes of one output row.

  localparam int HARRIS_RESPONSE_AT = 48;
  localparam longint HARRIS_FIRST   = -16;
  localparam longint HARRIS_HEAD    = 8;
  localparam int HARRIS_DRAIN       = 8;
  localparam int HARRIS_AHEAD       = 3;
  localparam int HARRIS_PLANE_ROWS  = 3;

  localparam int AG_RAW    = 0;
  localparam int AG_XX     = 1;
  localparam int AG_YY     = 0;
  localparam int AG_R4     = 1;

  // Link masks: A reads only e, B only s (its e link stays masked, because
  // the first rows pop it before the east B has sent anything)
  localparam int MASK_A      = 'hFB;
  localparam int MASK_A_LAST = 'hFF;
  localparam int MASK_B      = 'hEF;
  localparam int MASK_ALL    = 'hFF;

  typedef struct {
    int     width;
    int     groups;
    int     period;
    int     half;
    int     raw_rows;
    int     suppress_at;
    int     prologue;
    int     rows;
    longint first_push;
    longint finish;
    int     head_sends;
  } harris_plan_t;

  // The suppression runs P - 8 modulo P, at 104 or later so that the newest
  // R4 row is read back from the line store after its write
  function automatic harris_plan_t harris_plan(int width, int rows);
    harris_plan_t plan;
    plan.width = width;
    plan.groups = 2 * ((width + 2 + 15) / 16);
    plan.period = 8 * plan.groups;
    plan.half = plan.groups / 2;
    plan.raw_rows = (256 - 3 * plan.half) / plan.groups;
    if (plan.raw_rows > 7)
      plan.raw_rows = 7;
    plan.suppress_at = plan.period - 8;
    while (plan.suppress_at < 104)
      plan.suppress_at += plan.period;
    plan.prologue = 4 + (plan.suppress_at + 8) / plan.period;
    plan.rows = rows;
    plan.first_push = longint'(plan.period) * 4 + plan.suppress_at;
    plan.finish = plan.first_push + longint'(plan.period) * (rows - 6);
    plan.head_sends = 0;
    if (plan.period > 16)
      for (int k = 0; k < 2; k++)
        if (width + k - plan.period >= HARRIS_FIRST + HARRIS_HEAD)
          plan.head_sends++;
    return plan;
  endfunction

  function automatic pair_layout_t harris_layout(int width);
    pair_layout_t layout;
    harris_plan_t plan;
    plan = harris_plan(width, 8);
    layout.width = width;
    layout.stride = plan.groups;
    layout.raw_rows = plan.raw_rows;
    layout.strip_limit = 368;
    return layout;
  endfunction

  function automatic int cycle_of(harris_plan_t plan, longint t);
    longint c;
    c = t % plan.period;
    if (c < 0)
      c += plan.period;
    return int'(c);
  endfunction

  function automatic bit at_cycle(harris_plan_t plan, longint t, int first);
    int c;
    c = cycle_of(plan, t);
    return c == first % plan.period || c == (first + 1) % plan.period;
  endfunction

  // ==========================================================================
  // Contexts
  // ==========================================================================

  // A: products [0, Iyy, Ixy, Ixx] and Sxx of the Ixx window, sent north as
  // [Sxx, Iyy, Ixy, Ixx]. At the boundary the east neighbour's product word
  // comes in on LINK0 instead.
  function automatic context_t harris_a_context(bit boundary);
    context_t c;
    c = context_blank();
    c.pk[0] = window_kernel(KERNEL_GRADIENT, 0, 3, 1);
    c.pk[1] = window_kernel(KERNEL_SUMS, 1);
    c.b_sel[0] = OP_PK1;
    c.alu_op[0] = ALU_PASSB;
    c.alu_op[3] = ALU_OR;
    c.alu3_b_product = 1;
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_a_sel = OP_PK0;
    c.mul_b_sel = OP_PK0;
    c.lane_on[0] = 0;
    set_mul_lane(c, 1, BYTE_OPERAND + 2, BYTE_OPERAND + 2, 8, 0, LANE_SAT_U4);
    set_mul_lane(c, 2, BYTE_OPERAND + 0, BYTE_OPERAND + 2, 9, 0, LANE_SAT_S4);
    set_mul_lane(c, 3, BYTE_OPERAND + 0, BYTE_OPERAND + 0, 8, 0, LANE_SAT_U4);
    c.link0_dir = DIR_E;
    c.link1_dir = DIR_E;
    c.send0_dir = DIR_N;
    c.send1_dir = DIR_W;
    c.send0_source = SRC_ALU3;
    c.send1_source = SRC_PRODUCT;
    c.pack0_source = SRC_PRODUCT;
    c.pack_field[0].x = 6;
    c.pack_field[0].element = PACK_NIBBLE;
    if (boundary) begin
      c.b_sel[1] = OP_LINK0;
      c.alu_op[1] = ALU_OR;
      c.mul_mode = MUL_OFF;
      c.pack0_source = SRC_ALU1;
    end
    return c;
  endfunction

  // B: T and D from the split Iyy/Ixy window and Sxx, four product lanes
  // summed by ALU 3 into R, the post stage gives R4. At the boundary the east
  // neighbour's R comes in on LINK1 and takes the same post stage.
  function automatic context_t harris_b_context(bit boundary);
    context_t c;
    c = context_blank();
    c.pk[0] = window_kernel(KERNEL_TRACE, 1, 6, 0);
    c.pk[1] = window_kernel(KERNEL_SUMS, 1);
    c.b_sel[0] = OP_PK1;
    c.alu_op[0] = ALU_PASSB;
    c.b_sel[1] = OP_LINK0;
    c.alu_op[1] = ALU_PASSB;
    c.alu_lanes[3] = LANES_FOUR;
    c.alu_op[3] = ALU_HADD;
    c.alu3_a_product = 1;
    c.mul_mode = MUL_FOUR;
    c.mul_signed = 1;
    c.mul_a_sel = OP_PK0;
    c.mul_b_sel = OP_PK0;
    set_mul_lane(c, 0, BYTE_OPERAND + 1, BYTE_OPERAND + 1, 4, 0);
    set_mul_lane(c, 1, BYTE_OPERAND + 1, BYTE_OPERAND + 1, 6, 1);
    set_mul_lane(c, 2, BYTE_OPERAND + 3, BYTE_OPERAND + 3, 4, 1);
    set_mul_lane(c, 3, BYTE_ALU0 + 2, BYTE_ALU0 + 2, 4, 1);
    c.sorter = SORT_LOCAL_MAX;
    c.post_source = POST_ALU3;
    c.post_shift = 1;
    c.post_sat = SAT_U4;
    c.link0_dir = DIR_S;
    c.link1_dir = DIR_E;
    c.send0_dir = DIR_N;
    c.send1_dir = DIR_W;
    c.send1_source = SRC_ALU3;
    c.push_source = SRC_SORTER;
    c.pack0_source = SRC_ALU1;
    c.pack_field[0].x = 2;
    c.pack_field[0].y = 4;
    c.pack_field[0].element = PACK_TWO;
    c.pack1_source = SRC_POST;
    c.pack_field[1].element = PACK_NIBBLE;
    if (boundary) begin
      c.b_sel[2] = OP_LINK1;
      c.alu_op[2] = ALU_PASSB;
      c.alu_lanes[3] = LANES_ONE;
      c.alu_op[3] = ALU_PASSA;
      c.alu3_a_product = 0;
    end
    return c;
  endfunction

  // ==========================================================================
  // Line-store entries
  // ==========================================================================
  //
  // Position k of the 16-cycle pattern (T mod 16, k < 8 in the first group of
  // a pair). Lags are counted from the word counter, which reaches word
  // g + 2 of the raw stream in group g because the row turns at the end of
  // group G - 3.
  //
  // Every pack word is written 7 or 8 micro-ops after its last element, so
  // that no stall, however long, can let the next word replace it first. Tile B
  // therefore reads all three rows of both its planes back from the line
  // store instead of writing the newest row through.

  function automatic ls_entry_t nibble_access(int op, int lane, int ag, int row, int lag,
                                              int half);
    ls_entry_t s;
    s = plane_access(op, lane, ag, row, lag, half, HARRIS_PLANE_ROWS);
    s.ls_wadd = WADD_HALF;
    return s;
  endfunction

  function automatic ls_entry_t harris_a_entry(harris_plan_t plan, int k);
    ls_entry_t s;
    int g;
    g = plan.groups;
    s = ls_blank();
    case (k)
      0, 8:  s = plane_access(LS_READ, 0, AG_RAW, 0, 0, g, plan.raw_rows);
      1, 9:  s = plane_access(LS_READ, 1, AG_RAW, 1, 0, g, plan.raw_rows);
      5, 10: s = plane_access(LS_READ, 2, AG_RAW, 2, 0, g, plan.raw_rows);
      3:     s = nibble_access(LS_READ, 3, AG_XX, -2, -2, plan.half);
      4:     s = nibble_access(LS_READ, 4, AG_XX, -1, -2, plan.half);
      6:     s = nibble_access(LS_WRITE0, 5, AG_XX, 0, -2, plan.half);
      default: ;
    endcase
    if (k == 7)
      s.win_adv_b = 1;
    if (k == 7 || k == 15)
      s.win_adv_a = 1;
    return s;
  endfunction

  function automatic ls_entry_t harris_b_entry(harris_plan_t plan, int k);
    ls_entry_t s;
    int g;
    int lag;
    g = plan.groups;
    lag = -(plan.suppress_at - 8) / 16;
    s = ls_blank();
    case (k)
      0, 8:  s = plane_access(LS_READ, 3, AG_YY, -2, -6, g, HARRIS_PLANE_ROWS);
      1, 9:  s = plane_access(LS_READ, 4, AG_YY, -1, -6, g, HARRIS_PLANE_ROWS);
      2, 10: s = plane_access(LS_READ, 5, AG_YY, 0, -6, g, HARRIS_PLANE_ROWS);
      3:     s = nibble_access(LS_READ, 0, AG_R4, -2, lag, plan.half);
      4:     s = nibble_access(LS_READ, 1, AG_R4, -1, lag, plan.half);
      5:     s = nibble_access(LS_READ, 2, AG_R4, 0, lag, plan.half);
      6, 14: s = plane_access(LS_WRITE0, LANE_NONE, AG_YY, 0, -4, g, HARRIS_PLANE_ROWS);
      7:     s = nibble_access(LS_WRITE1, LANE_NONE, AG_R4, 0, -5, plan.half);
      default: ;
    endcase
    if (k == 7)
      s.win_adv_a = 1;
    if (k == 7 || k == 15)
      s.win_adv_b = 1;
    return s;
  endfunction

  // One code for each distinct pair of entries; codes[k] serves position k
  function automatic void harris_ls_codes(harris_plan_t plan, ref tables_t a, ref tables_t b,
                                          output int codes[16], output int used);
    ls_entry_t x;
    ls_entry_t y;
    used = 0;
    for (int k = 0; k < 16; k++) begin
      x = harris_a_entry(plan, k);
      y = harris_b_entry(plan, k);
      codes[k] = -1;
      for (int n = 0; n < used; n++)
        if (ls_entry_word(a.ls[n]) == ls_entry_word(x) && ls_entry_word(b.ls[n]) == ls_entry_word(y))
          codes[k] = n;
      if (codes[k] < 0) begin
        a.ls[used] = x;
        b.ls[used] = y;
        codes[k] = used;
        used++;
      end
    end
  endfunction

  // ==========================================================================
  // Enables and micro-ops
  // ==========================================================================

  // Every e and w word is popped W cycles after its send. The west A pops at
  // T = W - P and W + 1 - P when they fall in the first iteration, so the
  // head sends a word for each of them.
  function automatic pair_step_t harris_step(harris_plan_t plan, longint t);
    pair_step_t step;
    bit head;
    head = (t < HARRIS_FIRST + HARRIS_HEAD);
    step.a = en_blank();
    step.b = en_blank();
    step.a.send0 = 1;
    step.a.pack0 = 1;
    step.a.send1 = at_cycle(plan, t, 0) || (t - HARRIS_FIRST < plan.head_sends);
    step.a.rx_pop0 = !head && at_cycle(plan, t, plan.width);
    step.b.rx_pop0 = !head;
    step.b.pack0 = 1;
    step.b.pack1 = 1;
    step.b.send1 = at_cycle(plan, t, HARRIS_RESPONSE_AT);
    step.b.rx_pop1 = !head && at_cycle(plan, t, plan.width + HARRIS_RESPONSE_AT);
    step.b.res_push = (t >= plan.first_push) && (t < plan.finish)
                      && ((t - plan.first_push) % plan.period < plan.width);
    step.ctx = step.a.rx_pop0 + 2 * step.b.rx_pop1;
    return step;
  endfunction

  function automatic exec_t harris_exec(harris_plan_t plan, ref pair_codes_t codes,
                                        input int ls_codes[16], input longint t);
    exec_t e;
    int k;
    int c;
    k = int'(((t % 16) + 16) % 16);
    c = cycle_of(plan, t);
    e = exec_blank();
    e.from_table = 1;
    e.cv = 1;
    e.ctx = harris_step(plan, t).ctx;
    e.ls_code = ls_codes[k];
    e.en_code = pair_code(codes, harris_step(plan, t));
    e.win_pos = (k + 8) % 16;
    e.row_end = (c == (2 * plan.period - 17) % plan.period);
    e.wcnt_inc = (k % 8 == 7) && !e.row_end;
    e.seq_wait = (c == plan.period - 11) || (t == HARRIS_FIRST);
    e.lsw_slot = (codes.a.ls[ls_codes[k]].ls_op == LS_FREE);
    return e;
  endfunction

  // ==========================================================================
  // Row loops
  // ==========================================================================

  function automatic bit same_block(input exec_t body[$], int first, int other);
    for (int s = 0; s < 16; s++)
      if (encode_exec(body[first + s]) != encode_exec(body[other + s]))
        return 0;
    return 1;
  endfunction

  // Outer loop over the rows; the longest run of equal 16-micro-op blocks
  // goes through a re-armed inner loop placed right after the outer LOOP
  // word. Its body opens with the words before the run, and its repeats
  // start at the run's first word, so that the outer loop can restart at the
  // inner body's first word and no row after the first reads a LOOP word.
  function automatic void harris_rows(vpa_program p, input exec_t body[$], input int count);
    int best_start;
    int best_run;
    int run;
    int outer;
    int inner;
    best_start = 0;
    best_run = 1;
    for (int i = 0; i + 32 <= body.size(); i++) begin
      run = 1;
      while (i + 16 * (run + 1) <= body.size() && same_block(body, i, i + 16 * run))
        run++;
      if (run > best_run) begin
        best_run = run;
        best_start = i;
      end
    end

    outer = p.loop(count);
    if (best_run < 2) begin
      foreach (body[k])
        p.exec(body[k]);
      p.loop_end(outer);
      return;
    end
    inner = p.loop(best_run);
    p.loop_rearm(inner);
    p.loop_start(outer, p.here());
    for (int k = 0; k < best_start; k++)
      p.exec(body[k]);
    p.loop_start(inner, p.here());
    for (int k = 0; k < 16; k++)
      p.exec(body[best_start + k]);
    p.loop_end(inner);
    for (int k = best_start + 16 * best_run; k < body.size(); k++)
      p.exec(body[k]);
    p.loop_end(outer);
  endfunction

  function automatic bit harris_body(harris_plan_t plan, ref pair_codes_t codes,
                                     input int ls_codes[16], input int first, input int count,
                                     output exec_t body[$]);
    longint t0;
    exec_t e;
    bit same;
    same = 1;
    body.delete();
    for (int n = 0; n < count; n++) begin
      t0 = HARRIS_FIRST + HARRIS_HEAD + longint'(plan.period) * (first + n);
      for (int i = 0; i < plan.period; i++) begin
        e = harris_exec(plan, codes, ls_codes, t0 + i);
        if (n == 0)
          body.push_back(e);
        else if (encode_exec(e) != encode_exec(body[i]))
          same = 0;
      end
    end
    return same;
  endfunction

  // ==========================================================================
  // Programs
  // ==========================================================================

  // Fills both programs, and returns 0 when a body does not repeat or a
  // table overflows
  function automatic bit harris_frame_program(harris_plan_t plan, vpa_program setup,
                                              vpa_program frame);
    pair_codes_t codes;
    int ls_codes[16];
    int ls_used;
    exec_t prologue[$];
    exec_t main[$];
    exec_t e;
    pair_step_t step;
    longint sent_a[$];
    longint sent_b[$];
    int left_a;
    int left_b;
    bit ok;

    codes.a = tables_blank();
    codes.b = tables_blank();
    codes.used = 0;
    harris_ls_codes(plan, codes.a, codes.b, ls_codes, ls_used);
    ok = harris_body(plan, codes, ls_codes, 0, plan.prologue, prologue);
    ok &= harris_body(plan, codes, ls_codes, plan.prologue, plan.rows - 6, main);

    // Boundary words still on the e links after the last iteration
    for (longint t = HARRIS_FIRST; t < plan.finish; t++) begin
      step = harris_step(plan, t);
      if (step.a.rx_pop0) begin
        if (sent_a.size() > 0 && sent_a[0] + 8 <= t)
          void'(sent_a.pop_front());
        else
          ok = 0;
      end
      if (step.b.rx_pop1 && sent_b.size() > 0 && sent_b[0] + 8 <= t)
        void'(sent_b.pop_front());
      if (step.a.send1)
        sent_a.push_back(t);
      if (step.b.send1)
        sent_b.push_back(t);
    end
    left_a = sent_a.size();
    left_b = sent_b.size();
    if (left_a > 2 || left_b > 2)
      ok = 0;

    // Frame: generators, windows and row look-ahead
    frame.table_mode(1);
    frame.mask(PAIR_TILES_A);
    frame.set_generator(AG_RAW, 0, plan.groups, plan.raw_rows);
    frame.set_generator(AG_XX, plan.raw_rows * plan.groups, plan.half, HARRIS_PLANE_ROWS);
    frame.set_window(WINDOW_B_NIBBLES);
    frame.mask(PAIR_TILES_B);
    frame.set_generator(AG_YY, 0, plan.groups, HARRIS_PLANE_ROWS);
    frame.set_generator(AG_R4, HARRIS_PLANE_ROWS * plan.groups, plan.half, HARRIS_PLANE_ROWS);
    frame.set_window(WINDOW_A_NIBBLES | WINDOW_B_SPLIT);
    frame.set_state(STATE_MASK, MASK_ALL);
    frame.mask(8'hFF);
    frame.set_state(STATE_WCNT, 0);
    frame.ahead(HARRIS_AHEAD);

    // Window fill; B reads its south link only from T = -8
    for (longint t = HARRIS_FIRST; t < HARRIS_FIRST + HARRIS_HEAD; t++)
      frame.exec(harris_exec(plan, codes, ls_codes, t));
    frame.mask(PAIR_TILES_B);
    frame.set_state(STATE_MASK, MASK_B);
    frame.mask(8'hFF);

    harris_rows(frame, prologue, plan.prologue);
    harris_rows(frame, main, plan.rows - 6);

    // Drain: A sends nothing more, B pops the last north words, both pop
    // the boundary words sent in the last iteration
    for (int i = 0; i < HARRIS_DRAIN; i++) begin
      step.a = en_blank();
      step.b = en_blank();
      step.b.rx_pop0 = 1;
      step.a.rx_pop0 = (i >= HARRIS_DRAIN - left_a);
      step.b.rx_pop1 = (i >= HARRIS_DRAIN - left_b);
      step.ctx = step.a.rx_pop0 + 2 * step.b.rx_pop1;
      e = exec_blank();
      e.from_table = 1;
      e.ctx = step.ctx;
      e.ls_code = ls_codes[11];
      e.en_code = pair_code(codes, step);
      e.lsw_slot = 1;
      frame.exec(e);
    end
    frame.nop(8);
    frame.table_mode(0);
    frame.halt();

    // Setup: link masks, contexts and tables
    setup.mask(8'hFF);
    setup.table_mode(0);
    setup.mask(8'h07);
    setup.set_state(STATE_MASK, MASK_A);
    setup.mask(8'h08);
    setup.set_state(STATE_MASK, MASK_A_LAST);
    setup.mask(PAIR_TILES_B);
    setup.set_state(STATE_MASK, MASK_ALL);
    setup.mask(PAIR_TILES_A);
    setup.context_load(0, harris_a_context(0));
    setup.context_load(1, harris_a_context(1));
    setup.context_load(2, harris_a_context(0));
    setup.context_load(3, harris_a_context(1));
    setup.tables_load(codes.a, ls_used);
    setup.mask(PAIR_TILES_B);
    setup.context_load(0, harris_b_context(0));
    setup.context_load(1, harris_b_context(0));
    setup.context_load(2, harris_b_context(1));
    setup.context_load(3, harris_b_context(1));
    setup.tables_load(codes.b, ls_used);
    setup.mask(8'hFF);
    setup.nop(8);
    setup.halt();

    ok &= frame.fits() && setup.fits() && codes.used <= TABLE_ENTRIES;
    return ok;
  endfunction

  // A steady row takes exactly P cycles
  function automatic real harris_expected_rate(int width);
    harris_plan_t plan;
    plan = harris_plan(width, 8);
    return real'(4 * width - 4) / real'(plan.period);
  endfunction

  // Entry point of the bench: both programs for strips of width W and a
  // frame of rows rows
  function automatic bit harris_pair_programs(int width, int rows, vpa_program setup,
                                              vpa_program frame);
    harris_plan_t plan;
    if (width < 10 || width > 366 || rows < 7)
      return 0;
    plan = harris_plan(width, rows);
    return harris_frame_program(plan, setup, frame);
  endfunction

endpackage
