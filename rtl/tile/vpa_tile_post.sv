// ============================================================================
// vpa_tile_post.sv  Rounding shift and saturation of the result
// ============================================================================

module vpa_tile_post (
  input  logic [31:0] value,
  input  logic [3:0]  shift,
  input  logic [1:0]  saturate,
  output logic [31:0] result
);

  localparam logic [1:0] SAT_U8  = 2'd1;
  localparam logic [1:0] SAT_S8  = 2'd2;
  localparam logic [1:0] SAT_U16 = 2'd3;

  logic signed [31:0] shifted;
  logic [4:0]         round_index;
  logic               round_bit;
  logic signed [31:0] rounded;

  // Adding the last bit shifted out equals adding half before the shift,
  // and needs only an incrementer after the shifter
  assign shifted     = signed'(value) >>> shift;
  assign round_index = {1'b0, shift} - 5'd1;
  assign round_bit   = (shift != 4'd0) && value[round_index];
  assign rounded     = shifted + {31'd0, round_bit};

  always_comb begin
    case (saturate)
      SAT_U8: begin
        if (rounded < 0) begin
          result = 32'h00000000;
        end else if (rounded > 32'sd255) begin
          result = 32'h000000FF;
        end else begin
          result = rounded;
        end
      end
      SAT_S8: begin
        if (rounded < -32'sd128) begin
          result = 32'hFFFFFF80;
        end else if (rounded > 32'sd127) begin
          result = 32'h0000007F;
        end else begin
          result = rounded;
        end
      end
      SAT_U16: begin
        if (rounded < 0) begin
          result = 32'h00000000;
        end else if (rounded > 32'sd65535) begin
          result = 32'h0000FFFF;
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
