// ============================================================================
// vpa_tile_multiplier.sv  16x16 or four 8x8 lane multiplier, S2 to S4
// ============================================================================

module vpa_tile_multiplier (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            valid_s2,
  input  logic            valid_s3,
  input  logic            valid_s4,
  input  logic [31:0]     alu_0_result,
  input  logic [31:0]     operand_a,
  input  logic [31:0]     operand_b,
  input  logic [1:0]      mode,
  input  logic            lanes_signed,
  input  logic [3:0][7:0] x_select,
  input  logic [3:0]      x_sign,
  input  logic [3:0][7:0] y_select,
  input  logic [3:0]      y_sign,
  input  logic [3:0]      lane_negate,
  input  logic [3:0][3:0] lane_shift,
  input  logic [3:0][1:0] lane_saturate,
  output logic [31:0]     product
);

  localparam logic [1:0] MODE_WIDE  = 2'd1;
  localparam logic [1:0] MODE_LANES = 2'd2;

  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  logic [3:0][8:0]  factor_x;
  logic [3:0][8:0]  factor_y;

  logic [3:0][8:0]  factor_x_s3;
  logic [3:0][8:0]  factor_y_s3;
  logic [1:0]       mode_s3;
  logic             signed_s3;
  logic [3:0]       negate_s3;
  logic [3:0][3:0]  shift_s3;
  logic [3:0][1:0]  saturate_s3;

  logic [3:0][17:0] partial;

  logic [3:0][17:0] partial_s4;
  logic [1:0]       mode_s4;
  logic             signed_s4;
  logic [3:0]       negate_s4;
  logic [3:0][3:0]  shift_s4;
  logic [3:0][1:0]  saturate_s4;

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

  // ----------------------------------------------------------------------------
  // S2 factor selection
  // ----------------------------------------------------------------------------

  // Four 9x9 signed multipliers serve both modes. For the 16x16 product they
  // form the byte cross terms, with the low bytes extended as unsigned and the
  // high bytes as signed. The selects arrive decoded from S1, one-hot over
  // ALU 0's bytes (0 to 3) and the operand's bytes (4 to 7), so only an
  // AND-OR follows ALU 0. A lane that is off selects nothing and gets zero
  // factors, so every later step gives 0 for it.
  logic [7:0][7:0] x_bytes;
  logic [7:0][7:0] y_bytes;

  assign x_bytes = {operand_a, alu_0_result};
  assign y_bytes = {operand_b, alu_0_result};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] byte_x;
      logic [7:0] byte_y;
      byte_x = '0;
      byte_y = '0;
      for (int j = 0; j < 8; j++) begin
        byte_x = byte_x | ({8{x_select[i][j]}} & x_bytes[j]);
        byte_y = byte_y | ({8{y_select[i][j]}} & y_bytes[j]);
      end
      factor_x[i] = {x_sign[i] & byte_x[7], byte_x};
      factor_y[i] = {y_sign[i] & byte_y[7], byte_y};
    end
  end

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      factor_x_s3 <= '0;
      factor_y_s3 <= '0;
      mode_s3     <= '0;
      signed_s3   <= 1'b0;
      negate_s3   <= '0;
      shift_s3    <= '0;
      saturate_s3 <= '0;
    end else begin
      factor_x_s3 <= factor_x;
      factor_y_s3 <= factor_y;
      mode_s3     <= mode;
      signed_s3   <= lanes_signed;
      negate_s3   <= lane_negate;
      shift_s3    <= lane_shift;
      saturate_s3 <= lane_saturate;
    end
  end

  // ----------------------------------------------------------------------------
  // S3 partial products
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_partial
    assign partial[i] = 18'(signed'(factor_x_s3[i]) * signed'(factor_y_s3[i]));
  end

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      partial_s4  <= '0;
      mode_s4     <= '0;
      signed_s4   <= 1'b0;
      negate_s4   <= '0;
      shift_s4    <= '0;
      saturate_s4 <= '0;
    end else begin
      partial_s4  <= partial;
      mode_s4     <= mode_s3;
      signed_s4   <= signed_s3;
      negate_s4   <= negate_s3;
      shift_s4    <= shift_s3;
      saturate_s4 <= saturate_s3;
    end
  end

  // ----------------------------------------------------------------------------
  // S4 sum and lane saturation
  // ----------------------------------------------------------------------------

  // Cross terms reduce in two carry-save levels ahead of one carry-propagate add
  assign wide_term[0] = {{14{partial_s4[0][17]}}, partial_s4[0]};
  assign wide_term[1] = {{6{partial_s4[2][17]}}, partial_s4[2], 8'h00};
  assign wide_term[2] = {{6{partial_s4[3][17]}}, partial_s4[3], 8'h00};
  assign wide_term[3] = {partial_s4[1][15:0], 16'h0000};

  assign wide_sum_1   = wide_term[0] ^ wide_term[1] ^ wide_term[2];
  assign wide_carry_1 = ((wide_term[0] & wide_term[1]) | (wide_term[0] & wide_term[2]) | (wide_term[1] & wide_term[2])) << 1;

  assign wide_sum_2   = wide_sum_1 ^ wide_carry_1 ^ wide_term[3];
  assign wide_carry_2 = ((wide_sum_1 & wide_carry_1) | (wide_sum_1 & wide_term[3]) | (wide_carry_1 & wide_term[3])) << 1;

  assign wide_product = wide_sum_2 + wide_carry_2;

  // Lane width: 0 8-bit (signed or unsigned as the lanes), 1 unsigned
  // 4-bit, 2 signed 4-bit, 3 as 0
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic signed [18:0] shifted;
    logic signed [18:0] value;
    logic signed [18:0] high_limit;
    logic signed [18:0] low_limit;

    assign shifted = 19'(signed'(partial_s4[i]) >>> shift_s4[i]);
    assign value   = negate_s4[i] ? -shifted : shifted;

    always_comb begin
      case (saturate_s4[i])
        2'd1: begin
          high_limit = 19'sd15;
          low_limit  = 19'sd0;
        end
        2'd2: begin
          high_limit = 19'sd7;
          low_limit  = -19'sd8;
        end
        default: begin
          high_limit = signed_s4 ? 19'sd127 : 19'sd255;
          low_limit  = signed_s4 ? -19'sd128 : 19'sd0;
        end
      endcase

      if (value > high_limit) begin
        lane_product[8*i +: 8] = high_limit[7:0];
      end else if (value < low_limit) begin
        lane_product[8*i +: 8] = low_limit[7:0];
      end else begin
        lane_product[8*i +: 8] = value[7:0];
      end
    end
  end

  always_comb begin
    case (mode_s4)
      MODE_WIDE:  product_next = wide_product;
      MODE_LANES: product_next = lane_product;
      default:    product_next = 32'h00000000;
    endcase
  end

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

endmodule
