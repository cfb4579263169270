// ============================================================================
// vpa_tile_multiplier.sv  16x16 or four 8x8 multiplier, two stages
// ============================================================================

module vpa_tile_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_s1,
  input  logic        valid_s2,
  input  logic        valid_s3,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [1:0]  mode,
  input  logic        lanes_signed,
  input  logic [3:0]  lane_shift,
  output logic [31:0] product
);

  localparam logic [1:0] MODE_WIDE  = 2'd1;
  localparam logic [1:0] MODE_LANES = 2'd2;

  logic        s1_clk;
  logic        s2_clk;
  logic        s3_clk;

  logic [3:0][8:0]  factor_x;
  logic [3:0][8:0]  factor_y;

  logic [3:0][8:0]  factor_x_s2;
  logic [3:0][8:0]  factor_y_s2;
  logic [1:0]       mode_s2;
  logic             signed_s2;
  logic [3:0]       shift_s2;

  logic [3:0][17:0] partial;

  logic [3:0][17:0] partial_s3;
  logic [1:0]       mode_s3;
  logic             signed_s3;
  logic [3:0]       shift_s3;

  logic [3:0][31:0] wide_term;
  logic [31:0]      wide_sum_1;
  logic [31:0]      wide_carry_1;
  logic [31:0]      wide_sum_2;
  logic [31:0]      wide_carry_2;
  logic [31:0]      wide_product;
  logic [31:0]      lane_product;
  logic [31:0]      product_next;

  // ----------------------------------------------------------------------------
  // Stage clock gates
  // ----------------------------------------------------------------------------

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

  // ----------------------------------------------------------------------------
  // Factor register (end of S1)
  // ----------------------------------------------------------------------------

  // Four 9x9 signed multipliers serve both modes. For the 16x16 product they
  // form the byte cross terms, with the low bytes extended as unsigned and the
  // high bytes as signed. The factors are chosen in S1 so that S2 holds only
  // the multipliers.
  always_comb begin
    if (mode == MODE_WIDE) begin
      factor_x[0] = {1'b0, operand_a[7:0]};
      factor_y[0] = {1'b0, operand_b[7:0]};
      factor_x[1] = {operand_a[15], operand_a[15:8]};
      factor_y[1] = {operand_b[15], operand_b[15:8]};
      factor_x[2] = {operand_a[15], operand_a[15:8]};
      factor_y[2] = {1'b0, operand_b[7:0]};
      factor_x[3] = {1'b0, operand_a[7:0]};
      factor_y[3] = {operand_b[15], operand_b[15:8]};
    end else begin
      for (int i = 0; i < 4; i++) begin
        factor_x[i] = {lanes_signed && operand_a[8*i+7], operand_a[8*i +: 8]};
        factor_y[i] = {lanes_signed && operand_b[8*i+7], operand_b[8*i +: 8]};
      end
    end
  end

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      factor_x_s2 <= '0;
      factor_y_s2 <= '0;
      mode_s2     <= '0;
      signed_s2   <= 1'b0;
      shift_s2    <= '0;
    end else begin
      factor_x_s2 <= factor_x;
      factor_y_s2 <= factor_y;
      mode_s2     <= mode;
      signed_s2   <= lanes_signed;
      shift_s2    <= lane_shift;
    end
  end

  // ----------------------------------------------------------------------------
  // S2 partial products
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_partial
    assign partial[i] = 18'(signed'(factor_x_s2[i]) * signed'(factor_y_s2[i]));
  end

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      partial_s3 <= '0;
      mode_s3    <= '0;
      signed_s3  <= 1'b0;
      shift_s3   <= '0;
    end else begin
      partial_s3 <= partial;
      mode_s3    <= mode_s2;
      signed_s3  <= signed_s2;
      shift_s3   <= shift_s2;
    end
  end

  // ----------------------------------------------------------------------------
  // S3 sum and lane saturation
  // ----------------------------------------------------------------------------

  // Cross terms reduce in two carry-save levels ahead of one carry-propagate add
  assign wide_term[0] = {{14{partial_s3[0][17]}}, partial_s3[0]};
  assign wide_term[1] = {{6{partial_s3[2][17]}}, partial_s3[2], 8'h00};
  assign wide_term[2] = {{6{partial_s3[3][17]}}, partial_s3[3], 8'h00};
  assign wide_term[3] = {partial_s3[1][15:0], 16'h0000};

  assign wide_sum_1   = wide_term[0] ^ wide_term[1] ^ wide_term[2];
  assign wide_carry_1 = ((wide_term[0] & wide_term[1]) | (wide_term[0] & wide_term[2]) | (wide_term[1] & wide_term[2])) << 1;

  assign wide_sum_2   = wide_sum_1 ^ wide_carry_1 ^ wide_term[3];
  assign wide_carry_2 = ((wide_sum_1 & wide_carry_1) | (wide_sum_1 & wide_term[3]) | (wide_carry_1 & wide_term[3])) << 1;

  assign wide_product = wide_sum_2 + wide_carry_2;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic signed [17:0] lane_shifted;

    assign lane_shifted = signed'(partial_s3[i]) >>> shift_s3;

    always_comb begin
      if (signed_s3) begin
        if (lane_shifted > 18'sd127) begin
          lane_product[8*i +: 8] = 8'h7F;
        end else if (lane_shifted < -18'sd128) begin
          lane_product[8*i +: 8] = 8'h80;
        end else begin
          lane_product[8*i +: 8] = lane_shifted[7:0];
        end
      end else begin
        if (lane_shifted > 18'sd255) begin
          lane_product[8*i +: 8] = 8'hFF;
        end else begin
          lane_product[8*i +: 8] = lane_shifted[7:0];
        end
      end
    end
  end

  always_comb begin
    case (mode_s3)
      MODE_WIDE:  product_next = wide_product;
      MODE_LANES: product_next = lane_product;
      default:    product_next = 32'h00000000;
    endcase
  end

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

endmodule
