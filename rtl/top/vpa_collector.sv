// ============================================================================
// vpa_collector.sv  Result gathering, output arbitration and hold
// ============================================================================

module vpa_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         offer_rst_n,
  input  logic         flush,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         discard,

  // Frame geometry
  input  logic         frame_res_format,
  input  logic [9:0]   frame_last_column,
  input  logic [23:0]  frame_result_strip,
  input  logic [7:0]   frame_result_tiles,

  // Tiles
  input  logic [7:0]   res_valid,
  input  logic [15:0]  res_data [8],
  output logic [7:0]   res_ready,
  input  logic [7:0]   res_afull,
  output logic         hold,

  // Result stream
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_user,
  output logic [2:0]   out_dest,
  input  logic         out_ready,
  output logic         idle
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [7:0]   beat_valid;
  logic [127:0] beat_data [8];
  logic [7:0]   beat_last;
  logic [7:0]   beat_first;
  logic [7:0]   beat_taken;
  logic [7:0]   packer_empty;

  logic [7:0]   after_last;
  logic [7:0]   waiting_after;
  logic [7:0]   grant;
  logic [132:0] grant_data;
  logic         chosen;
  logic         pick_free;
  logic         pick_valid;
  logic [132:0] pick_data;
  logic         skid_ready;
  logic [132:0] skid_out;

  for (genvar tile = 0; tile < 8; tile++) begin : g_packer
    vpa_result_packer u_packer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .frame_start (frame_start),
      .used        (frame_result_tiles[tile]),
      .discard     (discard),
      .res_format  (frame_res_format),
      .last_column (frame_last_column),
      .res_valid   (res_valid[tile]),
      .res_data    (res_data[tile]),
      .res_ready   (res_ready[tile]),
      .beat_valid  (beat_valid[tile]),
      .beat_data   (beat_data[tile]),
      .beat_last   (beat_last[tile]),
      .beat_first  (beat_first[tile]),
      .beat_taken  (beat_taken[tile]),
      .empty       (packer_empty[tile])
    );
  end

  // Round-robin choice starting after the last tile served. The pointer is
  // kept decoded, as the mask of the tiles after the last one served, so the
  // choice is the lowest valid tile in the mask, else the lowest valid tile,
  // and comes out one-hot. An empty mask acts as pointer 0.
  function automatic logic [7:0] below_any(input logic [7:0] bits);
    below_any = '0;
    for (int tile = 1; tile < 8; tile++) begin
      below_any[tile] = |(bits & ((8'd1 << tile) - 8'd1));
    end
  endfunction

  assign waiting_after = beat_valid & after_last;
  assign chosen        = |beat_valid;
  assign grant         = (|waiting_after) ? (waiting_after & ~below_any(waiting_after))
                                          : (beat_valid & ~below_any(beat_valid));

  always_comb begin
    grant_data = '0;
    for (int tile = 0; tile < 8; tile++) begin
      grant_data = grant_data | ({133{grant[tile]}}
                                 & {frame_result_strip[3*tile +: 3], beat_first[tile], beat_last[tile], beat_data[tile]});
    end
  end

  // The chosen beat waits in a pick register ahead of the output skid
  // buffer, so that the round-robin choice and its 133-bit select end at a
  // register of their own
  assign pick_free = !pick_valid | skid_ready;

  assign beat_taken = grant & {8{pick_free}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '1;
      hold       <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      if (chosen && pick_free) begin
        after_last <= below_any(grant);
      end
      if (pick_free) begin
        pick_valid <= chosen;
      end
      hold <= |(res_afull & frame_result_tiles);
    end
  end

  always_ff @(posedge clk) begin
    if (chosen && pick_free) begin
      pick_data <= grant_data;
    end
  end

  // rst_n clears everything but a beat already offered on the output, which
  // only offer_rst_n clears. A flush drops the beat held behind it.
  vpa_skid_buffer #(
    .WIDTH        (133),
    .KEEP_OFFERED (1'b1)
  ) u_output (
    .clk       (clk),
    .rst_n     (offer_rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_valid  (pick_valid),
    .in_data   (pick_data),
    .in_ready  (skid_ready),
    .out_valid (out_valid),
    .out_data  (skid_out),
    .out_ready (out_ready)
  );

  assign out_dest = skid_out[132:130];
  assign out_user = skid_out[129];
  assign out_last = skid_out[128];
  assign out_data = skid_out[127:0];

  // No result held anywhere on the way out. A beat held behind the output
  // register is only there while an offered one waits.
  assign idle = (&packer_empty) & !pick_valid & !out_valid;

endmodule
