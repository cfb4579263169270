// ============================================================================
// vpa_tile_pe.sv  Processing-element datapath, stages S1 to S7
// ============================================================================

module vpa_tile_pe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_write,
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
    logic            mul_a_from_alu_0;
    logic            mul_b_from_alu_0;
    logic [3:0][2:0] mul_a_byte;
    logic [3:0][2:0] mul_b_byte;
    logic [3:0]      mul_lane_on;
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
  logic [3:0][6:0][5:0]   context_select;
  logic [3:0][3:0][31:0]  context_pack;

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
  logic [31:0] unit_b;
  logic [31:0] unit_b_shifted;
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

  for (genvar c = 0; c < 4; c++) begin : g_context
    assign context_select[c][0] = stored_words[c][0][5:0];
    assign context_select[c][1] = stored_words[c][0][11:6];
    assign context_select[c][2] = stored_words[c][0][17:12];
    assign context_select[c][3] = stored_words[c][0][23:18];
    assign context_select[c][4] = stored_words[c][0][29:24];
    assign context_select[c][5] = stored_words[c][2][13:8];
    assign context_select[c][6] = stored_words[c][2][19:14];

    for (genvar n = 0; n < 4; n++) begin : g_pack
      assign context_pack[c][n] = stored_words[c][7+n];
    end
  end

  // ----------------------------------------------------------------------------
  // Link controls of the next micro-op
  // ----------------------------------------------------------------------------

  // The link directions, the link reads and the pop of each receive FIFO are
  // decoded in the cycle before S1 and registered, so that the FIFO pointers
  // and the loop-mode wait see flops only. A CFG in S1 is written at the end
  // of the cycle, so its word replaces the stored one here.
  logic [1:0]        next_context;
  logic [10:0][31:0] next_words;
  logic [1:0]        next_reads;
  logic [1:0][2:0]   next_link_dir;
  logic [7:0]        next_pop;

  assign next_context = next_uop[59:58];

  for (genvar w = 0; w < 11; w++) begin : g_next_word
    assign next_words[w] = (cfg_write && (cfg_index == 6'(11 * 32'(next_context) + w))) ? cfg_data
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

  // Pop enables: bit 0 rx_pop0, bit 1 rx_pop1
  assign next_link_dir[0] = next_words[2][30:28];
  assign next_link_dir[1] = next_words[4][28:26];
  assign next_pop         = ({8{next_enable[0]}} & (8'b00000001 << next_link_dir[0]))
                          | ({8{next_enable[1]}} & (8'b00000001 << next_link_dir[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_link  <= '0;
      link_dir    <= '0;
      send_dir    <= '0;
      link_pop    <= '0;
    end else if (next_load) begin
      reads_link  <= next_reads;
      link_dir    <= next_link_dir;
      send_dir[0] <= next_words[4][31:29];
      send_dir[1] <= next_words[5][14:12];
      link_pop    <= next_pop;
    end
  end

  logic        writeback_write;
  logic [31:0] writeback_data;

  vpa_tile_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .set_write       (reg_write),
    .set_index       (reg_index),
    .set_data        (reg_data),
    .writeback_write (writeback_write),
    .writeback_index (control_s6.wb_reg),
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
    .context_index   (issue_uop[59:58]),
    .pack_config     (context_pack),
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
    .context_index   (issue_uop[59:58]),
    .context_select  (context_select),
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
    assign control_s1.mul_a_byte[i]   = context_words[3][3*i +: 3];
    assign control_s1.mul_b_byte[i]   = context_words[3][12+3*i +: 3];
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
  assign control_s1.mul_a_from_alu_0 = context_words[2][23];
  assign control_s1.mul_b_from_alu_0 = context_words[2][24];
  assign control_s1.mul_lane_on      = context_words[3][27:24];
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
    .a_from_alu_0  (control_s2.mul_a_from_alu_0),
    .b_from_alu_0  (control_s2.mul_b_from_alu_0),
    .a_byte        (control_s2.mul_a_byte),
    .b_byte        (control_s2.mul_b_byte),
    .lane_on       (control_s2.mul_lane_on),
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
      control_s5       <= '0;
    end else begin
      alu_1_s5         <= alu_1_s4;
      alu_2_s5         <= alu_2_result;
      operand_b3_s5    <= operand_b3_shifted;
      alu_3_control_s5 <= alu_3_control;
      control_s5       <= control_s4;
    end
  end

  // ----------------------------------------------------------------------------
  // S5 ALU 3
  // ----------------------------------------------------------------------------

  // The product and the sorter result arrive at the end of S4, so their
  // shift for B stays in S5
  assign unit_b = control_s5.b3_from_product ? product : sorter_result;

  vpa_tile_lane_shifter u_shift_unit (
    .value  (unit_b),
    .select (alu_3_control_s5.shift_select),
    .right  (1'b0),
    .result (unit_b_shifted)
  );

  assign alu_3_a = control_s5.a3_from_product ? product : alu_2_s5;
  assign alu_3_b = (control_s5.b3_from_product || control_s5.b3_from_sorter) ? unit_b_shifted : operand_b3_s5;

  vpa_tile_alu u_alu_3 (
    .operand_a    (alu_3_a),
    .operand_b    (alu_3_b),
    .op           (alu_3_control_s5.op),
    .subtract     (alu_3_control_s5.subtract),
    .shift_select (alu_3_control_s5.shift_select),
    .lanes        (control_s5.lanes[3]),
    .result       (alu_3_result)
  );

  always_ff @(posedge s5_clk) begin
    if (!rst_n) begin
      alu_1_s6   <= '0;
      alu_2_s6   <= '0;
      alu_3_s6   <= '0;
      product_s6 <= '0;
      sorter_s6  <= '0;
      control_s6 <= '0;
    end else begin
      alu_1_s6   <= alu_1_s5;
      alu_2_s6   <= alu_2_s5;
      alu_3_s6   <= alu_3_result;
      product_s6 <= product;
      sorter_s6  <= sorter_result[7:0];
      control_s6 <= control_s5;
    end
  end

  // ----------------------------------------------------------------------------
  // S6 post stage and register write
  // ----------------------------------------------------------------------------

  always_comb begin
    case (control_s6.post_source)
      3'd0:    post_input = alu_1_s6;
      3'd1:    post_input = alu_2_s6;
      3'd2:    post_input = alu_3_s6;
      3'd3:    post_input = product_s6;
      3'd4:    post_input = {24'h000000, sorter_s6};
      default: post_input = 32'h00000000;
    endcase
  end

  vpa_tile_post u_post (
    .value    (post_input),
    .shift    (control_s6.post_shift),
    .saturate (control_s6.post_saturate),
    .result   (post_result)
  );

  // Destination sources: 0 post, 1 ALU 1, 2 ALU 2, 3 ALU 3, 4 product,
  // 5 sorter, 6 and 7 zero
  function automatic logic [31:0] source_value(input logic [2:0] code, input logic [31:0] post,
                                               input logic [31:0] alu_1, input logic [31:0] alu_2,
                                               input logic [31:0] alu_3, input logic [31:0] multiply,
                                               input logic [7:0] sort);
    case (code)
      3'd0:    return post;
      3'd1:    return alu_1;
      3'd2:    return alu_2;
      3'd3:    return alu_3;
      3'd4:    return multiply;
      3'd5:    return {24'h000000, sort};
      default: return 32'h00000000;
    endcase
  endfunction

  // Field element: 0 and 3 a byte at nibble X, 1 a nibble at X, 2 the
  // nibbles at X (low) and Y (high)
  function automatic logic [7:0] field_element(input logic [31:0] value, input logic [7:0] field);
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

  assign writeback_write = valid_s6 && control_s6.wb_en;
  assign writeback_data  = source_value(control_s6.wb_source, post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);

  // ----------------------------------------------------------------------------
  // Destination registers (end of S6)
  // ----------------------------------------------------------------------------

  logic             clash;
  logic [1:0][7:0]  send_hot_next;

  assign clash = control_s6.send[0] && control_s6.send[1] && (control_s6.send_dir[0] == control_s6.send_dir[1]);

  assign send_hot_next[0] = {8{valid_s6 && control_s6.send[0]}} & (8'b00000001 << control_s6.send_dir[0]);
  assign send_hot_next[1] = {8{valid_s6 && control_s6.send[1] && !clash}} & (8'b00000001 << control_s6.send_dir[1]);

  always_ff @(posedge s6_clk) begin
    if (!rst_n) begin
      push_value    <= '0;
      send_value    <= '0;
      pack_four_bit <= '0;
      pack_element  <= '0;
    end else begin
      push_value    <= 16'(source_value(control_s6.push_source, post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6));
      send_value[0] <= source_value(control_s6.send_source[0], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);
      send_value[1] <= source_value(control_s6.send_source[1], post_result, alu_1_s6, alu_2_s6, alu_3_s6, product_s6, sorter_s6);
      pack_four_bit[0] <= (control_s6.pack_field[0][7:6] == 2'd1);
      pack_four_bit[1] <= (control_s6.pack_field[1][7:6] == 2'd1);
      pack_element[0]  <= field_element(source_value(control_s6.pack_source[0], post_result, alu_1_s6, alu_2_s6,
                                                     alu_3_s6, product_s6, sorter_s6),
                                        control_s6.pack_field[0]);
      pack_element[1]  <= field_element(source_value(control_s6.pack_source[1], post_result, alu_1_s6, alu_2_s6,
                                                     alu_3_s6, product_s6, sorter_s6),
                                        control_s6.pack_field[1]);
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
