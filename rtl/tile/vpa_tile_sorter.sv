// ============================================================================
// vpa_tile_sorter.sv  Median, suppression and local maximum
// ============================================================================

module vpa_tile_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_s1,
  input  logic        valid_s2,
  input  logic        valid_s3,
  input  logic        valid_s4,
  input  logic [71:0] window_a,
  input  logic [71:0] window_b,
  input  logic [2:0]  mode,
  input  logic [7:0]  threshold_low,
  input  logic [7:0]  threshold_high,
  output logic [31:0] result
);

  localparam logic [2:0] MODE_MEDIAN_A = 3'd1;
  localparam logic [2:0] MODE_MEDIAN_B = 3'd2;
  localparam logic [2:0] MODE_SUPPRESS = 3'd3;
  localparam logic [2:0] MODE_CODED    = 3'd4;
  localparam logic [2:0] MODE_LOCAL    = 3'd5;

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  logic [8:0][7:0] taps_s2;
  logic [2:0]      mode_s2;
  logic [7:0]      low_s2;
  logic [7:0]      high_s2;

  logic [2:0][7:0] row_minimum;
  logic [2:0][7:0] row_median;
  logic [2:0][7:0] row_maximum;
  logic [5:0]      centre_magnitude;
  logic [1:0]      centre_direction;
  logic [7:0]      first_neighbour;
  logic [7:0]      second_neighbour;
  logic [5:0]      suppressed;
  logic [7:0]      coded_first;
  logic [7:0]      coded_second;
  logic            coded_kept;
  logic            local_kept;
  logic [7:0]      kept_value;
  logic            kept;
  logic [7:0]      thresholded;
  logic [7:0]      direct;

  logic [2:0][7:0] row_minimum_s3;
  logic [2:0][7:0] row_median_s3;
  logic [2:0][7:0] row_maximum_s3;
  logic [7:0]      direct_s3;
  logic [2:0]      mode_s3;

  logic [7:0] max_of_minima;
  logic [7:0] median_of_medians;
  logic [7:0] min_of_maxima;

  logic [7:0] low_s4;
  logic [7:0] middle_s4;
  logic [7:0] high_s4;
  logic [7:0] direct_s4;
  logic [2:0] mode_s4;

  logic [7:0]  median;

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

  vpa_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (valid_s4 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  // ----------------------------------------------------------------------------
  // Window register (end of S1)
  // ----------------------------------------------------------------------------

  // The thresholds are read with the operands, in S1
  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      taps_s2 <= '0;
      mode_s2 <= '0;
      low_s2  <= '0;
      high_s2 <= '0;
    end else begin
      taps_s2 <= (mode == MODE_MEDIAN_B) ? window_b : window_a;
      mode_s2 <= mode;
      low_s2  <= threshold_low;
      high_s2 <= threshold_high;
    end
  end

  // ----------------------------------------------------------------------------
  // S2 row sort and suppression
  // ----------------------------------------------------------------------------

  for (genvar r = 0; r < 3; r++) begin : g_row
    vpa_tile_sort3 u_row (
      .value_0 (taps_s2[3*r]),
      .value_1 (taps_s2[3*r+1]),
      .value_2 (taps_s2[3*r+2]),
      .minimum (row_minimum[r]),
      .median  (row_median[r]),
      .maximum (row_maximum[r])
    );
  end

  // Neighbour pairs by direction: 0 w10/w12, 1 w02/w20, 2 w01/w21, 3 w00/w22
  assign centre_magnitude = taps_s2[4][7:2];
  assign centre_direction = taps_s2[4][1:0];

  always_comb begin
    case (centre_direction)
      2'd0: begin
        first_neighbour  = taps_s2[3];
        second_neighbour = taps_s2[5];
      end
      2'd1: begin
        first_neighbour  = taps_s2[2];
        second_neighbour = taps_s2[6];
      end
      2'd2: begin
        first_neighbour  = taps_s2[1];
        second_neighbour = taps_s2[7];
      end
      default: begin
        first_neighbour  = taps_s2[0];
        second_neighbour = taps_s2[8];
      end
    endcase
  end

  assign suppressed = ((centre_magnitude > first_neighbour[7:2]) && (centre_magnitude >= second_neighbour[7:2])) ? centre_magnitude : 6'd0;

  // Coded suppression: magnitude in bits 7:3, flags h, v, d in bits 2:0,
  // the first flag set choosing the neighbour pair
  always_comb begin
    if (taps_s2[4][2]) begin
      coded_first  = taps_s2[3];
      coded_second = taps_s2[5];
    end else if (taps_s2[4][1]) begin
      coded_first  = taps_s2[1];
      coded_second = taps_s2[7];
    end else if (taps_s2[4][0]) begin
      coded_first  = taps_s2[2];
      coded_second = taps_s2[6];
    end else begin
      coded_first  = taps_s2[0];
      coded_second = taps_s2[8];
    end
  end

  assign coded_kept = (taps_s2[4][7:3] > coded_first[7:3]) && (taps_s2[4][7:3] >= coded_second[7:3]);

  always_comb begin
    local_kept = 1'b1;
    for (int k = 0; k < 9; k++) begin
      if (taps_s2[k] > taps_s2[4]) begin
        local_kept = 1'b0;
      end
    end
  end

  // Double threshold on the kept value
  assign kept        = (mode_s2 == MODE_CODED) ? coded_kept : local_kept;
  assign kept_value  = (mode_s2 == MODE_CODED) ? {3'b000, taps_s2[4][7:3]} : taps_s2[4];
  assign thresholded = !kept ? 8'd0 : (kept_value >= high_s2) ? 8'd255 : (kept_value >= low_s2) ? 8'd128 : 8'd0;
  assign direct      = (mode_s2 == MODE_SUPPRESS) ? {2'b00, suppressed} : thresholded;

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      row_minimum_s3 <= '0;
      row_median_s3  <= '0;
      row_maximum_s3 <= '0;
      direct_s3      <= '0;
      mode_s3        <= '0;
    end else begin
      row_minimum_s3 <= row_minimum;
      row_median_s3  <= row_median;
      row_maximum_s3 <= row_maximum;
      direct_s3      <= direct;
      mode_s3        <= mode_s2;
    end
  end

  // ----------------------------------------------------------------------------
  // S3 column terms
  // ----------------------------------------------------------------------------

  vpa_tile_sort3 u_minima (
    .value_0 (row_minimum_s3[0]),
    .value_1 (row_minimum_s3[1]),
    .value_2 (row_minimum_s3[2]),
    .minimum (),
    .median  (),
    .maximum (max_of_minima)
  );

  vpa_tile_sort3 u_medians (
    .value_0 (row_median_s3[0]),
    .value_1 (row_median_s3[1]),
    .value_2 (row_median_s3[2]),
    .minimum (),
    .median  (median_of_medians),
    .maximum ()
  );

  vpa_tile_sort3 u_maxima (
    .value_0 (row_maximum_s3[0]),
    .value_1 (row_maximum_s3[1]),
    .value_2 (row_maximum_s3[2]),
    .minimum (min_of_maxima),
    .median  (),
    .maximum ()
  );

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      low_s4        <= '0;
      middle_s4     <= '0;
      high_s4       <= '0;
      direct_s4     <= '0;
      mode_s4       <= '0;
    end else begin
      low_s4        <= max_of_minima;
      middle_s4     <= median_of_medians;
      high_s4       <= min_of_maxima;
      direct_s4     <= direct_s3;
      mode_s4       <= mode_s3;
    end
  end

  // ----------------------------------------------------------------------------
  // S4 final median
  // ----------------------------------------------------------------------------

  vpa_tile_sort3 u_final (
    .value_0 (low_s4),
    .value_1 (middle_s4),
    .value_2 (high_s4),
    .minimum (),
    .median  (median),
    .maximum ()
  );

  logic [7:0] result_next;

  always_comb begin
    case (mode_s4)
      MODE_MEDIAN_A: result_next = median;
      MODE_MEDIAN_B: result_next = median;
      MODE_SUPPRESS: result_next = direct_s4;
      MODE_CODED:    result_next = direct_s4;
      MODE_LOCAL:    result_next = direct_s4;
      default:       result_next = 8'h00;
    endcase
  end

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      result[7:0] <= '0;
    end else begin
      result[7:0] <= result_next;
    end
  end

  assign result[31:8] = '0;

endmodule
