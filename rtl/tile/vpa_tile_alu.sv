// ============================================================================
// vpa_tile_alu.sv  Lane ALU with fused shift of operand B
// ============================================================================

module vpa_tile_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  op,
  input  logic [2:0]  shift,
  input  logic [1:0]  lane_mode,
  output logic [31:0] result
);

  localparam logic [3:0] OP_PASSA   = 4'd0;
  localparam logic [3:0] OP_ADD     = 4'd1;
  localparam logic [3:0] OP_SUB     = 4'd2;
  localparam logic [3:0] OP_RSUB    = 4'd3;
  localparam logic [3:0] OP_AND     = 4'd4;
  localparam logic [3:0] OP_OR      = 4'd5;
  localparam logic [3:0] OP_XOR     = 4'd6;
  localparam logic [3:0] OP_MIN     = 4'd7;
  localparam logic [3:0] OP_MAX     = 4'd8;
  localparam logic [3:0] OP_ABSDIFF = 4'd9;
  localparam logic [3:0] OP_SHR     = 4'd10;
  localparam logic [3:0] OP_SHL     = 4'd11;
  localparam logic [3:0] OP_ABS     = 4'd12;
  localparam logic [3:0] OP_GT      = 4'd13;
  localparam logic [3:0] OP_PASSB   = 4'd14;
  localparam logic [3:0] OP_HADD    = 4'd15;

  logic        shift_a_ops;
  logic [31:0] shift_input;
  logic [31:0] shifted;
  logic [3:0]  lane_low_byte;
  logic [31:0] lane_sum;
  logic [31:0] forward_a;
  logic        forward_subtract;
  logic [1:0]  forward_mode;
  logic [31:0] forward;
  logic [31:0] reverse_a;
  logic [31:0] reverse;
  logic [3:0]  a_less_byte;
  logic [3:0]  b_less_byte;
  logic [3:0]  a_negative_byte;
  logic [3:0]  a_less;
  logic [3:0]  b_less;
  logic [3:0]  a_negative;
  logic [31:0] minimum;
  logic [31:0] maximum;
  logic [31:0] absolute_difference;
  logic [31:0] absolute;
  logic [31:0] greater;

  // ----------------------------------------------------------------------------
  // Shifter
  // ----------------------------------------------------------------------------

  // SHR and SHL shift A, every other op shifts B, so one shifter serves both
  assign shift_a_ops = (op == OP_SHR) || (op == OP_SHL);
  assign shift_input = shift_a_ops ? operand_a : operand_b;

  vpa_tile_lane_shifter u_shifter (
    .value     (shift_input),
    .amount    (shift),
    .lane_mode (lane_mode),
    .right     (op == OP_SHR),
    .result    (shifted)
  );

  // ----------------------------------------------------------------------------
  // Horizontal lane sum
  // ----------------------------------------------------------------------------

  always_comb begin
    case (lane_mode)
      2'd1: begin
        lane_sum = {{16{operand_a[15]}}, operand_a[15:0]} + {{16{operand_a[31]}}, operand_a[31:16]};
      end
      2'd2: begin
        lane_sum = {{24{operand_a[7]}}, operand_a[7:0]} + {{24{operand_a[15]}}, operand_a[15:8]}
                 + {{24{operand_a[23]}}, operand_a[23:16]} + {{24{operand_a[31]}}, operand_a[31:24]};
      end
      default: begin
        lane_sum = operand_a;
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Adders
  // ----------------------------------------------------------------------------

  // Forward adder: A + B' or A - B', and the lane sum plus B' for HADD
  assign forward_a        = (op == OP_HADD) ? lane_sum : operand_a;
  assign forward_subtract = (op == OP_SUB) || (op == OP_MIN) || (op == OP_MAX) || (op == OP_ABSDIFF);
  assign forward_mode     = (op == OP_HADD) ? 2'd0 : lane_mode;

  vpa_tile_lane_adder u_forward (
    .operand_a (forward_a),
    .operand_b (shifted),
    .subtract  (forward_subtract),
    .lane_mode (forward_mode),
    .sum       (forward)
  );

  // Reverse adder: B' - A, or 0 - A for ABS
  assign reverse_a = (op == OP_ABS) ? 32'h00000000 : shifted;

  vpa_tile_lane_adder u_reverse (
    .operand_a (reverse_a),
    .operand_b (operand_a),
    .subtract  (1'b1),
    .lane_mode (lane_mode),
    .sum       (reverse)
  );

  // ----------------------------------------------------------------------------
  // Signed lane compares
  // ----------------------------------------------------------------------------

  // Flags are formed at the top bit of every byte, then taken from the top byte of each lane
  for (genvar j = 0; j < 4; j++) begin : g_compare
    logic a_top;
    logic b_top;

    assign a_top = operand_a[8*j+7];
    assign b_top = shifted[8*j+7];

    assign a_less_byte[j]     = (a_top && !b_top) || (!(a_top ^ b_top) && forward[8*j+7]);
    assign b_less_byte[j]     = (b_top && !a_top) || (!(a_top ^ b_top) && reverse[8*j+7]);
    assign a_negative_byte[j] = a_top;
  end

  always_comb begin
    case (lane_mode)
      2'd1: begin
        a_less        = {{2{a_less_byte[3]}}, {2{a_less_byte[1]}}};
        b_less        = {{2{b_less_byte[3]}}, {2{b_less_byte[1]}}};
        a_negative    = {{2{a_negative_byte[3]}}, {2{a_negative_byte[1]}}};
        lane_low_byte = 4'b0101;
      end
      2'd2: begin
        a_less        = a_less_byte;
        b_less        = b_less_byte;
        a_negative    = a_negative_byte;
        lane_low_byte = 4'b1111;
      end
      default: begin
        a_less        = {4{a_less_byte[3]}};
        b_less        = {4{b_less_byte[3]}};
        a_negative    = {4{a_negative_byte[3]}};
        lane_low_byte = 4'b0001;
      end
    endcase
  end

  for (genvar j = 0; j < 4; j++) begin : g_select
    assign minimum[8*j +: 8]             = a_less[j] ? operand_a[8*j +: 8] : shifted[8*j +: 8];
    assign maximum[8*j +: 8]             = a_less[j] ? shifted[8*j +: 8] : operand_a[8*j +: 8];
    assign absolute_difference[8*j +: 8] = a_less[j] ? reverse[8*j +: 8] : forward[8*j +: 8];
    assign absolute[8*j +: 8]            = a_negative[j] ? reverse[8*j +: 8] : operand_a[8*j +: 8];
    assign greater[8*j +: 8]             = {7'd0, lane_low_byte[j] && b_less[j]};
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  always_comb begin
    case (op)
      OP_PASSA:   result = operand_a;
      OP_ADD:     result = forward;
      OP_SUB:     result = forward;
      OP_RSUB:    result = reverse;
      OP_AND:     result = operand_a & shifted;
      OP_OR:      result = operand_a | shifted;
      OP_XOR:     result = operand_a ^ shifted;
      OP_MIN:     result = minimum;
      OP_MAX:     result = maximum;
      OP_ABSDIFF: result = absolute_difference;
      OP_SHR:     result = shifted;
      OP_SHL:     result = shifted;
      OP_ABS:     result = absolute;
      OP_GT:      result = greater;
      OP_PASSB:   result = shifted;
      default:    result = forward;
    endcase
  end

endmodule
