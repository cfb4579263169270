// ============================================================================
// vpa_tile_pack_operands.sv  Packed operands: tap pairs and window kernels
// ============================================================================

module vpa_tile_pack_operands (
  input  logic [71:0]              window_a,
  input  logic [71:0]              window_b,
  input  logic [1:0]               split,
  input  logic [7:0]               link_byte,
  input  logic [3:0][31:0]         pack_config,
  output logic [3:0][31:0]         packed_operands
);

  // Tap codes 0-8 window A, 9-17 window B, 18-31 zero
  localparam int TAPS = 18;

  logic [TAPS-1:0][7:0] taps;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    if (k < 9) begin : g_a
      assign taps[k] = window_a[8*k +: 8];
    end else begin : g_b
      assign taps[k] = window_b[8*(k-9) +: 8];
    end
  end

  // ----------------------------------------------------------------------------
  // Window kernels
  // ----------------------------------------------------------------------------

  // Per window: Sobel pair, its magnitudes and sign flag, and the window sums
  // (low nibbles and signed high nibbles when the window is split). Twelve
  // bits hold every value, and the lanes sign-extend them to 16.
  logic [1:0][11:0] gx;
  logic [1:0][11:0] gy;
  logic [1:0][11:0] gx_magnitude;
  logic [1:0][11:0] gy_magnitude;
  logic [1:0][11:0] magnitude_sum;
  logic [1:0]       opposite;
  logic [1:0][11:0] sum_low;
  logic [1:0][7:0]  sum_high;
  logic [1:0][12:0] sum_plus;
  logic [1:0][12:0] sum_minus;

  for (genvar w = 0; w < 2; w++) begin : g_kernel
    logic [8:0][11:0] element;
    logic [8:0][11:0] low_term;
    logic [8:0][7:0]  high_term;

    for (genvar e = 0; e < 9; e++) begin : g_element
      assign element[e]   = {4'h0, taps[9*w+e]};
      assign low_term[e]  = split[w] ? {8'h00, taps[9*w+e][3:0]} : element[e];
      assign high_term[e] = split[w] ? {{4{taps[9*w+e][7]}}, taps[9*w+e][7:4]} : 8'h00;
    end

    // Each result is one sum of the taps, so that none waits for another
    // adder. The magnitudes take gx or its negation by the sign of gx, and
    // their sum is twice one of four tap sums chosen by both signs, because
    // gx + gy = 2 (e5 + e7 + e8 - e0 - e1 - e3) and
    // gx - gy = 2 (e1 + e2 + e5 - e3 - e6 - e7).
    logic [11:0] gx_negated;
    logic [11:0] gy_negated;
    logic [11:0] half_sum;
    logic [11:0] half_sum_negated;
    logic [11:0] half_difference;
    logic [11:0] half_difference_negated;

    assign gx[w]      = (element[2] + (element[5] << 1) + element[8]) - (element[0] + (element[3] << 1) + element[6]);
    assign gy[w]      = (element[6] + (element[7] << 1) + element[8]) - (element[0] + (element[1] << 1) + element[2]);
    assign gx_negated = (element[0] + (element[3] << 1) + element[6]) - (element[2] + (element[5] << 1) + element[8]);
    assign gy_negated = (element[0] + (element[1] << 1) + element[2]) - (element[6] + (element[7] << 1) + element[8]);

    assign half_sum                = (element[5] + element[7] + element[8]) - (element[0] + element[1] + element[3]);
    assign half_sum_negated        = (element[0] + element[1] + element[3]) - (element[5] + element[7] + element[8]);
    assign half_difference         = (element[1] + element[2] + element[5]) - (element[3] + element[6] + element[7]);
    assign half_difference_negated = (element[3] + element[6] + element[7]) - (element[1] + element[2] + element[5]);

    assign gx_magnitude[w] = gx[w][11] ? gx_negated : gx[w];
    assign gy_magnitude[w] = gy[w][11] ? gy_negated : gy[w];
    assign opposite[w]     = gx[w][11] ^ gy[w][11];

    always_comb begin
      case ({gx[w][11], gy[w][11]})
        2'b00:   magnitude_sum[w] = half_sum << 1;
        2'b01:   magnitude_sum[w] = half_difference << 1;
        2'b10:   magnitude_sum[w] = half_difference_negated << 1;
        default: magnitude_sum[w] = half_sum_negated << 1;
      endcase
    end

    assign sum_low[w]  = ((low_term[0] + low_term[1]) + (low_term[2] + low_term[3]))
                       + ((low_term[4] + low_term[5]) + (low_term[6] + low_term[7])) + low_term[8];
    assign sum_high[w] = ((high_term[0] + high_term[1]) + (high_term[2] + high_term[3]))
                       + ((high_term[4] + high_term[5]) + (high_term[6] + high_term[7])) + high_term[8];

    // The link byte joins the tap sum rather than following it
    assign sum_plus[w]  = 13'(low_term[0]) + 13'(low_term[1]) + 13'(low_term[2]) + 13'(low_term[3]) + 13'(low_term[4])
                        + 13'(low_term[5]) + 13'(low_term[6]) + 13'(low_term[7]) + 13'(low_term[8]) + 13'(link_byte);
    assign sum_minus[w] = 13'(low_term[0]) + 13'(low_term[1]) + 13'(low_term[2]) + 13'(low_term[3]) + 13'(low_term[4])
                        + 13'(low_term[5]) + 13'(low_term[6]) + 13'(low_term[7]) + 13'(low_term[8]) - 13'(link_byte);
  end

  // ----------------------------------------------------------------------------
  // Packed operands
  // ----------------------------------------------------------------------------

  // The words arrive from a register loaded with S1, already those of the
  // micro-op's context
  for (genvar n = 0; n < 4; n++) begin : g_pack
    logic [2:0]       kernel;
    logic             window;
    logic [1:0][15:0] kernel_lane;
    logic [1:0][15:0] pair_lane;
    logic [1:0][15:0] shifted_lane;

    assign kernel = pack_config[n][31:29];
    assign window = pack_config[n][28];

    logic [11:0] window_gx;
    logic [11:0] window_gy;
    logic [11:0] window_gx_magnitude;
    logic [11:0] window_gy_magnitude;
    logic [11:0] window_magnitude_sum;
    logic        window_opposite;
    logic [11:0] window_sum_low;
    logic [7:0]  window_sum_high;
    logic [12:0] window_sum_plus;
    logic [12:0] window_sum_minus;

    assign window_gx            = window ? gx[1] : gx[0];
    assign window_gy            = window ? gy[1] : gy[0];
    assign window_gx_magnitude  = window ? gx_magnitude[1] : gx_magnitude[0];
    assign window_gy_magnitude  = window ? gy_magnitude[1] : gy_magnitude[0];
    assign window_magnitude_sum = window ? magnitude_sum[1] : magnitude_sum[0];
    assign window_opposite      = window ? opposite[1] : opposite[0];
    assign window_sum_low       = window ? sum_low[1] : sum_low[0];
    assign window_sum_high      = window ? sum_high[1] : sum_high[0];
    assign window_sum_plus      = window ? sum_plus[1] : sum_plus[0];
    assign window_sum_minus     = window ? sum_minus[1] : sum_minus[0];

    always_comb begin
      case (kernel)
        3'd1: kernel_lane = {{4{window_gy[11]}}, window_gy, {4{window_gx[11]}}, window_gx};
        3'd2: kernel_lane = {4'h0, window_gy_magnitude, 4'h0, window_gx_magnitude};
        3'd3: kernel_lane = {4'h0, window_gx_magnitude, 4'h0, window_gy_magnitude};
        3'd4: kernel_lane = {20'h00000, window_magnitude_sum};
        3'd5: kernel_lane = {31'h00000000, window_opposite};
        3'd6: kernel_lane = {{8{window_sum_high[7]}}, window_sum_high, 4'h0, window_sum_low};
        default: kernel_lane = {{3{window_sum_minus[12]}}, window_sum_minus, 3'h0, window_sum_plus};
      endcase
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [TAPS-1:0] p_lines;
      logic [TAPS-1:0] q_lines;
      logic            subtract;
      logic [15:0]     tap_p;
      logic [15:0]     tap_q;
      logic [15:0]     field;

      assign field    = pack_config[n][16*lane +: 16];
      assign subtract = field[10];

      for (genvar k = 0; k < TAPS; k++) begin : g_code
        assign p_lines[k] = (field[4:0] == 5'(k));
        assign q_lines[k] = (field[9:5] == 5'(k));
      end

      always_comb begin
        tap_p = '0;
        tap_q = '0;
        for (int k = 0; k < TAPS; k++) begin
          tap_p = tap_p | {8'h00, {8{p_lines[k]}} & taps[k]};
          tap_q = tap_q | {8'h00, {8{q_lines[k]}} & taps[k]};
        end
      end

      assign pair_lane[lane] = subtract ? tap_p - tap_q : tap_p + tap_q;

      // Kernel lanes shift left or right (arithmetic) by 0 to 7 and wrap
      assign shifted_lane[lane] = pack_config[n][27] ? 16'($signed(kernel_lane[lane]) >>> pack_config[n][26:24])
                                                    : kernel_lane[lane] << pack_config[n][26:24];
    end

    assign packed_operands[n] = (kernel == 3'd0) ? {pair_lane[1], pair_lane[0]} : {shifted_lane[1], shifted_lane[0]};
  end

endmodule
