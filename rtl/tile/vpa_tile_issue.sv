// ============================================================================
// vpa_tile_issue.sv  Micro-op input, loop control and S1 issue
// ============================================================================

module vpa_tile_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        uop_valid,
  input  logic [63:0] uop_data,
  input  logic        uop_load,
  input  logic [2:0]  uop_addr,
  input  logic        uop_sel,
  input  logic        uop_hold,

  input  logic        link_wait,

  output logic [63:0] s1_uop,
  output logic [63:0] pe_uop,
  output logic [21:0] s1_slot,
  output logic [6:0]  s1_enable,
  output logic [12:0] next_access,
  output logic [63:0] next_uop,
  output logic [6:0]  next_enable,
  output logic        next_load,
  output logic [3:0]  next_win_pos,
  output logic        s1_exec,
  output logic        s1_from_loop,
  output logic        s1_state,
  output logic        exec_issue,
  output logic        cfg_write,
  output logic        cfg_in_s1,
  output logic        reg_write,
  output logic        state_write,
  output logic        clear_error,
  output logic        sts_busy
);

  localparam logic [3:0] KIND_EXEC   = 4'h1;
  localparam logic [3:0] KIND_CFG    = 4'h2;
  localparam logic [3:0] KIND_SETR   = 4'h3;
  localparam logic [3:0] KIND_LBRUN  = 4'h4;
  localparam logic [3:0] KIND_CLRERR = 4'h5;

  // ---------------------------------------------------------------------------
  // Tile input register (U0)
  // ---------------------------------------------------------------------------

  logic        u0_valid;
  logic [63:0] u0_data;
  logic        u0_load;
  logic [2:0]  u0_addr;
  logic        u0_sel;
  logic        u0_hold;

  // The register has no clock gate, because uop_valid arrives late from
  // the pin and must not reach a gate's enable. Every field loads on every
  // edge. u0_data and u0_addr are read only with u0_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u0_valid <= 1'b0;
      u0_data  <= '0;
      u0_load  <= 1'b0;
      u0_addr  <= '0;
      u0_sel   <= 1'b0;
      u0_hold  <= 1'b0;
    end else begin
      u0_valid <= uop_valid;
      u0_data  <= uop_data;
      u0_load  <= uop_load;
      u0_addr  <= uop_addr;
      u0_sel   <= uop_sel;
      u0_hold  <= uop_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop buffer
  // ---------------------------------------------------------------------------

  logic        loop_fetching;
  logic [2:0]  fetch_pc;
  logic [2:0]  loop_last;
  logic [15:0] loop_remaining;
  logic [2:0]  fetch_index;
  logic [63:0] pc_word;
  logic [63:0] first_word;
  logic [7:0][20:0] access_fields;

  vpa_tile_loop_buffer u_loop_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (u0_valid & u0_sel & u0_load),
    .write_index (u0_addr),
    .write_data  (u0_data),
    .read_index  (fetch_pc),
    .read_data   (pc_word),
    .first_data  (first_word),
    .access_fields (access_fields)
  );

  // ---------------------------------------------------------------------------
  // S1 decode and waits
  // ---------------------------------------------------------------------------

  logic       s1_valid;
  logic [3:0] s1_kind;
  logic       s1_wait;
  logic       s1_go;
  logic       s1_advance;

  assign s1_kind = s1_uop[63:60];

  // Only loop-buffer micro-ops wait, because broadcast tiles must stay in
  // lockstep. A loop micro-op is always valid, and s1_loop_exec marks a
  // loop EXEC, so the wait is one AND-OR behind the link flags.
  logic s1_loop_exec;

  assign s1_wait = (s1_from_loop & u0_hold) | (s1_loop_exec & link_wait);

  assign s1_go         = s1_valid & !s1_wait;
  assign s1_advance    = !s1_valid | !s1_wait;
  assign exec_issue    = s1_exec & !s1_wait;
  assign cfg_in_s1     = s1_valid & (s1_kind == KIND_CFG);
  assign cfg_write     = cfg_in_s1 & !s1_wait;
  assign reg_write     = s1_go & (s1_kind == KIND_SETR) & !s1_uop[52];
  assign state_write   = s1_state & !s1_wait;
  assign clear_error   = s1_go & (s1_kind == KIND_CLRERR);

  // ---------------------------------------------------------------------------
  // Loop sequencing
  // ---------------------------------------------------------------------------

  logic        loop_start;
  logic        fetch_select;
  logic        fetch;
  logic [2:0]  last_entry;
  logic [15:0] remaining_now;
  logic        pass_end;
  logic        broadcast_accept;
  logic        s1_load;
  logic [63:0] s1_next;
  logic        s1_clk;

  // LBRUN from the loop buffer itself is ignored. A broadcast micro-op never
  // waits, so the start does not depend on the wait logic. s1_lbrun marks a
  // broadcast LBRUN in S1, decoded as it loads.
  logic s1_lbrun;

  assign loop_start    = s1_lbrun;
  assign fetch_select  = loop_start | loop_fetching;
  assign fetch         = loop_start | (loop_fetching & s1_advance);
  assign fetch_index   = loop_start ? 3'd0 : fetch_pc;
  assign last_entry    = loop_start ? s1_uop[18:16] : loop_last;
  assign remaining_now = loop_start ? s1_uop[15:0] - 16'd1 : loop_remaining;
  assign pass_end      = (fetch_index == last_entry);

  assign broadcast_accept = u0_valid & u0_sel & !u0_load & !loop_fetching;
  assign s1_load          = fetch | (s1_advance & broadcast_accept);
  // The select leaves out the wait, which only decides whether S1 loads.
  // The loop start selects last, between entry 0 and the word at fetch_pc.
  assign s1_next          = loop_start ? first_word : (loop_fetching ? pc_word : u0_data);
  assign next_load        = s1_load;
  assign next_uop         = s1_next;
  assign next_win_pos     = s1_next[35:32];

  // ---------------------------------------------------------------------------
  // Access fields of the next loop micro-op
  // ---------------------------------------------------------------------------

  // The address precompute cannot wait for the loop-buffer read behind the
  // fetch index. The raw fields at both possible next indices are registered
  // here, and the fetch of this cycle picks one of them in the next. They
  // pass the slot tables after that pick, so a table write is seen at once.
  logic [2:0]  fetch_pc_stepped;
  logic [20:0] access_stepped;
  logic [20:0] access_kept;
  logic        fetched;
  logic [20:0] loop_access;
  logic [20:0] next_raw;

  assign fetch_pc_stepped = pass_end ? 3'd0 : fetch_index + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_stepped <= '0;
      access_kept    <= '0;
      fetched        <= 1'b0;
    end else begin
      access_stepped <= access_fields[fetch_pc_stepped];
      access_kept    <= access_fields[fetch_pc];
      fetched        <= fetch;
    end
  end

  assign loop_access = loop_start ? access_fields[0] : (fetched ? access_stepped : access_kept);
  assign next_raw    = fetch_select ? loop_access : u0_data[56:36];

  // ---------------------------------------------------------------------------
  // Slot tables and table mode
  // ---------------------------------------------------------------------------

  logic              table_mode;
  logic [15:0][21:0] line_entries;
  logic [15:0][6:0]  enable_entries;
  logic [21:0]       next_slot;

  vpa_tile_slot_table u_slot_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_index      (pe_uop[53:48]),
    .cfg_data       (pe_uop[31:0]),
    .line_entries   (line_entries),
    .enable_entries (enable_entries)
  );

  // Tile state register 7. The micro-op after the SETR still reads in the
  // old mode, as it does the old entry after a CFG.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_mode <= 1'b0;
    end else if (state_write & (s1_uop[51:48] == 4'd7)) begin
      table_mode <= s1_uop[0];
    end
  end

  // Entry layout: op 1:0, lane 4:2, generator 6:5, row 9:7, word 15:10,
  // word count 17:16, advances 19:18 and 21:20
  always_comb begin
    if (table_mode) begin
      next_slot = line_entries[next_raw[20:17]];
    end else begin
      next_slot = {next_raw[1:0], next_raw[3:2], 1'b0, next_raw[4], next_raw[10:5],
                   next_raw[13:11], next_raw[15:14], next_raw[18:16], next_raw[20:19]};
    end
  end

  always_comb begin
    if (table_mode) begin
      next_enable = enable_entries[s1_next[52:49]];
    end else begin
      next_enable = {s1_next[18], s1_next[19], s1_next[25], s1_next[28], s1_next[29], s1_next[30], s1_next[31]};
    end
  end

  assign next_access = next_slot[17:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_fetching  <= 1'b0;
      fetch_pc       <= '0;
      loop_last      <= '0;
      loop_remaining <= '0;
    end else begin
      if (loop_start) begin
        loop_last <= s1_uop[18:16];
      end
      if (fetch) begin
        fetch_pc <= fetch_pc_stepped;
        if (pass_end) begin
          loop_fetching  <= (remaining_now != 16'd0);
          loop_remaining <= remaining_now - 16'd1;
        end else begin
          loop_fetching  <= 1'b1;
          loop_remaining <= remaining_now;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S1 register
  // ---------------------------------------------------------------------------

  vpa_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s1_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_uop    <= '0;
      s1_slot   <= '0;
      s1_enable <= '0;
    end else begin
      s1_uop    <= s1_next;
      s1_slot   <= next_slot;
      s1_enable <= next_enable;
    end
  end

  // Copy for the PE, loaded only by the kinds it acts on, so that it is
  // kept apart from s1_uop and halves that register's load.
  logic [3:0] next_kind;
  logic       pe_load;
  logic       pe_clk;

  assign next_kind = s1_next[63:60];
  assign pe_load   = s1_load &
                     ((next_kind == KIND_EXEC) | (next_kind == KIND_CFG) | (next_kind == KIND_SETR));

  vpa_clock_gate u_pe_gate (
    .clk       (clk),
    .enable    (pe_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pe_clk)
  );

  always_ff @(posedge pe_clk) begin
    if (!rst_n) begin
      pe_uop <= '0;
    end else begin
      pe_uop <= s1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_from_loop <= 1'b0;
      s1_exec      <= 1'b0;
      s1_loop_exec <= 1'b0;
      s1_lbrun     <= 1'b0;
      s1_state     <= 1'b0;
    end else if (s1_advance | fetch) begin
      s1_valid     <= s1_load;
      s1_from_loop <= fetch;
      s1_exec      <= s1_load & (next_kind == KIND_EXEC);
      s1_loop_exec <= fetch & (next_kind == KIND_EXEC);
      s1_lbrun     <= s1_load & !fetch & (next_kind == KIND_LBRUN);
      s1_state     <= s1_load & (next_kind == KIND_SETR) & s1_next[52];
    end
  end

  // ---------------------------------------------------------------------------
  // Busy status
  // ---------------------------------------------------------------------------

  logic loop_fetching_next;
  logic s1_loop_next;

  assign loop_fetching_next = fetch ? (!pass_end | (remaining_now != 16'd0)) : loop_fetching;
  assign s1_loop_next       = (s1_advance | fetch) ? fetch : (s1_valid & s1_from_loop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= loop_fetching_next | s1_loop_next;
    end
  end

endmodule
