// ============================================================================
// vpa_tile_lane_adder.sv  32-bit adder split into 1, 2 or 4 lanes
// ============================================================================

module vpa_tile_lane_adder (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract,
  input  logic [2:0]  boundary,
  output logic [31:0] sum
);

  logic [2:0]  spacer_a;
  logic [2:0]  spacer_b;
  logic [31:0] addend;
  logic [35:0] wide_a;
  logic [35:0] wide_b;
  logic [35:0] wide_sum;

  // One spacer bit sits between bytes. Within a lane it passes the carry
  // (1 + 0), at a lane boundary it kills the carry (0 + 0) for an add or
  // injects the two's-complement carry of the next lane (1 + 1) for a subtract.
  for (genvar j = 0; j < 3; j++) begin : g_spacer
    assign spacer_a[j] = !boundary[j] || subtract;
    assign spacer_b[j] = boundary[j] && subtract;
  end

  assign addend = operand_b ^ {32{subtract}};

  // The carry-in rides on an extra low bit (1 + subtract), which keeps this a
  // two-operand add for the prefix-adder mapping
  assign wide_a = {operand_a[31:24], spacer_a[2], operand_a[23:16], spacer_a[1], operand_a[15:8], spacer_a[0], operand_a[7:0], 1'b1};
  assign wide_b = {addend[31:24], spacer_b[2], addend[23:16], spacer_b[1], addend[15:8], spacer_b[0], addend[7:0], subtract};

  assign wide_sum = wide_a + wide_b;

  assign sum = {wide_sum[35:28], wide_sum[26:19], wide_sum[17:10], wide_sum[8:1]};

endmodule
