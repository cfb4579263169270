// ============================================================================
// vpa_tile_lane_shifter.sv  Per-lane shift by 0 to 7 bits
// ============================================================================

module vpa_tile_lane_shifter (
  input  logic [31:0]     value,
  input  logic [2:0][7:0] select,
  input  logic            right,
  output logic [31:0]     result
);

  logic [31:0] left;
  logic [31:0] right_arithmetic;

  // Select row l is the one-hot amount for lane layout l (0 one 32-bit lane,
  // 1 two 16-bit lanes, 2 four bytes), all zero to clear the result. Which
  // source bits stay in the lane is then fixed per row, so every result bit
  // is a single AND-OR.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    logic [2:0] lane_sign;
    logic [7:0] left_terms;
    logic [7:0] right_terms;

    assign lane_sign[0] = value[31];
    assign lane_sign[1] = value[16*(i/16)+15];
    assign lane_sign[2] = value[8*(i/8)+7];

    for (genvar s = 0; s < 8; s++) begin : g_amount
      logic [2:0] left_row;
      logic [2:0] right_row;

      for (genvar l = 0; l < 3; l++) begin : g_row
        localparam int WIDTH    = (l == 0) ? 32 : (l == 1) ? 16 : 8;
        localparam int POSITION = i % WIDTH;

        if (POSITION >= s) begin : g_left
          assign left_row[l] = select[l][s] && value[i-s];
        end else begin : g_left_zero
          assign left_row[l] = 1'b0;
        end

        if (POSITION + s < WIDTH) begin : g_right
          assign right_row[l] = select[l][s] && value[i+s];
        end else begin : g_right_sign
          assign right_row[l] = select[l][s] && lane_sign[l];
        end
      end

      assign left_terms[s]  = |left_row;
      assign right_terms[s] = |right_row;
    end

    assign left[i]             = |left_terms;
    assign right_arithmetic[i] = |right_terms;
  end

  assign result = right ? right_arithmetic : left;

endmodule
