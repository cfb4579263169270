// ============================================================================
// vpa_tile_alu.sv  Lane ALU on a pre-shifted operand B
// ============================================================================

module vpa_tile_alu (
  input  logic [31:0]     operand_a,
  input  logic [31:0]     operand_b,
  input  logic [15:0]     op,
  input  logic            subtract,
  input  logic [2:0][7:0] shift_select,
  input  logic [2:0]      lanes,
  output logic [31:0]     result
);

  // One-hot op positions
  localparam int OP_PASSA   = 0;
  localparam int OP_ADD     = 1;
  localparam int OP_SUB     = 2;
  localparam int OP_RSUB    = 3;
  localparam int OP_AND     = 4;
  localparam int OP_OR      = 5;
  localparam int OP_XOR     = 6;
  localparam int OP_MIN     = 7;
  localparam int OP_MAX     = 8;
  localparam int OP_ABSDIFF = 9;
  localparam int OP_SHR     = 10;
  localparam int OP_SHL     = 11;
  localparam int OP_ABS     = 12;
  localparam int OP_GT      = 13;
  localparam int OP_PASSB   = 14;
  localparam int OP_HADD    = 15;

  logic [2:0]       boundary;
  logic [3:0]       lane_low_byte;
  logic [31:0]      shifted_a;
  logic [31:0]      forward;
  logic [31:0]      reverse;
  logic [5:0][31:0] hadd_term;
  logic [31:0]      sum_1;
  logic [31:0]      carry_1;
  logic [31:0]      sum_2;
  logic [31:0]      carry_2;
  logic [31:0]      sum_3;
  logic [31:0]      carry_3;
  logic [31:0]      sum_4;
  logic [31:0]      carry_4;
  logic [31:0]      lane_total;
  logic [3:0]       a_less_byte;
  logic [3:0]       b_less_byte;
  logic [3:0]       a_less;
  logic [3:0]       b_less;
  logic [3:0]       a_negative;
  logic [31:0]      logic_result;
  logic [31:0]      early_result;

  // Lane one-hot: bit 0 one 32-bit lane, bit 1 two 16-bit lanes, bit 2 four bytes
  assign boundary      = {lanes[2], lanes[2] || lanes[1], lanes[2]};
  assign lane_low_byte = {lanes[2], lanes[2] || lanes[1], lanes[2], 1'b1};

  // ----------------------------------------------------------------------------
  // Shift of A
  // ----------------------------------------------------------------------------

  vpa_tile_lane_shifter u_shifter (
    .value  (operand_a),
    .select (shift_select),
    .right  (op[OP_SHR]),
    .result (shifted_a)
  );

  // ----------------------------------------------------------------------------
  // Lane adders
  // ----------------------------------------------------------------------------

  // A + B' or A - B'
  vpa_tile_lane_adder u_forward (
    .operand_a (operand_a),
    .operand_b (operand_b),
    .subtract  (subtract),
    .boundary  (boundary),
    .sum       (forward)
  );

  // B' - A, which is 0 - A for ABS because B' arrives cleared
  vpa_tile_lane_adder u_reverse (
    .operand_a (operand_b),
    .operand_b (operand_a),
    .subtract  (1'b1),
    .boundary  (boundary),
    .sum       (reverse)
  );

  // ----------------------------------------------------------------------------
  // Horizontal lane sum
  // ----------------------------------------------------------------------------

  // Up to four lanes of A, B' and a constant reduce in a carry-save tree to
  // one carry-propagate add. Each lane enters with its sign bit inverted and
  // zero-extended, and the constant subtracts the inverted sign weights, which
  // equals sign extension without the fanout of the sign bits.
  always_comb begin
    hadd_term[0] = ({32{lanes[0]}} & operand_a)
                 | ({32{lanes[1]}} & {16'h0000, !operand_a[15], operand_a[14:0]})
                 | ({32{lanes[2]}} & {24'h000000, !operand_a[7], operand_a[6:0]});
    hadd_term[1] = ({32{lanes[1]}} & {16'h0000, !operand_a[31], operand_a[30:16]})
                 | ({32{lanes[2]}} & {24'h000000, !operand_a[15], operand_a[14:8]});
    hadd_term[2] = ({32{lanes[1]}} & 32'hFFFF0000)
                 | ({32{lanes[2]}} & 32'hFFFFFE00);
    hadd_term[3] = {32{lanes[2]}} & {24'h000000, !operand_a[23], operand_a[22:16]};
    hadd_term[4] = {32{lanes[2]}} & {24'h000000, !operand_a[31], operand_a[30:24]};
    hadd_term[5] = operand_b;
  end

  assign sum_1   = hadd_term[0] ^ hadd_term[1] ^ hadd_term[2];
  assign carry_1 = ((hadd_term[0] & hadd_term[1]) | (hadd_term[0] & hadd_term[2]) | (hadd_term[1] & hadd_term[2])) << 1;

  assign sum_2   = hadd_term[3] ^ hadd_term[4] ^ hadd_term[5];
  assign carry_2 = ((hadd_term[3] & hadd_term[4]) | (hadd_term[3] & hadd_term[5]) | (hadd_term[4] & hadd_term[5])) << 1;

  assign sum_3   = sum_1 ^ carry_1 ^ sum_2;
  assign carry_3 = ((sum_1 & carry_1) | (sum_1 & sum_2) | (carry_1 & sum_2)) << 1;

  assign sum_4   = sum_3 ^ carry_3 ^ carry_2;
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_2) | (carry_3 & carry_2)) << 1;

  assign lane_total = sum_4 + carry_4;

  // ----------------------------------------------------------------------------
  // Signed lane compares
  // ----------------------------------------------------------------------------

  // Flags are formed at the top bit of every byte, then taken from the top byte of each lane
  for (genvar j = 0; j < 4; j++) begin : g_compare
    logic a_top;
    logic b_top;

    assign a_top = operand_a[8*j+7];
    assign b_top = operand_b[8*j+7];

    assign a_less_byte[j] = (a_top && !b_top) || (!(a_top ^ b_top) && forward[8*j+7]);
    assign b_less_byte[j] = (b_top && !a_top) || (!(a_top ^ b_top) && reverse[8*j+7]);
  end

  assign a_less[0] = (lanes[2] && a_less_byte[0]) || (lanes[1] && a_less_byte[1]) || (lanes[0] && a_less_byte[3]);
  assign a_less[1] = (lanes[2] && a_less_byte[1]) || (lanes[1] && a_less_byte[1]) || (lanes[0] && a_less_byte[3]);
  assign a_less[2] = (lanes[2] && a_less_byte[2]) || (lanes[1] && a_less_byte[3]) || (lanes[0] && a_less_byte[3]);
  assign a_less[3] = a_less_byte[3];

  assign b_less[0] = (lanes[2] && b_less_byte[0]) || (lanes[1] && b_less_byte[1]) || (lanes[0] && b_less_byte[3]);
  assign b_less[1] = b_less_byte[1];
  assign b_less[2] = (lanes[2] && b_less_byte[2]) || (!lanes[2] && b_less_byte[3]);
  assign b_less[3] = b_less_byte[3];

  assign a_negative[0] = (lanes[2] && operand_a[7]) || (lanes[1] && operand_a[15]) || (lanes[0] && operand_a[31]);
  assign a_negative[1] = (lanes[0] && operand_a[31]) || (!lanes[0] && operand_a[15]);
  assign a_negative[2] = (lanes[2] && operand_a[23]) || (!lanes[2] && operand_a[31]);
  assign a_negative[3] = operand_a[31];

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  // Everything that does not wait for an adder is merged first
  assign logic_result = ({32{op[OP_AND]}} & (operand_a & operand_b))
                      | ({32{op[OP_OR]}} & (operand_a | operand_b))
                      | ({32{op[OP_XOR]}} & (operand_a ^ operand_b))
                      | ({32{op[OP_SHR] || op[OP_SHL]}} & shifted_a)
                      | ({32{op[OP_PASSA]}} & operand_a)
                      | ({32{op[OP_PASSB]}} & operand_b);

  for (genvar j = 0; j < 4; j++) begin : g_result
    logic take_a;
    logic take_b;
    logic take_forward;
    logic take_reverse;
    logic greater;

    assign take_a       = (op[OP_MIN] && a_less[j]) || (op[OP_MAX] && !a_less[j]) || (op[OP_ABS] && !a_negative[j]);
    assign take_b       = (op[OP_MIN] && !a_less[j]) || (op[OP_MAX] && a_less[j]);
    assign take_forward = op[OP_ADD] || op[OP_SUB] || (op[OP_ABSDIFF] && !a_less[j]);
    assign take_reverse = op[OP_RSUB] || (op[OP_ABSDIFF] && a_less[j]) || (op[OP_ABS] && a_negative[j]);
    assign greater      = op[OP_GT] && lane_low_byte[j] && b_less[j];

    assign early_result[8*j +: 8] = logic_result[8*j +: 8]
                                  | ({8{take_a}} & operand_a[8*j +: 8])
                                  | ({8{take_b}} & operand_b[8*j +: 8])
                                  | {7'd0, greater};

    assign result[8*j +: 8] = early_result[8*j +: 8]
                            | ({8{take_forward}} & forward[8*j +: 8])
                            | ({8{take_reverse}} & reverse[8*j +: 8])
                            | ({8{op[OP_HADD]}} & lane_total[8*j +: 8]);
  end

endmodule
