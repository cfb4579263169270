// ============================================================================
// scan_shift_tb.sv  Shifts a stimulus through the scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 16;

  logic              clk;
  logic              ctl_clk;
  logic              rst_n;
  logic              ctl_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  int                response;

  scan_dut u_dut (.*);

  // Shift mode runs both clock ports at 10 ns with aligned edges
  initial begin
    clk     = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #5;
      clk     = 1'b1;
      ctl_clk = 1'b1;
      #5;
      clk     = 1'b0;
      ctl_clk = 1'b0;
    end
  end

  // Output sample n is taken before stimulus n is applied, so a chain of L
  // flops shows stimulus n - L in sample n
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    scan_in   = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
    end
    @(negedge clk);
    $fwrite(response, "%b\n", scan_out);
    $fclose(response);
    $finish;
  end

endmodule
