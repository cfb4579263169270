// ============================================================================
// vpa_tile_pe.sv  Processing-element datapath, stages S1 to S6
// ============================================================================

module vpa_tile_pe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [31:0] reg_data,
  input  logic        issue,
  input  logic [63:0] issue_uop,
  input  logic [71:0] window_a,
  input  logic [71:0] window_b,
  input  logic [31:0] link_head,
  output logic        reads_link,
  output logic        post_valid,
  output logic [31:0] post_value,
  output logic        post_res_push,
  output logic        post_tx_en,
  output logic [2:0]  post_tx_dir,
  output logic        post_pack_en
);

  localparam logic [5:0] SEL_LINK = 6'd35;
  localparam int         OP_ABS   = 12;

  typedef struct packed {
    logic [15:0] op;
    logic        subtract;
    logic [2:0][7:0] shift_select;
  } alu_control_t;

  typedef struct packed {
    logic [6:0] alu_1;
    logic [6:0] alu_2;
    logic [6:0] alu_3;
    logic [2:0] lanes;
    logic       b2_from_product;
    logic       b3_from_sorter;
    logic [1:0] post_source;
    logic [3:0] post_shift;
    logic [1:0] post_saturate;
    logic       res_push;
    logic       tx_en;
    logic [2:0] tx_dir;
    logic       pack_en;
    logic       wb_en;
    logic [3:0] wb_reg;
  } stage_control_t;

  // Context words
  logic [31:0][31:0]     stored_words;
  logic [3:0][6:0][5:0]  context_select;
  logic [3:0][3:0][31:0] context_pack;
  logic [3:0][31:0]      context_words;
  logic [31:0]           word_select;
  logic [31:0]           word_alu;
  logic [31:0]           word_unit;
  logic [31:0]           word_post;
  logic [1:0]            multiplier_mode;
  logic                  multiplier_active;

  // Register file and operands
  logic [15:0][31:0] registers;
  logic [3:0][31:0]  packed_operands;
  logic [6:0][5:0]   operand_select;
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
  logic [31:0] operand_b0_shifted;
  logic [31:0] operand_b1_shifted;
  logic [31:0] product_shifted;
  logic [31:0] alu_2_b;
  logic [31:0] operand_b2_shifted;
  logic [31:0] alu_3_b_source;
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
  logic [31:0] alu_2_s5;
  logic [31:0] operand_b3_s5;
  logic [31:0] early_source_s5;
  logic [31:0] alu_3_result;
  logic [31:0] alu_3_s6;
  logic [31:0] late_source_s6;
  logic [31:0] post_input;
  logic [31:0] post_result;
  logic [31:0] product;
  logic [31:0] sorter_next;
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
    assign context_select[c][0] = stored_words[8*c][5:0];
    assign context_select[c][1] = stored_words[8*c][11:6];
    assign context_select[c][2] = stored_words[8*c][17:12];
    assign context_select[c][3] = stored_words[8*c][23:18];
    assign context_select[c][4] = stored_words[8*c][29:24];
    assign context_select[c][5] = stored_words[8*c+2][5:0];
    assign context_select[c][6] = stored_words[8*c+2][11:6];

    for (genvar n = 0; n < 4; n++) begin : g_pack
      assign context_pack[c][n] = stored_words[8*c+4+n];
    end
  end

  assign word_select = context_words[0];
  assign word_alu    = context_words[1];
  assign word_unit   = context_words[2];
  assign word_post   = context_words[3];

  vpa_tile_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .set_write       (reg_write),
    .set_index       (reg_index),
    .set_data        (reg_data),
    .writeback_write (valid_s6 && control_s6.wb_en),
    .writeback_index (control_s6.wb_reg),
    .writeback_data  (post_result),
    .registers       (registers)
  );

  // ----------------------------------------------------------------------------
  // S1 operand selection
  // ----------------------------------------------------------------------------

  vpa_tile_pack_operands u_pack (
    .window_a        (window_a),
    .window_b        (window_b),
    .context_index   (issue_uop[59:58]),
    .pack_config     (context_pack),
    .packed_operands (packed_operands)
  );

  // Operand order: A, B0 to B3, multiplier A and B
  assign operand_select[0] = word_select[5:0];
  assign operand_select[1] = word_select[11:6];
  assign operand_select[2] = word_select[17:12];
  assign operand_select[3] = word_select[23:18];
  assign operand_select[4] = word_select[29:24];
  assign operand_select[5] = word_unit[5:0];
  assign operand_select[6] = word_unit[11:6];

  vpa_tile_crossbar u_crossbar (
    .registers       (registers),
    .window_a        (window_a),
    .window_b        (window_b),
    .immediate       (issue_uop[15:0]),
    .lane_mode       (word_alu[29:28]),
    .link_head       (link_head),
    .packed_operands (packed_operands),
    .context_index   (issue_uop[59:58]),
    .context_select  (context_select),
    .operands        (operands)
  );

  // LINK counts only where a unit consumes the operand
  assign multiplier_mode   = word_unit[13:12];
  assign multiplier_active = (multiplier_mode == 2'd1) || (multiplier_mode == 2'd2);

  assign reads_link = (operand_select[0] == SEL_LINK)
                   || (operand_select[1] == SEL_LINK)
                   || (operand_select[2] == SEL_LINK)
                   || ((operand_select[3] == SEL_LINK) && !word_post[8])
                   || ((operand_select[4] == SEL_LINK) && !word_post[9])
                   || (multiplier_active && (operand_select[5] == SEL_LINK))
                   || (multiplier_active && (operand_select[6] == SEL_LINK));

  // ----------------------------------------------------------------------------
  // Stage control
  // ----------------------------------------------------------------------------

  assign valid_s1 = issue && issue_uop[57];

  // Lane one-hot: bit 0 one 32-bit lane (modes 0 and 3), bit 1 two 16-bit lanes, bit 2 four bytes
  assign control_s1.alu_1           = word_alu[13:7];
  assign control_s1.alu_2           = word_alu[20:14];
  assign control_s1.alu_3           = word_alu[27:21];
  assign control_s1.lanes[0]        = (word_alu[29:28] == 2'd0) || (word_alu[29:28] == 2'd3);
  assign control_s1.lanes[1]        = (word_alu[29:28] == 2'd1);
  assign control_s1.lanes[2]        = (word_alu[29:28] == 2'd2);
  assign control_s1.b2_from_product = word_post[8];
  assign control_s1.b3_from_sorter  = word_post[9];
  assign control_s1.post_source     = word_post[1:0];
  assign control_s1.post_shift      = word_post[5:2];
  assign control_s1.post_saturate   = word_post[7:6];
  assign control_s1.res_push        = issue_uop[24];
  assign control_s1.tx_en           = issue_uop[30];
  assign control_s1.tx_dir          = issue_uop[29:27];
  assign control_s1.pack_en         = issue_uop[18];
  assign control_s1.wb_en           = issue_uop[23];
  assign control_s1.wb_reg          = issue_uop[22:19];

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
      alu_0_control_s2 <= '0;
      control_s2       <= '0;
    end else begin
      operand_a_s2     <= operands[0];
      operand_b0_s2    <= operands[1];
      operand_b1_s2    <= operands[2];
      operand_b2_s2    <= operands[3];
      operand_b3_s2    <= operands[4];
      alu_0_control_s2 <= decode_alu(word_alu[6:0], control_s1.lanes);
      control_s2       <= control_s1;
    end
  end

  // ----------------------------------------------------------------------------
  // Multiplier (S2, S3) and sorter (S2 to S4)
  // ----------------------------------------------------------------------------

  vpa_tile_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_s1     (valid_s1),
    .valid_s2     (valid_s2),
    .valid_s3     (valid_s3),
    .operand_a    (operands[5]),
    .operand_b    (operands[6]),
    .mode         (multiplier_mode),
    .lanes_signed (word_unit[14]),
    .lane_shift   (word_unit[18:15]),
    .product      (product)
  );

  vpa_tile_sorter u_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .valid_s1    (valid_s1),
    .valid_s2    (valid_s2),
    .valid_s3    (valid_s3),
    .valid_s4    (valid_s4),
    .window_a    (window_a),
    .window_b    (window_b),
    .mode        (word_unit[20:19]),
    .result_next (sorter_next),
    .result      (sorter_result)
  );

  // ----------------------------------------------------------------------------
  // S2 ALU 0
  // ----------------------------------------------------------------------------

  // Every ALU takes B already shifted. B1 to B3 are shifted in the stage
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
    .lanes        (control_s2.lanes),
    .result       (alu_0_result)
  );

  assign alu_1_control = decode_alu(control_s2.alu_1, control_s2.lanes);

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
    .lanes        (control_s3.lanes),
    .result       (alu_1_result)
  );

  assign alu_2_control = decode_alu(control_s3.alu_2, control_s3.lanes);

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

  // The product arrives at the end of S3, so its shift stays in S4
  vpa_tile_lane_shifter u_shift_product (
    .value  (product),
    .select (alu_2_control_s4.shift_select),
    .right  (1'b0),
    .result (product_shifted)
  );

  assign alu_2_b = control_s4.b2_from_product ? product_shifted : operand_b2_s4;

  vpa_tile_alu u_alu_2 (
    .operand_a    (alu_1_s4),
    .operand_b    (alu_2_b),
    .op           (alu_2_control_s4.op),
    .subtract     (alu_2_control_s4.subtract),
    .shift_select (alu_2_control_s4.shift_select),
    .lanes        (control_s4.lanes),
    .result       (alu_2_result)
  );

  assign alu_3_b_source = control_s4.b3_from_sorter ? sorter_next : operand_b3_s4;

  assign alu_3_control = decode_alu(control_s4.alu_3, control_s4.lanes);

  vpa_tile_lane_shifter u_shift_b3 (
    .value  (alu_3_b_source),
    .select (alu_3_control.shift_select),
    .right  (1'b0),
    .result (operand_b3_shifted)
  );

  // The post sources that are ready early (multiplier, ALU 1) are chosen here
  // so that only one 32-bit value travels on to S6
  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      alu_2_s5         <= '0;
      operand_b3_s5    <= '0;
      early_source_s5  <= '0;
      alu_3_control_s5 <= '0;
      control_s5       <= '0;
    end else begin
      alu_2_s5         <= alu_2_result;
      operand_b3_s5    <= operand_b3_shifted;
      early_source_s5  <= (control_s4.post_source == 2'd3) ? alu_1_s4 : product;
      alu_3_control_s5 <= alu_3_control;
      control_s5       <= control_s4;
    end
  end

  // ----------------------------------------------------------------------------
  // S5 ALU 3
  // ----------------------------------------------------------------------------

  vpa_tile_alu u_alu_3 (
    .operand_a    (alu_2_s5),
    .operand_b    (operand_b3_s5),
    .op           (alu_3_control_s5.op),
    .subtract     (alu_3_control_s5.subtract),
    .shift_select (alu_3_control_s5.shift_select),
    .lanes        (control_s5.lanes),
    .result       (alu_3_result)
  );

  always_ff @(posedge s5_clk) begin
    if (!rst_n) begin
      alu_3_s6       <= '0;
      late_source_s6 <= '0;
      control_s6     <= '0;
    end else begin
      alu_3_s6       <= alu_3_result;
      late_source_s6 <= (control_s5.post_source == 2'd2) ? sorter_result : early_source_s5;
      control_s6     <= control_s5;
    end
  end

  // ----------------------------------------------------------------------------
  // S6 post stage
  // ----------------------------------------------------------------------------

  assign post_input = (control_s6.post_source == 2'd0) ? alu_3_s6 : late_source_s6;

  vpa_tile_post u_post (
    .value    (post_input),
    .shift    (control_s6.post_shift),
    .saturate (control_s6.post_saturate),
    .result   (post_result)
  );

  always_ff @(posedge s6_clk) begin
    if (!rst_n) begin
      post_value  <= '0;
      post_tx_dir <= '0;
    end else begin
      post_value  <= post_result;
      post_tx_dir <= control_s6.tx_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid    <= 1'b0;
      post_res_push <= 1'b0;
      post_tx_en    <= 1'b0;
      post_pack_en  <= 1'b0;
    end else begin
      post_valid    <= valid_s6;
      post_res_push <= valid_s6 && control_s6.res_push;
      post_tx_en    <= valid_s6 && control_s6.tx_en;
      post_pack_en  <= valid_s6 && control_s6.pack_en;
    end
  end

endmodule
