// ============================================================================
// vpa_tile_address.sv  Line-store address generators and word counter
// ============================================================================

module vpa_tile_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s1_uop,
  input  logic        exec_issue,
  input  logic        state_write,
  output logic [7:0]  address
);

  logic [3:0][7:0] base;
  logic [3:0][7:0] stride;
  logic [3:0][2:0] rows;
  logic [3:0][2:0] current_row;
  logic [5:0]      word_count;
  logic [5:0]      word_start;

  logic [1:0]      ls_ag;
  logic [2:0]      ls_row;
  logic [5:0]      ls_word;
  logic            ls_wadd;
  logic            wcnt_inc;
  logic            row_end;
  logic [3:0]      state_index;
  logic [31:0]     state_data;

  assign ls_ag       = s1_uop[51:50];
  assign ls_row      = s1_uop[49:47];
  assign ls_word     = s1_uop[46:41];
  assign ls_wadd     = s1_uop[40];
  assign wcnt_inc    = s1_uop[26];
  assign row_end     = s1_uop[25];
  assign state_index = s1_uop[51:48];
  assign state_data  = s1_uop[31:0];

  // ---------------------------------------------------------------------------
  // Address
  // ---------------------------------------------------------------------------

  logic [3:0] row_sum;
  logic [3:0] row_count;
  logic [3:0] row_index;
  logic [7:0] row_offset;

  // A row count of 0 acts as 1
  assign row_sum    = {1'b0, current_row[ls_ag]} + {1'b0, ls_row};
  assign row_count  = (rows[ls_ag] == 3'd0) ? 4'd1 : {1'b0, rows[ls_ag]};
  assign row_index  = row_sum % row_count;
  assign row_offset = 8'(row_index[2:0] * stride[ls_ag]);
  assign address    = base[ls_ag] + row_offset + {2'b00, ls_word} +
                      (ls_wadd ? {2'b00, word_count} : 8'd0);

  // ---------------------------------------------------------------------------
  // Generator state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base        <= '0;
      stride      <= '0;
      rows        <= '0;
      current_row <= '0;
      word_count  <= '0;
      word_start  <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (state_write & (state_index == 4'(g))) begin
          base[g]        <= state_data[7:0];
          stride[g]      <= state_data[15:8];
          rows[g]        <= state_data[18:16];
          current_row[g] <= '0;
        end else if (exec_issue & row_end) begin
          current_row[g] <= ({1'b0, current_row[g]} + 4'd1 >= {1'b0, rows[g]}) ? 3'd0 : current_row[g] + 3'd1;
        end
      end

      if (state_write & (state_index == 4'd4)) begin
        word_start <= state_data[5:0];
        word_count <= state_data[5:0];
      end else if (exec_issue & row_end) begin
        word_count <= word_start;
      end else if (exec_issue & wcnt_inc) begin
        word_count <= word_count + 6'd1;
      end
    end
  end

endmodule
