// ============================================================================
// vpa_tile_post.sv  Rounding shift and saturation of the result
// ============================================================================

module vpa_tile_post (
  input  logic [31:0] value,
  input  logic [3:0]  shift,
  input  logic [2:0]  saturate,
  output logic [31:0] result
);

  localparam logic [2:0] SAT_U8  = 3'd1;
  localparam logic [2:0] SAT_S8  = 3'd2;
  localparam logic [2:0] SAT_U16 = 3'd3;
  localparam logic [2:0] SAT_U4  = 3'd4;

  logic [31:0]      shifted;
  logic [4:0]       round_index;
  logic             round_bit;
  logic [5:0][31:0] ones_below;
  logic [31:0]      carry;
  logic [31:0]      rounded;
  logic             negative;
  logic             above_u8;
  logic             above_s8;
  logic             above_u16;
  logic             above_u4;
  logic             below_s8;

  // Adding the last bit shifted out equals adding half before the shift,
  // and needs only an incrementer after the shifter
  assign shifted     = 32'(signed'(value) >>> shift);
  assign round_index = {1'b0, shift} - 5'd1;
  assign round_bit   = (shift != 4'd0) && value[round_index];

  // ----------------------------------------------------------------------------
  // Incrementer
  // ----------------------------------------------------------------------------

  // Prefix AND tree: ones_below[5][i] is set when shifted[i:0] are all ones
  assign ones_below[0] = shifted;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign ones_below[level+1][i] = ones_below[level][i] && ones_below[level][i - (1 << level)];
      end else begin : g_pass
        assign ones_below[level+1][i] = ones_below[level][i];
      end
    end
  end

  assign carry   = {ones_below[5][30:0], 1'b1} & {32{round_bit}};
  assign rounded = shifted ^ carry;

  // ----------------------------------------------------------------------------
  // Saturation
  // ----------------------------------------------------------------------------

  // The range flags look at the shifted value and the incrementer carry, not
  // at the rounded value, so that they form in parallel with the increment.
  // A non-negative shifted value cannot overflow, so its result has high bits
  // set exactly when the shifted value has, or the carry reaches them. A
  // shifted value of -1 rounds to 0.
  assign negative  = shifted[31] && !carry[31];
  assign above_u8  = !shifted[31] && ((|shifted[31:8]) || carry[8]);
  assign above_s8  = !shifted[31] && ((|shifted[31:7]) || carry[7]);
  assign above_u16 = !shifted[31] && ((|shifted[31:16]) || carry[16]);
  assign above_u4  = !shifted[31] && ((|shifted[31:4]) || carry[4]);
  assign below_s8  = !((&shifted[31:7]) || ((&shifted[31:8]) && !shifted[7] && carry[7]));

  always_comb begin
    case (saturate)
      SAT_U8: begin
        if (negative) begin
          result = 32'h00000000;
        end else if (above_u8) begin
          result = 32'h000000FF;
        end else begin
          result = rounded;
        end
      end
      SAT_S8: begin
        if (negative && below_s8) begin
          result = 32'hFFFFFF80;
        end else if (!negative && above_s8) begin
          result = 32'h0000007F;
        end else begin
          result = rounded;
        end
      end
      SAT_U16: begin
        if (negative) begin
          result = 32'h00000000;
        end else if (above_u16) begin
          result = 32'h0000FFFF;
        end else begin
          result = rounded;
        end
      end
      SAT_U4: begin
        if (negative) begin
          result = 32'h00000000;
        end else if (above_u4) begin
          result = 32'h0000000F;
        end else begin
          result = rounded;
        end
      end
      default: begin
        result = rounded;
      end
    endcase
  end

endmodule
