// ============================================================================
// vpa_tile_sort3.sv  Three-input unsigned byte sorter
// ============================================================================

module vpa_tile_sort3 (
  input  logic [7:0] value_0,
  input  logic [7:0] value_1,
  input  logic [7:0] value_2,
  output logic [7:0] minimum,
  output logic [7:0] median,
  output logic [7:0] maximum
);

  logic gt_01;
  logic gt_02;
  logic gt_12;

  // Three compares in parallel, then one select level
  assign gt_01 = value_0 > value_1;
  assign gt_02 = value_0 > value_2;
  assign gt_12 = value_1 > value_2;

  always_comb begin
    if (!gt_01 && !gt_02) begin
      minimum = value_0;
    end else if (gt_01 && !gt_12) begin
      minimum = value_1;
    end else begin
      minimum = value_2;
    end

    if (gt_01 && gt_02) begin
      maximum = value_0;
    end else if (!gt_01 && gt_12) begin
      maximum = value_1;
    end else begin
      maximum = value_2;
    end

    if (gt_01 != gt_02) begin
      median = value_0;
    end else if (gt_01 == gt_12) begin
      median = value_1;
    end else begin
      median = value_2;
    end
  end

endmodule
