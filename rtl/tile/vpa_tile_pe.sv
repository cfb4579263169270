// ============================================================================
// vpa_tile_pe.sv  Processing-element datapath, stages S1 to S7
// ============================================================================

module vpa_tile_pe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_write,
  input  logic             cfg_in_s1,
  input  logic [5:0]       cfg_index,
  input  logic [31:0]      cfg_data,
  input  logic             reg_write,
  input  logic [3:0]       reg_index,
  input  logic [31:0]      reg_data,
  input  logic             issue,
  input  logic [63:0]      issue_uop,
  input  logic [6:0]       issue_enable,
  input  logic [71:0]      window_a,
  input  logic [71:0]      window_b,
  input  logic [5:0]       window_mode,
  input  logic [1:0][31:0] link_head,
  input  logic [63:0]      next_uop,
  input  logic [6:0]       next_enable,
  input  logic             next_load,
  output logic [1:0][2:0]  link_dir,
  output logic [1:0]       reads_link,
  output logic [1:0][2:0]  send_dir,
  output logic [7:0]       read_mask,
  output logic [7:0]       send_mask,
  output logic [7:0]       link_pop,
  output logic             push_valid,
  output logic [15:0]      push_value,
  output logic [1:0][7:0]  send_hot,
  output logic [1:0][31:0] send_value,
  output logic             send_clash,
  output logic [1:0]       pack_shift,
  output logic [1:0]       pack_four_bit,
  output logic [1:0][7:0]  pack_element
);

  localparam logic [5:0] SEL_LINK_0 = 6'd35;
  localparam logic [5:0] SEL_LINK_1 = 6'd41;
  localparam int         OP_ABS     = 12;

  // Enable bits of the micro-op or the enable entry
  localparam int EN_RX_POP_0 = 0;
  localparam int EN_RX_POP_1 = 1;
  localparam int EN_SEND_0   = 2;
  localparam int EN_SEND_1   = 3;
  localparam int EN_RES_PUSH = 4;
  localparam int EN_PACK_0   = 5;
  localparam int EN_PACK_1   = 6;

  typedef struct packed {
    logic [15:0] op;
    logic        subtract;
    logic [2:0][7:0] shift_select;
  } alu_control_t;

  typedef struct packed {
    logic [3:0][2:0] lanes;
    logic [6:0]      alu_1;
    logic [6:0]      alu_2;
    logic [6:0]      alu_3;
    logic            a3_from_product;
    logic            b3_from_product;
    logic            b3_from_sorter;
    logic [1:0]      mul_mode;
    logic            mul_signed;
    logic [3:0][7:0] mul_x_select;
    logic [3:0]      mul_x_sign;
    logic [3:0][7:0] mul_y_select;
    logic [3:0]      mul_y_sign;
    logic [3:0]      mul_negate;
    logic [3:0][3:0] mul_shift;
    logic [3:0][1:0] mul_saturate;
    logic [2:0]      post_source;
    logic [3:0]      post_shift;
    logic [2:0]      post_saturate;
    logic [2:0]      push_source;
    logic [2:0]      wb_source;
    logic [1:0][2:0] send_source;
    logic [1:0][2:0] send_dir;
    logic [1:0][2:0] pack_source;
    logic [1:0][7:0] pack_field;
    logic            res_push;
    logic [1:0]      send;
    logic [1:0]      pack;
    logic            wb_en;
    logic [3:0]      wb_reg;
  } stage_control_t;

  // Context words
  logic [3:0][10:0][31:0] stored_words;
  logic [10:0][31:0]      context_words;
  logic [6:0][41:0]       operand_lines;
  logic [3:0][31:0]       pack_config;

  // Register file and operands
  logic [15:0][31:0] registers;
  logic [3:0][31:0]  packed_operands;
  logic [6:0]        one_lane;
  logic [6:0][31:0]  operands;

  // Stage valid and control
  logic           valid_s1;
  logic           valid_s2;
  logic           valid_s3;
  logic           valid_s4;
  logic           valid_s5;
  logic           valid_s6;
  stage_control_t control_s1;
  stage_control_t control_s2;
  stage_control_t control_s3;
  stage_control_t control_s4;
  stage_control_t control_s5;
  stage_control_t control_s6;

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;

  // Decoded ALU controls, one stage ahead of their ALU
  alu_control_t alu_0_control_s2;
  alu_control_t alu_1_control_s3;
  alu_control_t alu_2_control_s4;
  alu_control_t alu_3_control_s5;
  alu_control_t alu_1_control;
  alu_control_t alu_2_control;
  alu_control_t alu_3_control;

  // Stage data
  logic [31:0] operand_a_s2;
  logic [31:0] operand_b0_s2;
  logic [31:0] operand_b1_s2;
  logic [31:0] operand_b2_s2;
  logic [31:0] operand_b3_s2;
  logic [31:0] multiplier_a_s2;
  logic [31:0] multiplier_b_s2;
  logic [31:0] operand_b0_shifted;
  logic [31:0] operand_b1_shifted;
  logic [31:0] operand_b2_shifted;
  logic [31:0] operand_b3_shifted;
  logic [31:0] alu_0_result;
  logic [31:0] alu_0_s3;
  logic [31:0] operand_b1_s3;
  logic [31:0] operand_b2_s3;
  logic [31:0] operand_b3_s3;
  logic [31:0] alu_1_result;
  logic [31:0] alu_1_s4;
  logic [31:0] operand_b2_s4;
  logic [31:0] operand_b3_s4;
  logic [31:0] alu_2_result;
  logic [31:0] alu_1_s5;
  logic [31:0] alu_2_s5;
  logic [31:0] operand_b3_s5;
  logic [2:0]  b3_source_s5;
  logic [31:0] alu_3_a;
  logic [31:0] alu_3_b;
  logic [31:0] alu_3_result;
  logic [31:0] alu_1_s6;
  logic [31:0] alu_2_s6;
  logic [31:0] alu_3_s6;
  logic [31:0] product_s6;
  logic [7:0]  sorter_s6;
  logic [31:0] post_input;
  logic [31:0] post_result;
  logic [31:0] product;
  logic [31:0] sorter_result;

  // The shift select has one one-hot row per lane layout, cleared for ABS so
  // that B' is zero and the reverse adder gives 0 - A
  function automatic alu_control_t decode_alu(input logic [6:0] field, input logic [2:0] lanes);
    alu_control_t control;
    control.op       = 16'(1) << field[3:0];
    control.subtract = (field[3:0] == 4'd2) || (field[3:0] == 4'd7) || (field[3:0] == 4'd8) || (field[3:0] == 4'd9);
    for (int l = 0; l < 3; l++) begin
      control.shift_select[l] = (8'b00000001 << field[6:4]) & {8{lanes[l] && (field[3:0] != 4'(OP_ABS))}};
    end
    return control;
  endfunction

  // Lane one-hot: bit 0 one 32-bit lane (modes 0 and 3), bit 1 two 16-bit lanes, bit 2 four bytes
  function automatic logic [2:0] decode_lanes(input logic [1:0] mode);
    return {mode == 2'd2, mode == 2'd1, (mode == 2'd0) || (mode == 2'd3)};
  endfunction

  // ----------------------------------------------------------------------------
  // Configuration and register file
  // ----------------------------------------------------------------------------

  vpa_tile_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .context_select (issue_uop[59:58]),
    .words          (stored_words),
    .context_words  (context_words)
  );

  // ----------------------------------------------------------------------------
  // Link controls of the next micro-op
  // ----------------------------------------------------------------------------

  // The link directions, the link reads and the pop of each receive FIFO are
  // decoded in the cycle before S1 and registered, so that the FIFO pointers
  // and the loop-mode wait see flops only. A CFG in S1 is written at the end
  // of the cycle, so its word replaces the stored one here. The replacement
  // takes cfg_in_s1 rather than cfg_write, which also carries the wait: these
  // registers load only when S1 does not wait, and then the two agree.
  logic [1:0]        next_context;
  logic [10:0][31:0] next_words;
  logic [1:0]        next_reads;
  logic [1:0][2:0]   next_link_dir;
  logic [7:0]        next_pop;

  assign next_context = next_uop[59:58];

  for (genvar w = 0; w < 11; w++) begin : g_next_word
    assign next_words[w] = (cfg_in_s1 && (cfg_index == 6'(11 * 32'(next_context) + w))) ? cfg_data
                                                                                          : stored_words[next_context][w];
  end

  // A context reads LINK0 when a used operand selects it or a packed
  // operand is in mode 7, and LINK1 when a used operand selects it
  always_comb begin
    logic [6:0]      used;
    logic [6:0][5:0] code;
    logic            wide;
    logic            lanes;
    wide  = (next_words[2][21:20] == 2'd1);
    lanes = (next_words[2][21:20] == 2'd2);
    for (int k = 0; k < 5; k++) begin
      code[k] = next_words[0][6*k +: 6];
      used[k] = 1'b1;
    end
    code[5] = next_words[2][13:8];
    code[6] = next_words[2][19:14];
    used[4] = !(next_words[1][29] || next_words[1][30]);
    used[5] = wide && !next_words[2][23];
    used[6] = wide && !next_words[2][24];
    for (int i = 0; i < 4; i++) begin
      used[5] = used[5] || (lanes && next_words[3][24+i] && next_words[3][3*i+2]);
      used[6] = used[6] || (lanes && next_words[3][24+i] && next_words[3][12+3*i+2]);
    end
    next_reads = 2'b00;
    for (int k = 0; k < 7; k++) begin
      next_reads[0] = next_reads[0] || (used[k] && (code[k] == SEL_LINK_0));
      next_reads[1] = next_reads[1] || (used[k] && (code[k] == SEL_LINK_1));
    end
    next_reads[0] = next_reads[0] || (next_words[7][31:29] == 3'd7) || (next_words[8][31:29] == 3'd7)
                                  || (next_words[9][31:29] == 3'd7) || (next_words[10][31:29] == 3'd7);
  end

  // Pop enables, and the direction masks of the loop-mode wait: the
  // directions read or popped, and those sent to by an EXEC that sends
  logic [1:0][2:0] next_send_dir;
  logic [1:0][7:0] next_read_hot;
  logic [1:0][7:0] next_send_hot;
  logic [1:0]      next_sends;

  assign next_link_dir[0] = next_words[2][30:28];
  assign next_link_dir[1] = next_words[4][28:26];
  assign next_send_dir[0] = next_words[4][31:29];
  assign next_send_dir[1] = next_words[5][14:12];
  assign next_sends       = {2{next_uop[57]}} & {next_enable[EN_SEND_1], next_enable[EN_SEND_0]};

  for (genvar k = 0; k < 2; k++) begin : g_next_mask
    assign next_read_hot[k] = 8'b00000001 << next_link_dir[k];
    assign next_send_hot[k] = 8'b00000001 << next_send_dir[k];
  end

  assign next_pop = ({8{next_enable[EN_RX_POP_0]}} & next_read_hot[0])
                  | ({8{next_enable[EN_RX_POP_1]}} & next_read_hot[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_link <= '0;
      link_dir   <= '0;
      send_dir   <= '0;
      link_pop   <= '0;
      read_mask  <= '0;
      send_mask  <= '0;
    end else if (next_load) begin
      reads_link <= next_reads;
      link_dir   <= next_link_dir;
      send_dir   <= next_send_dir;
      link_pop   <= next_pop;
      read_mask  <= ({8{next_reads[0] | next_enable[EN_RX_POP_0]}} & next_read_hot[0])
                  | ({8{next_reads[1] | next_enable[EN_RX_POP_1]}} & next_read_hot[1]);
      send_mask  <= ({8{next_sends[0]}} & next_send_hot[0]) | ({8{next_sends[1]}} & next_send_hot[1]);
    end
  end

  // Operand select lines and packed-operand words of the next micro-op's
  // context, decoded here and registered with S1, so that the crossbar and
  // the packed operands start from flops rather than from the context
  // index. They matter only while an EXEC is in S1, and no CFG can write
  // its context until it leaves.
  logic [6:0][5:0]  next_codes;
  logic [6:0][41:0] next_lines;
  logic             lines_clk;

  for (genvar k = 0; k < 5; k++) begin : g_next_code
    assign next_codes[k] = next_words[0][6*k +: 6];
  end

  assign next_codes[5] = next_words[2][13:8];
  assign next_codes[6] = next_words[2][19:14];

  for (genvar k = 0; k < 7; k++) begin : g_next_lines
    for (genvar code = 0; code < 42; code++) begin : g_code
      assign next_lines[k][code] = (next_codes[k] == 6'(code));
    end
  end

  vpa_clock_gate u_lines_gate (
    .clk       (clk),
    .enable    (next_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lines_clk)
  );

  always_ff @(posedge lines_clk) begin
    if (!rst_n) begin
      operand_lines <= '0;
      pack_config   <= '0;
    end else begin
      operand_lines <= next_lines;
      pack_config   <= next_words[10:7];
    end
  end

  logic [15:0] writeback_hot;
  logic [31:0] writeback_data;

  vpa_tile_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .set_write       (reg_write),
    .set_index       (reg_index),
    .set_data        (reg_data),
    .writeback_hot   (writeback_hot),
    .writeback_data  (writeback_data),
    .registers       (registers)
  );

  // ----------------------------------------------------------------------------
  // S1 operand selection
  // ----------------------------------------------------------------------------

  vpa_tile_pack_operands u_pack (
    .window_a        (window_a),
    .window_b        (window_b),
    .split           ({window_mode[5], window_mode[1]}),
    .link_byte       (link_head[0][7:0]),
    .pack_config     (pack_config),
    .packed_operands (packed_operands)
  );

  // Operand order: A, B0 to B3, multiplier A and B. Each takes the
  // immediate extended by the lane mode of its ALU.
  assign one_lane[0] = control_s1.lanes[0][0];
  assign one_lane[1] = control_s1.lanes[0][0];
  assign one_lane[2] = control_s1.lanes[1][0];
  assign one_lane[3] = control_s1.lanes[2][0];
  assign one_lane[4] = control_s1.lanes[3][0];
  assign one_lane[5] = 1'b1;
  assign one_lane[6] = 1'b1;

  vpa_tile_crossbar u_crossbar (
    .registers       (registers),
    .window_a        (window_a),
    .window_b        (window_b),
    .immediate       (issue_uop[15:0]),
    .one_lane        (one_lane),
    .link_head       (link_head),
    .packed_operands (packed_operands),
    .lines           (operand_lines),
    .operands        (operands)
  );

  // ----------------------------------------------------------------------------
  // Stage control
  // ----------------------------------------------------------------------------

  assign valid_s1 = issue && issue_uop[57];

  for (genvar k = 0; k < 4; k++) begin : g_lanes
    assign control_s1.lanes[k] = decode_lanes(context_words[2][2*k +: 2]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_mul_lane
    assign control_s1.mul_shift[i]    = context_words[4][4*i +: 4];
    assign control_s1.mul_saturate[i] = context_words[5][21+2*i +: 2];
  end

  assign control_s1.alu_1            = context_words[1][13:7];
  assign control_s1.alu_2            = context_words[1][20:14];
  assign control_s1.alu_3            = context_words[1][27:21];
  assign control_s1.a3_from_product  = context_words[1][28];
  assign control_s1.b3_from_product  = context_words[1][29];
  assign control_s1.b3_from_sorter   = context_words[1][30] && !context_words[1][29];
  assign control_s1.mul_mode         = context_words[2][21:20];
  assign control_s1.mul_signed       = context_words[2][22];

  // Multiplier byte selects. The 16x16 product takes the cross terms of the
  // low and high bytes of its operands; the lanes take their byte fields.
  localparam logic [3:0] WIDE_X_BYTE = 4'b0110;
  localparam logic [3:0] WIDE_Y_BYTE = 4'b1010;

  for (genvar i = 0; i < 4; i++) begin : g_mul_select
    logic       wide;
    logic       lane_on;
    logic [2:0] x_byte;
    logic [2:0] y_byte;

    assign wide    = (context_words[2][21:20] == 2'd1);
    assign lane_on = context_words[3][24+i];
    assign x_byte  = wide ? {!context_words[2][23], 1'b0, WIDE_X_BYTE[i]} : context_words[3][3*i +: 3];
    assign y_byte  = wide ? {!context_words[2][24], 1'b0, WIDE_Y_BYTE[i]} : context_words[3][12+3*i +: 3];

    assign control_s1.mul_x_select[i] = {8{wide || lane_on}} & (8'b00000001 << x_byte);
    assign control_s1.mul_y_select[i] = {8{wide || lane_on}} & (8'b00000001 << y_byte);
    assign control_s1.mul_x_sign[i]   = wide ? WIDE_X_BYTE[i] : (lane_on && context_words[2][22]);
    assign control_s1.mul_y_sign[i]   = wide ? WIDE_Y_BYTE[i] : (lane_on && context_words[2][22]);
  end
  assign control_s1.mul_negate       = context_words[3][31:28];
  assign control_s1.post_source      = context_words[4][18:16];
  assign control_s1.post_shift       = context_words[4][22:19];
  assign control_s1.post_saturate    = context_words[4][25:23];
  assign control_s1.push_source      = context_words[5][2:0];
  assign control_s1.wb_source        = context_words[5][5:3];
  assign control_s1.send_source[0]   = context_words[5][8:6];
  assign control_s1.send_source[1]   = context_words[5][11:9];
  assign control_s1.send_dir         = send_dir;
  assign control_s1.pack_source[0]   = context_words[5][17:15];
  assign control_s1.pack_source[1]   = context_words[5][20:18];
  assign control_s1.pack_field[0]    = context_words[6][7:0];
  assign control_s1.pack_field[1]    = context_words[6][23:16];
  assign control_s1.res_push         = issue_enable[EN_RES_PUSH];
  assign control_s1.send             = {issue_enable[EN_SEND_1], issue_enable[EN_SEND_0]};
  assign control_s1.pack             = {issue_enable[EN_PACK_1], issue_enable[EN_PACK_0]};
  assign control_s1.wb_en            = issue_uop[24];
  assign control_s1.wb_reg           = issue_uop[23:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
    end
  end

  vpa_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (valid_s1 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  vpa_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (valid_s2 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  vpa_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (valid_s3 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  vpa_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (valid_s4 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  vpa_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (valid_s5 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  vpa_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (valid_s6 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  // ----------------------------------------------------------------------------
  // Operand register (end of S1)
  // ----------------------------------------------------------------------------

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      operand_a_s2     <= '0;
      operand_b0_s2    <= '0;
      operand_b1_s2    <= '0;
      operand_b2_s2    <= '0;
      operand_b3_s2    <= '0;
      multiplier_a_s2  <= '0;
      multiplier_b_s2  <= '0;
      alu_0_control_s2 <= '0;
      control_s2       <= '0;
    end else begin
      operand_a_s2     <= operands[0];
      operand_b0_s2    <= operands[1];
      operand_b1_s2    <= operands[2];
      operand_b2_s2    <= operands[3];
      operand_b3_s2    <= operands[4];
      multiplier_a_s2  <= operands[5];
      multiplier_b_s2  <= operands[6];
      alu_0_control_s2 <= decode_alu(context_words[1][6:0], control_s1.lanes[0]);
      control_s2       <= control_s1;
    end
  end

  // ----------------------------------------------------------------------------
  // Sorter (S1 to S4)
  // ----------------------------------------------------------------------------

  vpa_tile_sorter u_sorter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid_s1       (valid_s1),
    .valid_s2       (valid_s2),
    .valid_s3       (valid_s3),
    .valid_s4       (valid_s4),
    .window_a       (window_a),
    .window_b       (window_b),
    .mode           (context_words[2][27:25]),
    .threshold_low  (registers[14][7:0]),
    .threshold_high (registers[15][7:0]),
    .result         (sorter_result)
  );

  // ----------------------------------------------------------------------------
  // S2 ALU 0 and multiplier operands
  // ----------------------------------------------------------------------------

  // Every ALU takes B already shifted. B1 and B2 are shifted in the stage
  // before their ALU. B0 is shifted here because S1 has no room for it.
  vpa_tile_lane_shifter u_shift_b0 (
    .value  (operand_b0_s2),
    .select (alu_0_control_s2.shift_select),
    .right  (1'b0),
    .result (operand_b0_shifted)
  );

  vpa_tile_alu u_alu_0 (
    .operand_a    (operand_a_s2),
    .operand_b    (operand_b0_shifted),
    .op           (alu_0_control_s2.op),
    .subtract     (alu_0_control_s2.subtract),
    .shift_select (alu_0_control_s2.shift_select),
    .lanes        (control_s2.lanes[0]),
    .result       (alu_0_result)
  );

  vpa_tile_multiplier u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid_s2      (valid_s2),
    .valid_s3      (valid_s3),
    .valid_s4      (valid_s4),
    .alu_0_result  (alu_0_result),
    .operand_a     (multiplier_a_s2),
    .operand_b     (multiplier_b_s2),
    .mode          (control_s2.mul_mode),
    .lanes_signed  (control_s2.mul_signed),
    .x_select      (control_s2.mul_x_select),
    .x_sign        (control_s2.mul_x_sign),
    .y_select      (control_s2.mul_y_select),
    .y_sign        (control_s2.mul_y_sign),
    .lane_negate   (control_s2.mul_negate),
    .lane_shift    (control_s2.mul_shift),
    .lane_saturate (control_s2.mul_saturate),
    .product       (product)
  );

  assign alu_1_control = decode_alu(control_s2.alu_1, control_s2.lanes[1]);

  vpa_tile_lane_shifter u_shift_b1 (
    .value  (operand_b1_s2),
    .select (alu_1_control.shift_select),
    .right  (1'b0),
    .result (operand_b1_shifted)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      alu_0_s3         <= '0;
      operand_b1_s3    <= '0;
      operand_b2_s3    <= '0;
      operand_b3_s3    <= '0;
      alu_1_control_s3 <= '0;
      control_s3       <= '0;
    end else begin
      alu_0_s3         <= alu_0_result;
      operand_b1_s3    <= operand_b1_shifted;
      operand_b2_s3    <= operand_b2_s2;
      operand_b3_s3    <= operand_b3_s2;
      alu_1_control_s3 <= alu_1_control;
      control_s3       <= control_s2;
    end
  end

  // ----------------------------------------------------------------------------
  // S3 ALU 1
  // ----------------------------------------------------------------------------

  vpa_tile_alu u_alu_1 (
    .operand_a    (alu_0_s3),
    .operand_b    (operand_b1_s3),
    .op           (alu_1_control_s3.op),
    .subtract     (alu_1_control_s3.subtract),
    .shift_select (alu_1_control_s3.shift_select),
    .lanes        (control_s3.lanes[1]),
    .result       (alu_1_result)
  );

  assign alu_2_control = decode_alu(control_s3.alu_2, control_s3.lanes[2]);

  vpa_tile_lane_shifter u_shift_b2 (
    .value  (operand_b2_s3),
    .select (alu_2_control.shift_select),
    .right  (1'b0),
    .result (operand_b2_shifted)
  );

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      alu_1_s4         <= '0;
      operand_b2_s4    <= '0;
      operand_b3_s4    <= '0;
      alu_2_control_s4 <= '0;
      control_s4       <= '0;
    end else begin
      alu_1_s4         <= alu_1_result;
      operand_b2_s4    <= operand_b2_shifted;
      operand_b3_s4    <= operand_b3_s3;
      alu_2_control_s4 <= alu_2_control;
      control_s4       <= control_s3;
    end
  end

  // ----------------------------------------------------------------------------
  // S4 ALU 2
  // ----------------------------------------------------------------------------

  vpa_tile_alu u_alu_2 (
    .operand_a    (alu_1_s4),
    .operand_b    (operand_b2_s4),
    .op           (alu_2_control_s4.op),
    .subtract     (alu_2_control_s4.subtract),
    .shift_select (alu_2_control_s4.shift_select),
    .lanes        (control_s4.lanes[2]),
    .result       (alu_2_result)
  );

  assign alu_3_control = decode_alu(control_s4.alu_3, control_s4.lanes[3]);

  vpa_tile_lane_shifter u_shift_b3 (
    .value  (operand_b3_s4),
    .select (alu_3_control.shift_select),
    .right  (1'b0),
    .result (operand_b3_shifted)
  );

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      alu_1_s5         <= '0;
      alu_2_s5         <= '0;
      operand_b3_s5    <= '0;
      alu_3_control_s5 <= '0;
      b3_source_s5     <= '0;
      control_s5       <= '0;
    end else begin
      alu_1_s5         <= alu_1_s4;
      alu_2_s5         <= alu_2_result;
      operand_b3_s5    <= operand_b3_shifted;
      alu_3_control_s5 <= alu_3_control;
      b3_source_s5     <= {control_s4.b3_from_product, control_s4.b3_from_sorter,
                           !(control_s4.b3_from_product || control_s4.b3_from_sorter)};
      control_s5       <= control_s4;
    end
  end

  // ----------------------------------------------------------------------------
  // S5 ALU 3
  // ----------------------------------------------------------------------------

  // The product and the sorter result arrive at the end of S4, so their
  // shift for B stays in S5. Each is shifted on its own and the source is
  // chosen by a one-hot from S4 after the shift.
  logic [31:0] product_shifted;
  logic [31:0] sorter_shifted;

  vpa_tile_lane_shifter u_shift_product (
    .value  (product),
    .select (alu_3_control_s5.shift_select),
    .right  (1'b0),
    .result (product_shifted)
  );

  vpa_tile_lane_shifter u_shift_sorter (
    .value  (sorter_result),
    .select (alu_3_control_s5.shift_select),
    .right  (1'b0),
    .result (sorter_shifted)
  );

  assign alu_3_a = control_s5.a3_from_product ? product : alu_2_s5;
  assign alu_3_b = ({32{b3_source_s5[2]}} & product_shifted)
                 | ({32{b3_source_s5[1]}} & sorter_shifted)
                 | ({32{b3_source_s5[0]}} & operand_b3_s5);

  vpa_tile_alu u_alu_3 (
    .operand_a    (alu_3_a),
    .operand_b    (alu_3_b),
    .op           (alu_3_control_s5.op),
    .subtract     (alu_3_control_s5.subtract),
    .shift_select (alu_3_control_s5.shift_select),
    .lanes        (control_s5.lanes[3]),
    .result       (alu_3_result)
  );

  // ----------------------------------------------------------------------------
  // S6 sources chosen in S5
  // ----------------------------------------------------------------------------

  // The post stage's input is chosen here among the values that are already
  // registered in S5, so that only ALU 3's result is selected in S6. The
  // destination sources are decoded one-hot for the same reason.
  // Destination sources: 0 post, 1 ALU 1, 2 ALU 2, 3 ALU 3, 4 product,
  // 5 sorter, 6 and 7 zero
  function automatic logic [5:0] source_hot(input logic [2:0] code);
    return 6'((7'b0000001 << code) & 7'b0111111);
  endfunction

  logic [31:0]     post_early;
  logic [31:0]     post_early_s6;
  logic            post_alu_3_s6;
  logic [5:0][5:0] source_hot_s6;

  always_comb begin
    case (control_s5.post_source)
      3'd0:    post_early = alu_1_s5;
      3'd1:    post_early = alu_2_s5;
      3'd3:    post_early = product;
      3'd4:    post_early = {24'h000000, sorter_result[7:0]};
      default: post_early = 32'h00000000;
    endcase
  end

  always_ff @(posedge s5_clk) begin
    if (!rst_n) begin
      alu_1_s6      <= '0;
      alu_2_s6      <= '0;
      alu_3_s6      <= '0;
      product_s6    <= '0;
      sorter_s6     <= '0;
      post_early_s6 <= '0;
      post_alu_3_s6 <= 1'b0;
      source_hot_s6 <= '0;
      control_s6    <= '0;
    end else begin
      alu_1_s6      <= alu_1_s5;
      alu_2_s6      <= alu_2_s5;
      alu_3_s6      <= alu_3_result;
      product_s6    <= product;
      sorter_s6     <= sorter_result[7:0];
      post_early_s6 <= post_early;
      post_alu_3_s6 <= (control_s5.post_source == 3'd2);
      source_hot_s6 <= {source_hot(control_s5.pack_source[1]), source_hot(control_s5.pack_source[0]),
                        source_hot(control_s5.send_source[1]), source_hot(control_s5.send_source[0]),
                        source_hot(control_s5.push_source), source_hot(control_s5.wb_source)};
      control_s6    <= control_s5;
    end
  end

  // Register file entry written at the end of S6, decoded in S5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_hot <= '0;
    end else begin
      writeback_hot <= {16{valid_s5 && control_s5.wb_en}} & (16'h0001 << control_s5.wb_reg);
    end
  end

  // ----------------------------------------------------------------------------
  // S6 post stage and register write
  // ----------------------------------------------------------------------------

  assign post_input = post_early_s6 | ({32{post_alu_3_s6}} & alu_3_s6);

  vpa_tile_post u_post (
    .value    (post_input),
    .shift    (control_s6.post_shift),
    .saturate (control_s6.post_saturate),
    .result   (post_result)
  );

  // The post result arrives last and enters at the final OR
  function automatic logic [31:0] source_value(input logic [5:0] hot, input logic [31:0] post,
                                               input logic [31:0] alu_1, input logic [31:0] alu_2,
                                               input logic [31:0] alu_3, input logic [31:0] multiply,
                                               input logic [7:0] sort);
    logic [31:0] early;
    early = ({32{hot[1]}} & alu_1)
          | ({32{hot[2]}} & alu_2)
          | ({32{hot[3]}} & alu_3)
          | ({32{hot[4]}} & multiply)
          | ({32{hot[5]}} & {24'h000000, sort});
    return early | ({32{hot[0]}} & post);
  endfunction

  assign writeback_data = source_value(source_hot_s6[0], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);

  // ----------------------------------------------------------------------------
  // Destination registers (end of S6)
  // ----------------------------------------------------------------------------

  // A pack destination's value is registered whole with its field decoded,
  // and the element is cut out in S7. Field element: 0 and 3 a byte at
  // nibble X, 1 a nibble at X, 2 the nibbles at X (low) and Y (high).
  logic             clash;
  logic [1:0][7:0]  send_hot_next;
  logic [1:0][31:0] pack_value;
  logic [1:0][7:0]  pack_low_hot;
  logic [1:0][7:0]  pack_high_hot;
  logic [1:0][7:0]  pack_high_next;

  assign clash = control_s6.send[0] && control_s6.send[1] && (control_s6.send_dir[0] == control_s6.send_dir[1]);

  assign send_hot_next[0] = {8{valid_s6 && control_s6.send[0]}} & (8'b00000001 << control_s6.send_dir[0]);
  assign send_hot_next[1] = {8{valid_s6 && control_s6.send[1] && !clash}} & (8'b00000001 << control_s6.send_dir[1]);

  for (genvar p = 0; p < 2; p++) begin : g_pack_field
    always_comb begin
      case (control_s6.pack_field[p][7:6])
        2'd1:    pack_high_next[p] = 8'h00;
        2'd2:    pack_high_next[p] = 8'b00000001 << control_s6.pack_field[p][5:3];
        default: pack_high_next[p] = 8'(9'b000000010 << control_s6.pack_field[p][2:0]);
      endcase
    end
  end

  always_ff @(posedge s6_clk) begin
    if (!rst_n) begin
      push_value    <= '0;
      send_value    <= '0;
      pack_four_bit <= '0;
      pack_value    <= '0;
      pack_low_hot  <= '0;
      pack_high_hot <= '0;
    end else begin
      push_value    <= 16'(source_value(source_hot_s6[1], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6));
      send_value[0] <= source_value(source_hot_s6[2], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);
      send_value[1] <= source_value(source_hot_s6[3], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);
      pack_value[0] <= source_value(source_hot_s6[4], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);
      pack_value[1] <= source_value(source_hot_s6[5], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);
      for (int p = 0; p < 2; p++) begin
        pack_four_bit[p] <= (control_s6.pack_field[p][7:6] == 2'd1);
        pack_low_hot[p]  <= 8'b00000001 << control_s6.pack_field[p][2:0];
        pack_high_hot[p] <= pack_high_next[p];
      end
    end
  end

  // S7 pack elements
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pack_element[p] = '0;
      for (int n = 0; n < 8; n++) begin
        pack_element[p][3:0] = pack_element[p][3:0] | ({4{pack_low_hot[p][n]}} & pack_value[p][4*n +: 4]);
        pack_element[p][7:4] = pack_element[p][7:4] | ({4{pack_high_hot[p][n]}} & pack_value[p][4*n +: 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      send_hot   <= '0;
      send_clash <= 1'b0;
      pack_shift <= '0;
    end else begin
      push_valid <= valid_s6 && control_s6.res_push;
      send_hot   <= send_hot_next;
      send_clash <= valid_s6 && clash;
      pack_shift <= {2{valid_s6}} & control_s6.pack;
    end
  end

endmodule
