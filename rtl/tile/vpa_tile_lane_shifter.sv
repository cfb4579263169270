// ============================================================================
// vpa_tile_lane_shifter.sv  Per-lane shift by 0 to 7 bits
// ============================================================================

module vpa_tile_lane_shifter (
  input  logic [31:0] value,
  input  logic [2:0]  amount,
  input  logic [1:0]  lane_mode,
  input  logic        right,
  output logic [31:0] result
);

  logic [3:0]  lane_low_byte;
  logic [3:0]  lane_high_byte;
  logic [7:0]  low_fill;
  logic [7:0]  high_fill;
  logic [31:0] shifted;

  always_comb begin
    case (lane_mode)
      2'd1: begin
        lane_low_byte  = 4'b0101;
        lane_high_byte = 4'b1010;
      end
      2'd2: begin
        lane_low_byte  = 4'b1111;
        lane_high_byte = 4'b1111;
      end
      default: begin
        lane_low_byte  = 4'b0001;
        lane_high_byte = 4'b1000;
      end
    endcase
  end

  // Bits that cross into a neighbouring lane are replaced
  assign low_fill  = ~(8'hFF << amount);
  assign high_fill = ~(8'hFF >> amount);
  assign shifted   = right ? value >> amount : value << amount;

  for (genvar j = 0; j < 4; j++) begin : g_byte
    logic [7:0] byte_value;
    logic       lane_sign;

    assign byte_value = shifted[8*j +: 8];
    assign lane_sign  = value[8*j+7];

    always_comb begin
      if (right && lane_high_byte[j]) begin
        result[8*j +: 8] = (byte_value & ~high_fill) | (high_fill & {8{lane_sign}});
      end else if (!right && lane_low_byte[j]) begin
        result[8*j +: 8] = byte_value & ~low_fill;
      end else begin
        result[8*j +: 8] = byte_value;
      end
    end
  end

endmodule
