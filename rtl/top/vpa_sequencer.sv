// ============================================================================
// vpa_sequencer.sv  Microcode store, loops and micro-op issue
// ============================================================================

module vpa_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_phase,

  // Control strobes and registers
  input  logic        start_strobe,
  input  logic        abort_strobe,
  input  logic [7:0]  start_pc,
  input  logic [2:0]  start_raw_rows,
  input  logic [31:0] thresh0,
  input  logic [31:0] thresh1,

  // Microcode window
  input  logic        ucode_ready,
  input  logic        ucode_request,
  input  logic        ucode_write,
  input  logic [7:0]  ucode_address,
  input  logic [63:0] ucode_write_data,
  output logic        ucode_done,
  output logic        ucode_refused,
  output logic [63:0] ucode_read_data,

  // Row and hold state
  input  logic [12:0] rows_written,
  input  logic [12:0] frame_rows,
  input  logic        hold,
  input  logic [7:0]  tile_busy,
  input  logic        array_drained,

  output logic        running,
  output logic        start_pending,
  output logic        abort_now,
  output logic        accepting,
  output logic        frame_load,
  output logic        frame_start,
  output logic        halt_event,
  output logic [12:0] row_limit,

  // Micro-op towards the distribution registers
  output logic        issue_valid,
  output logic [63:0] issue_data,
  output logic        issue_load,
  output logic [2:0]  issue_address,
  output logic [7:0]  issue_select
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Kinds
  // ==========================================================================

  localparam logic [3:0] KIND_EXEC   = 4'h1;
  localparam logic [3:0] KIND_SETR   = 4'h3;
  localparam logic [3:0] KIND_LBRUN  = 4'h4;
  localparam logic [3:0] KIND_LOOP   = 4'h8;
  localparam logic [3:0] KIND_MASK   = 4'h9;
  localparam logic [3:0] KIND_LOAD   = 4'hA;
  localparam logic [3:0] KIND_WAITLB = 4'hB;
  localparam logic [3:0] KIND_AHEAD  = 4'hC;
  localparam logic [3:0] KIND_HALT   = 4'hF;

  // Cycles after an LBRUN before sts_busy of its tiles can be trusted,
  // counting the broadcast register
  localparam logic [3:0] LBRUN_SETTLE = 4'd5;

  // ==========================================================================
  // State
  // ==========================================================================

  logic        start_request;
  logic        start_now;
  logic        ucode_access;
  logic        ucode_refuse;
  logic        stall;
  logic        advance;

  logic [7:0]  fetch_pc;
  logic [7:0]  read_pc;
  logic        read_valid;
  logic [63:0] read_word;

  logic [63:0] word;
  logic        word_valid;
  logic        word_is_data;
  logic [2:0]  word_data_index;

  logic [3:0]  load_left;
  logic [2:0]  load_index;

  logic [1:0]  loop_depth;
  logic [7:0]  loop_start [2];
  logic [7:0]  loop_end [2];
  logic [16:0] loop_count [2];
  logic [16:0] loop_reload [2];
  logic        loop_rearm [2];

  logic [7:0]  tile_mask;
  logic [3:0]  ahead;
  logic [12:0] out_row;
  logic [3:0]  lbrun_settle;
  logic        lbrun_row_pending;
  logic [1:0]  setr_step;
  logic        ucode_access_seen;
  logic        ucode_refuse_seen;

  // START is taken at once and the run begins once the results of the one
  // before have left the array. ABORT acts also while idle, cancels a START
  // that waits, and wins over a START in the same write.
  assign abort_now     = abort_strobe & ctl_phase;
  assign start_request = start_strobe & ctl_phase & !running & !abort_now;
  assign start_now     = (start_request | start_pending) & array_drained & !abort_now;
  assign frame_load    = start_now;

  always_ff @(posedge clk) begin
    if (!reset_n || abort_now || start_now) begin
      start_pending <= 1'b0;
    end else if (start_request) begin
      start_pending <= 1'b1;
    end
  end

  // A window access goes ahead only on the control side's registered copy
  // of the core reset, which also decides its response there, so a core
  // reset either stops the access before the store or lets it finish
  assign ucode_access = ucode_request & ctl_phase & !running & ucode_ready;
  assign ucode_refuse = ucode_request & ctl_phase & running;

  // ==========================================================================
  // Microcode store
  // ==========================================================================

  // The macro's output is undefined after a cycle without enable, so a
  // stalled sequencer reads the held word again instead of idling the macro.
  logic [7:0] ucode_address_now;

  assign ucode_address_now = !running ? ucode_address : (advance ? fetch_pc : read_pc);

  vpa_sram_256x64 u_ucode (
    .clk        (clk),
    .enable     (running | ucode_access),
    .write      (ucode_access & ucode_write),
    .address    (ucode_address_now),
    .write_data (ucode_write_data),
    .read_data  (read_word)
  );

  // Window accesses answer one cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ucode_access_seen <= 1'b0;
      ucode_refuse_seen <= 1'b0;
      ucode_done        <= 1'b0;
      ucode_refused     <= 1'b0;
      ucode_read_data   <= '0;
    end else begin
      ucode_access_seen <= ucode_access;
      ucode_refuse_seen <= ucode_refuse;
      ucode_done        <= ucode_access_seen | ucode_refuse_seen;
      if (ucode_access_seen) begin
        ucode_read_data <= read_word;
        ucode_refused   <= 1'b0;
      end else if (ucode_refuse_seen) begin
        ucode_read_data <= '0;
        ucode_refused   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Decode stage waits
  // ==========================================================================

  logic [3:0]  word_kind;
  logic        word_control;
  logic [12:0] row_needed;
  logic        rows_ready;
  logic        exec_waits;
  logic        waitlb_waits;

  assign word_kind    = word[63:60];
  assign word_control = word_valid & !word_is_data;

  // Row that a waiting EXEC needs, out_row + AHEAD up to the frame's rows.
  // It is kept as a register and updated with out_row and ahead, so that
  // the stall starts from one compare of two registers.
  function automatic logic [12:0] needed_row(input logic [12:0] row, input logic [3:0] lead,
                                             input logic [12:0] limit);
    logic [13:0] target;
    target     = 14'(row) + 14'(lead);
    needed_row = (target < 14'(limit)) ? target[12:0] : limit;
  endfunction

  assign rows_ready = rows_written >= row_needed;

  assign exec_waits   = word_control & (word_kind == KIND_EXEC) & word[17] & !rows_ready;
  assign waitlb_waits = word_control & (word_kind == KIND_WAITLB)
                        & ((lbrun_settle != 4'd0) | ((tile_busy & tile_mask) != 8'd0));

  assign stall   = hold | exec_waits | waitlb_waits;
  assign advance = running & !stall;

  // ==========================================================================
  // Read stage: load tagging and loop set-up
  // ==========================================================================

  logic [3:0]  read_kind;
  logic        read_is_data;
  logic        read_pushes_loop;

  assign read_kind        = read_word[63:60];
  assign read_is_data     = load_left != 4'd0;
  assign read_pushes_loop = advance & read_valid & !read_is_data & (read_kind == KIND_LOOP)
                            & (loop_depth != 2'd2);

  // Loop state seen by the fetch compare includes a LOOP word read in this
  // cycle, so that a body ending at the very next word has no bubble.
  logic [1:0]  seen_depth;
  logic [7:0]  seen_start [2];
  logic [7:0]  seen_end [2];
  logic [16:0] seen_count [2];
  logic [16:0] seen_reload [2];
  logic        seen_rearm [2];
  logic        seen_at_end [2];
  logic        seen_more [2];
  logic [16:0] seen_less [2];
  logic [16:0] read_count;

  assign read_count = (read_word[15:0] == 16'd0) ? 17'h10000 : 17'(read_word[15:0]);

  // The end and count compares are made before the LOOP word bypass, so the
  // late microcode output passes only the bypass mux on its way to the loop
  // decisions. A count field of 0 stands for 65,536, whose decrement is the
  // field's own 16-bit decrement, so the bypass decrements the field without
  // the zero test.
  always_comb begin
    seen_depth = loop_depth;
    for (int level = 0; level < 2; level++) begin
      seen_start[level]  = loop_start[level];
      seen_end[level]    = loop_end[level];
      seen_count[level]  = loop_count[level];
      seen_reload[level] = loop_reload[level];
      seen_rearm[level]  = loop_rearm[level];
      seen_at_end[level] = fetch_pc == loop_end[level];
      seen_more[level]   = loop_count[level] > 17'd1;
      seen_less[level]   = loop_count[level] - 17'd1;
    end
    if (read_pushes_loop) begin
      seen_depth = loop_depth + 2'd1;
      for (int level = 0; level < 2; level++) begin
        if (loop_depth == 2'(level)) begin
          seen_start[level]  = read_word[32] ? read_word[31:24] : read_pc + 8'd1;
          seen_end[level]    = read_word[23:16];
          seen_count[level]  = read_count;
          seen_reload[level] = read_count;
          seen_rearm[level]  = read_word[33];
          seen_at_end[level] = fetch_pc == read_word[23:16];
          seen_more[level]   = read_word[15:0] != 16'd1;
          seen_less[level]   = 17'(16'(read_word[15:0] - 16'd1));
        end
      end
    end
  end

  // Loop end compare on the address being read. A re-armed inner loop stays
  // on the stack after its last iteration, so the outer end is also compared
  // while it sits there.
  logic        inner_end;
  logic        inner_repeat;
  logic        inner_done;
  logic        outer_seen;
  logic        outer_end;
  logic        outer_repeat;
  logic        outer_done;
  logic [1:0]  next_depth;
  logic [16:0] next_count [2];
  logic [7:0]  next_pc;

  assign inner_end    = (seen_depth == 2'd2) & seen_at_end[1];
  assign inner_repeat = inner_end & seen_more[1];
  assign inner_done   = inner_end & !inner_repeat;

  assign outer_seen   = (seen_depth == 2'd1)
                        | ((seen_depth == 2'd2) & !inner_repeat & (inner_done | seen_rearm[1]));
  assign outer_end    = outer_seen & seen_at_end[0];
  assign outer_repeat = outer_end & seen_more[0];
  assign outer_done   = outer_end & !outer_repeat;

  always_comb begin
    next_pc = fetch_pc + 8'd1;
    if (inner_repeat) begin
      next_pc = seen_start[1];
    end else if (outer_repeat) begin
      next_pc = seen_start[0];
    end

    next_count[1] = seen_count[1];
    if (inner_repeat) begin
      next_count[1] = seen_less[1];
    end else if (inner_done) begin
      next_count[1] = seen_reload[1];
    end

    next_count[0] = seen_count[0];
    if (outer_repeat) begin
      next_count[0] = seen_less[0];
    end else if (outer_done) begin
      next_count[0] = seen_reload[0];
    end

    // Ending the outer loop also drops a re-armed inner one
    next_depth = seen_depth;
    if (outer_done) begin
      next_depth = seen_rearm[0] ? 2'd1 : 2'd0;
    end else if (inner_done && !seen_rearm[1]) begin
      next_depth = 2'd1;
    end
  end

  // ==========================================================================
  // Fetch, read and decode registers
  // ==========================================================================

  logic halt_now;

  assign halt_now = advance & word_control & (word_kind == KIND_HALT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running         <= 1'b0;
      fetch_pc        <= '0;
      read_pc         <= '0;
      read_valid      <= 1'b0;
      word            <= '0;
      word_valid      <= 1'b0;
      word_is_data    <= 1'b0;
      word_data_index <= '0;
      load_left       <= '0;
      load_index      <= '0;
      loop_depth      <= '0;
      for (int level = 0; level < 2; level++) begin
        loop_start[level]  <= '0;
        loop_end[level]    <= '0;
        loop_count[level]  <= '0;
        loop_reload[level] <= '0;
        loop_rearm[level]  <= 1'b0;
      end
    end else if (start_now) begin
      running    <= 1'b1;
      fetch_pc   <= start_pc;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      load_left  <= '0;
      loop_depth <= '0;
    end else if (abort_now || halt_now) begin
      running    <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      load_left  <= '0;
      loop_depth <= '0;
    end else if (advance) begin
      fetch_pc   <= next_pc;
      read_pc    <= fetch_pc;
      read_valid <= 1'b1;

      word            <= read_word;
      word_valid      <= read_valid;
      word_is_data    <= read_is_data;
      word_data_index <= load_index;

      if (read_valid) begin
        if (read_is_data) begin
          load_left  <= load_left - 4'd1;
          load_index <= load_index + 3'd1;
        end else if (read_kind == KIND_LOAD) begin
          load_left  <= 4'(read_word[2:0]) + 4'd1;
          load_index <= '0;
        end
      end

      loop_depth <= next_depth;
      for (int level = 0; level < 2; level++) begin
        loop_start[level]  <= seen_start[level];
        loop_end[level]    <= seen_end[level];
        loop_count[level]  <= next_count[level];
        loop_reload[level] <= seen_reload[level];
        loop_rearm[level]  <= seen_rearm[level];
      end
    end
  end

  // The splitter takes beats while running, except in the cycle after START.
  // Its flag is a register of its own, set as running stays high, so that
  // the beat's taken flag does not wait for running's fanout.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= running & !(abort_now | halt_now);
    end
  end

  // ==========================================================================
  // Decode stage actions
  // ==========================================================================

  // row_limit is out_row + RAW_ROWS, kept beside out_row so that the
  // splitter's row-open compare starts from a register. RAW_ROWS is loaded
  // from RAW_LAYOUT on START, on the same edge as the core's frame copy.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_mask         <= '1;
      ahead             <= '0;
      out_row           <= '0;
      row_needed        <= '0;
      row_limit         <= '0;
      lbrun_settle      <= '0;
      lbrun_row_pending <= 1'b0;
      setr_step         <= '0;
      frame_start       <= 1'b0;
      halt_event        <= 1'b0;
    end else if (abort_now) begin
      lbrun_settle      <= '0;
      lbrun_row_pending <= 1'b0;
      setr_step         <= '0;
      frame_start       <= 1'b0;
      halt_event        <= 1'b0;
    end else begin
      frame_start <= start_now;
      halt_event  <= halt_now;

      if (lbrun_settle != 4'd0) begin
        lbrun_settle <= lbrun_settle - 4'd1;
      end
      if (setr_step != 2'd0) begin
        setr_step <= setr_step - 2'd1;
      end

      if (start_now) begin
        tile_mask         <= '1;
        ahead             <= '0;
        out_row           <= '0;
        row_needed        <= '0;
        row_limit         <= 13'(start_raw_rows);
        lbrun_settle      <= '0;
        lbrun_row_pending <= 1'b0;
        setr_step         <= 2'd2;
      end else if (advance && word_control) begin
        case (word_kind)
          KIND_EXEC: begin
            if (word[26]) begin
              out_row    <= out_row + 13'd1;
              row_needed <= needed_row(out_row + 13'd1, ahead, frame_rows);
              row_limit  <= row_limit + 13'd1;
            end
          end
          KIND_LBRUN: begin
            lbrun_settle <= LBRUN_SETTLE;
            if (word[19]) begin
              lbrun_row_pending <= 1'b1;
            end
          end
          KIND_MASK: begin
            tile_mask <= word[7:0];
          end
          KIND_WAITLB: begin
            if (lbrun_row_pending) begin
              out_row           <= out_row + 13'd1;
              row_needed        <= needed_row(out_row + 13'd1, ahead, frame_rows);
              row_limit         <= row_limit + 13'd1;
              lbrun_row_pending <= 1'b0;
            end
          end
          KIND_AHEAD: begin
            ahead      <= word[3:0];
            row_needed <= needed_row(out_row, word[3:0], frame_rows);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The two threshold writes fill the cycles in which the first program word
  // is still being read, so the program itself starts without delay.
  always_comb begin
    issue_valid   = 1'b0;
    issue_data    = '0;
    issue_load    = 1'b0;
    issue_address = '0;
    issue_select  = tile_mask;
    if (setr_step == 2'd2) begin
      issue_valid  = 1'b1;
      issue_data   = {KIND_SETR, 8'h00, 4'hE, 16'h0000, thresh0};
      issue_select = '1;
    end else if (setr_step == 2'd1) begin
      issue_valid  = 1'b1;
      issue_data   = {KIND_SETR, 8'h00, 4'hF, 16'h0000, thresh1};
      issue_select = '1;
    end else if (advance && word_valid) begin
      if (word_is_data) begin
        issue_valid   = 1'b1;
        issue_data    = word;
        issue_load    = 1'b1;
        issue_address = word_data_index;
      end else if (!word_kind[3]) begin
        issue_valid = 1'b1;
        issue_data  = word;
      end
    end
  end

endmodule
