// ============================================================================
// frame_rows_patch.sv  Logic ECO for the frame's row limit
// ============================================================================

// Added in front of the splitter's two row-open flags of the routed top of
// run array-stale-results. count_next is the D of row_count, rows_n the QN
// of the core's frame_rows copy, first_in and counted_in the flags' old D.
module frame_rows_patch (
  input  logic [12:0] count_next,
  input  logic [12:0] rows_n,
  input  logic        first_in,
  input  logic        counted_in,
  output logic        first_out,
  output logic        counted_out
);

  logic rows_left;

  assign rows_left   = count_next < ~rows_n;
  assign first_out   = first_in & rows_left;
  assign counted_out = counted_in & rows_left;

endmodule
