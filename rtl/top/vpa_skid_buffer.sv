// ============================================================================
// vpa_skid_buffer.sv  Registered skid buffer for the stream ports
// ============================================================================

module vpa_skid_buffer #(
  parameter int WIDTH        = 128,
  parameter bit KEEP_OFFERED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             flush_taken;
  logic             main_clk;
  logic             skid_clk;

  assign accept    = in_valid & in_ready;
  assign main_free = out_ready | !out_valid;

  // A flush drops the held beats. With KEEP_OFFERED a beat already offered
  // at the output stays until it is taken, because a stream master may not
  // withdraw it, and beats taken during the flush are dropped. Without it
  // the beat taken in the flush cycle is kept as the only one.
  assign flush_taken = flush & !KEEP_OFFERED;
  assign main_load   = main_free | flush_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (flush) begin
      out_valid  <= KEEP_OFFERED ? (out_valid & !out_ready) : accept;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          out_valid  <= 1'b1;
          skid_valid <= 1'b0;
        end else begin
          out_valid <= accept;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
      end

      // Ready for the next cycle whenever the skid register will be empty
      in_ready <= main_free | !(skid_valid | accept);
    end
  end

  // The data registers are clocked through gates, so that the late ready
  // of the stream's sink reaches two enables rather than a select on every
  // bit. The data inputs depend on registers alone.
  vpa_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  vpa_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    ((!main_free & accept) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!reset_n) begin
      out_data <= '0;
    end else if (skid_valid && !flush_taken) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!reset_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
