// ============================================================================
// vpa_tile_address.sv  Line-store address generators and word counter
// ============================================================================

module vpa_tile_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s1_uop,
  input  logic        exec_issue,
  input  logic        state_write,
  input  logic        s1_exec,
  input  logic        s1_state,
  input  logic [12:0] next_access,
  input  logic        next_load,
  output logic [7:0]  address
);

  logic            wcnt_inc;
  logic            row_end;
  logic [3:0]      state_index;
  logic [31:0]     state_data;

  assign wcnt_inc    = s1_uop[27];
  assign row_end     = s1_uop[26];
  assign state_index = s1_uop[51:48];
  assign state_data  = s1_uop[31:0];

  logic [1:0]      ls_ag;
  logic [2:0]      ls_row;
  logic [5:0]      ls_word;
  logic [1:0]      ls_wadd;

  assign ls_ag   = next_access[1:0];
  assign ls_row  = next_access[4:2];
  assign ls_word = next_access[10:5];
  assign ls_wadd = next_access[12:11];

  // ---------------------------------------------------------------------------
  // Values written by SETR
  // ---------------------------------------------------------------------------

  // The row table holds (current row + offset) mod rows for the row offsets
  // 0 to 8, offset 8 serving a wrap from offset 7, and stride times 3 and 5
  // are kept beside the stride. The
  // micro-op's fields arrive late, so they only select from these.
  logic [2:0]      written_rows;
  logic [8:0][2:0] written_table;
  logic [7:0]      written_stride_3;
  logic [7:0]      written_stride_5;

  assign written_rows     = (state_data[18:16] == 3'd0) ? 3'd1 : state_data[18:16];
  assign written_stride_3 = state_data[15:8] + {state_data[14:8], 1'b0};
  assign written_stride_5 = state_data[15:8] + {state_data[13:8], 2'b00};

  for (genvar offset = 0; offset < 9; offset++) begin : g_written
    assign written_table[offset] = 3'(offset % written_rows);
  end

  // ---------------------------------------------------------------------------
  // Generators
  // ---------------------------------------------------------------------------

  logic [3:0][7:0] base_ahead;
  logic [3:0][7:0] stride_ahead;
  logic [3:0][7:0] row_term;
  logic [3:0][7:0] wrap_term;

  for (genvar g = 0; g < 4; g++) begin : g_generator
    logic [7:0]      base;
    logic [7:0]      stride;
    logic [7:0]      stride_3;
    logic [7:0]      stride_5;
    logic [2:0]      rows;
    logic [8:0][2:0] row_table;
    logic [8:0][2:0] row_stepped;
    logic            generator_write;
    logic            generator_hit;
    logic [7:0]      stride_now;
    logic [7:0]      stride_3_now;
    logic [7:0]      stride_5_now;
    logic [8:0][2:0] table_now;
    logic [6:0][7:0] row_multiple;
    logic [2:0]      row_index;
    logic [2:0]      wrap_index;

    // Next row: every offset moves up one entry
    for (genvar offset = 0; offset < 8; offset++) begin : g_step
      assign row_stepped[offset] = row_table[offset + 1];
    end
    assign row_stepped[8] = ({1'b0, row_table[8]} + 4'd1 >= {1'b0, rows}) ? 3'd0 : row_table[8] + 3'd1;

    assign generator_write = state_write & (state_index == 4'(g));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base      <= '0;
        stride    <= '0;
        stride_3  <= '0;
        stride_5  <= '0;
        rows      <= '0;
        row_table <= '0;
      end else if (generator_write) begin
        base      <= state_data[7:0];
        stride    <= state_data[15:8];
        stride_3  <= written_stride_3;
        stride_5  <= written_stride_5;
        rows      <= state_data[18:16];
        row_table <= written_table;
      end else if (exec_issue & row_end) begin
        row_table <= row_stepped;
      end
    end

    // State after the micro-op now in S1. The next micro-op enters S1 only
    // when that one issues.
    assign generator_hit = s1_state & (state_index == 4'(g));
    assign base_ahead[g] = generator_hit ? state_data[7:0] : base;
    assign stride_now    = generator_hit ? state_data[15:8] : stride;
    assign stride_3_now  = generator_hit ? written_stride_3 : stride_3;
    assign stride_5_now  = generator_hit ? written_stride_5 : stride_5;

    always_comb begin
      if (generator_hit) begin
        table_now = written_table;
      end else if (s1_exec & row_end) begin
        table_now = row_stepped;
      end else begin
        table_now = row_table;
      end
    end

    assign row_multiple[0] = 8'd0;
    assign row_multiple[1] = stride_now;
    assign row_multiple[2] = {stride_now[6:0], 1'b0};
    assign row_multiple[3] = stride_3_now;
    assign row_multiple[4] = {stride_now[5:0], 2'b00};
    assign row_multiple[5] = stride_5_now;
    assign row_multiple[6] = {stride_3_now[6:0], 1'b0};

    // Rows are at most 7, so the index never reaches 7
    assign row_index    = table_now[ls_row];
    assign wrap_index   = table_now[4'(ls_row) + 4'd1];
    assign row_term[g]  = (row_index == 3'd7) ? 8'd0 : row_multiple[row_index];
    assign wrap_term[g] = (wrap_index == 3'd7) ? 8'd0 : row_multiple[wrap_index];
    assign stride_ahead[g] = stride_now;
  end

  // ---------------------------------------------------------------------------
  // Word counter
  // ---------------------------------------------------------------------------

  logic [5:0] word_count;
  logic [5:0] word_start;
  logic [5:0] count_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      word_start <= '0;
    end else if (state_write & (state_index == 4'd4)) begin
      word_start <= state_data[5:0];
      word_count <= state_data[5:0];
    end else if (exec_issue & row_end) begin
      word_count <= word_start;
    end else if (exec_issue & wcnt_inc) begin
      word_count <= word_count + 6'd1;
    end
  end

  always_comb begin
    if (s1_state & (state_index == 4'd4)) begin
      count_ahead = state_data[5:0];
    end else if (s1_exec & row_end) begin
      count_ahead = word_start;
    end else if (s1_exec & wcnt_inc) begin
      count_ahead = word_count + 6'd1;
    end else begin
      count_ahead = word_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Address of the next S1 micro-op
  // ---------------------------------------------------------------------------

  // Formed one cycle ahead and registered, so that S1 drives the SRAM
  // straight from a flop. A stalled S1 keeps its address, and no state
  // changes while it waits.
  // With wrap, a word sum at or beyond the stride goes to the next row. Both
  // addresses are formed in parallel and the compare picks one.
  logic [6:0] word_sum;
  logic [5:0] count_term;
  logic       wrap;
  logic [7:0] address_plain;
  logic [7:0] address_wrapped;
  logic [7:0] address_next;

  always_comb begin
    case (ls_wadd)
      2'd0:    count_term = 6'd0;
      2'd3:    count_term = {1'b0, count_ahead[5:1]};
      default: count_term = count_ahead;
    endcase
  end

  assign word_sum        = {1'b0, ls_word} + {1'b0, count_term};
  assign wrap            = ls_wadd[1] & ({1'b0, word_sum} >= stride_ahead[ls_ag]);
  assign address_plain   = base_ahead[ls_ag] + row_term[ls_ag] + {1'b0, word_sum};
  assign address_wrapped = base_ahead[ls_ag] + wrap_term[ls_ag] + {1'b0, word_sum} - stride_ahead[ls_ag];
  assign address_next    = wrap ? address_wrapped : address_plain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
    end else if (next_load) begin
      address <= address_next;
    end
  end

endmodule
