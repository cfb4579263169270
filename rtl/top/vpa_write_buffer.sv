// ============================================================================
// vpa_write_buffer.sv  Two-in one-out line-store write FIFO
// ============================================================================

module vpa_write_buffer #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] data_second,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room
);

  // Own copy of the core reset
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW:0]      count;
  logic [PW:0]      count_next;
  logic [1:0]       pushed;
  logic [WIDTH-1:0] bank_data [2];

  // Pointer steps wrap at DEPTH, which need not be a power of two
  function automatic logic [PW-1:0] step(input logic [PW-1:0] pointer, input logic [1:0] amount);
    logic [PW:0] sum;
    sum = (PW+1)'(pointer) + (PW+1)'(amount);
    if (sum >= (PW+1)'(DEPTH)) begin
      sum = sum - (PW+1)'(DEPTH);
    end
    step = sum[PW-1:0];
  endfunction

  assign pushed     = 2'(push_first) + 2'(push_second);
  assign count_next = count + (PW+1)'(pushed) - (PW+1)'(pop & head_valid);
  assign head_valid = (count != '0);
  assign head_data  = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= 1'b0;
    end else begin
      write_pointer <= step(write_pointer, pushed);
      read_pointer  <= step(read_pointer, 2'(pop & head_valid));
      count         <= count_next;

      // Room for two more words after this edge
      room          <= count_next <= (PW+1)'(DEPTH - 2);
    end
  end

  // The first word lands in the bank of the write pointer and the second in
  // the other bank, so each bank needs one shared input mux. DEPTH is even,
  // so the wrap keeps the bank of every entry.
  assign bank_data[0] = write_pointer[0] ? data_second : data_first;
  assign bank_data[1] = write_pointer[0] ? data_first : data_second;

  // One clock gate per entry. The entries have no reset, which keeps the
  // core reset net off their gates, and are read only below the count.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign write_first  = push_first & (write_pointer == PW'(index));
    assign write_second = push_second & (write_pointer == PW'((index + DEPTH - 1) % DEPTH));

    vpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first | write_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= bank_data[index % 2];
    end

    assign entry[index] = value;
  end

endmodule
