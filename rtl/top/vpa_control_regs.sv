// ============================================================================
// vpa_control_regs.sv  Control registers, errors and interrupt
// ============================================================================

module vpa_control_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // Register access
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobe,
  output logic        request_done,
  output logic [1:0]  request_response,
  output logic [31:0] request_read_data,

  // Core status
  input  logic        core_running,
  input  logic [7:0]  tile_busy,
  input  logic        halt_event,
  input  logic        frame_event,
  input  logic        link_error,
  input  logic        ucode_done,
  input  logic        ucode_refused,
  input  logic [63:0] ucode_read_data,

  // Core control
  output logic        start_strobe,
  output logic        abort_strobe,
  output logic        ucode_request,
  output logic        ucode_write,
  output logic [7:0]  ucode_address,
  output logic [63:0] ucode_write_data,
  output logic [7:0]  start_pc,
  output logic [12:0] row_width,
  output logic [9:0]  strip_width,
  output logic [2:0]  apron,
  output logic [3:0]  strips,
  output logic [18:0] raw_layout,
  output logic        res_format,
  output logic [12:0] rows,
  output logic [9:0]  out_width,
  output logic [7:0]  strip_tiles,
  output logic [7:0]  result_tiles,
  output logic [31:0] thresh0,
  output logic [31:0] thresh1,

  output logic        irq
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_ERR          = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_START_PC     = 12'h014;
  localparam logic [11:0] ADDR_ROW_WIDTH    = 12'h020;
  localparam logic [11:0] ADDR_STRIP_WIDTH  = 12'h024;
  localparam logic [11:0] ADDR_APRON        = 12'h028;
  localparam logic [11:0] ADDR_STRIPS       = 12'h02C;
  localparam logic [11:0] ADDR_STRIP_LIMIT  = 12'h030;
  localparam logic [11:0] ADDR_RAW_LAYOUT   = 12'h034;
  localparam logic [11:0] ADDR_RES_FORMAT   = 12'h038;
  localparam logic [11:0] ADDR_ROWS         = 12'h03C;
  localparam logic [11:0] ADDR_OUT_WIDTH    = 12'h040;
  localparam logic [11:0] ADDR_STRIP_TILES  = 12'h044;
  localparam logic [11:0] ADDR_THRESH0      = 12'h048;
  localparam logic [11:0] ADDR_THRESH1      = 12'h04C;
  localparam logic [11:0] ADDR_RESULT_TILES = 12'h050;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int ERR_GEOM       = 0;
  localparam int ERR_UCODE_BUSY = 1;
  localparam int ERR_FRAME      = 2;
  localparam int ERR_LINK       = 3;
  localparam int ERR_CORE_RESET = 4;

  logic [9:0]  strip_limit;
  logic [4:0]  error_flags;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        done_status;
  logic [31:0] ucode_low_held;
  logic        ucode_pending;
  logic        ucode_written;
  logic        geometry_ok;

  // ==========================================================================
  // Geometry check
  // ==========================================================================

  function automatic logic [3:0] count_bits(input logic [7:0] mask);
    count_bits = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count_bits = count_bits + 4'(mask[bit_index]);
    end
  endfunction

  logic [10:0] stored_width;
  logic [14:0] covered_width;
  logic        geometry_ok_next;

  assign stored_width  = 11'(strip_width) + 11'({apron, 1'b0});
  assign covered_width = 15'(strips) * 15'(strip_width) + 15'({apron, 1'b0});

  // Same-parity strips share one write lane, so three or more strips need a
  // gap of at least one word between a strip and the next but one
  assign geometry_ok_next = (stored_width <= 11'(strip_limit))
                            & (stored_width <= 11'd512)
                            & (strips >= 4'd1)
                            & (strips <= 4'd8)
                            & (covered_width == 15'(row_width))
                            & (strips <= count_bits(strip_tiles))
                            & (strips <= count_bits(result_tiles))
                            & ((strips <= 4'd2) | (11'(strip_width) >= (11'({apron, 1'b0}) + 11'd8)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry_ok <= 1'b0;
    end else begin
      geometry_ok <= geometry_ok_next;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic       in_ucode;
  logic       strobe_bad;
  logic       ucode_needs_core;
  logic       ucode_start;
  logic       ucode_finish;
  logic       ucode_cut;
  logic       ucode_lost;
  logic       ucode_kept;
  logic       register_write;
  logic [4:0] error_set;
  logic       known_register;
  logic [31:0] register_value;

  assign in_ucode   = (request_address[11:10] == 2'b01) | (request_address[11:10] == 2'b10);
  assign strobe_bad = request_write & (request_strobe != 4'hF);

  // Reads of either half and writes of the high half go to the SRAM
  assign ucode_needs_core = request_valid & in_ucode & !strobe_bad & !core_running
                            & (!request_write | request_address[2]);
  assign ucode_start      = ucode_needs_core & !ucode_pending;
  assign ucode_finish     = ucode_pending & ucode_done;

  // The core performs a window access only while core_ready is high in the
  // cycle of its request, the same copy that ends the wait for an answer
  // here. A write that went ahead is answered OKAY even if a core reset
  // then drops its done event; any other access cut by the reset is lost.
  assign ucode_cut  = ucode_pending & !ucode_done & !core_ready;
  assign ucode_lost = ucode_cut & !ucode_written;
  assign ucode_kept = ucode_cut & ucode_written;

  assign register_write = request_valid & request_write & !in_ucode & !strobe_bad;

  always_comb begin
    known_register = 1'b1;
    register_value = '0;
    case (request_address)
      ADDR_CTRL:         register_value = '0;
      ADDR_STATUS:       register_value = {16'd0, tile_busy, 6'd0, done_status, core_running};
      ADDR_ERR:          register_value = {27'd0, error_flags};
      ADDR_IRQ_STATUS:   register_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:   register_value = {30'd0, irq_enable};
      ADDR_START_PC:     register_value = {24'd0, start_pc};
      ADDR_ROW_WIDTH:    register_value = {19'd0, row_width};
      ADDR_STRIP_WIDTH:  register_value = {22'd0, strip_width};
      ADDR_APRON:        register_value = {29'd0, apron};
      ADDR_STRIPS:       register_value = {28'd0, strips};
      ADDR_STRIP_LIMIT:  register_value = {22'd0, strip_limit};
      ADDR_RAW_LAYOUT:   register_value = {13'd0, raw_layout};
      ADDR_RES_FORMAT:   register_value = {31'd0, res_format};
      ADDR_ROWS:         register_value = {19'd0, rows};
      ADDR_OUT_WIDTH:    register_value = {22'd0, out_width};
      ADDR_STRIP_TILES:  register_value = {24'd0, strip_tiles};
      ADDR_RESULT_TILES: register_value = {24'd0, result_tiles};
      ADDR_THRESH0:      register_value = thresh0;
      ADDR_THRESH1:      register_value = thresh1;
      default:           known_register = 1'b0;
    endcase
  end

  // Response for the access in progress
  always_comb begin
    request_done      = 1'b0;
    request_response  = RESP_OKAY;
    request_read_data = '0;
    if (request_valid) begin
      if (in_ucode && (request_address[1:0] == 2'b00)) begin
        if (strobe_bad || core_running) begin
          request_done     = 1'b1;
          request_response = RESP_SLVERR;
        end else if (request_write && !request_address[2]) begin
          request_done = 1'b1;
        end else if (ucode_finish) begin
          request_done      = 1'b1;
          request_response  = ucode_refused ? RESP_SLVERR : RESP_OKAY;
          request_read_data = request_address[2] ? ucode_read_data[63:32] : ucode_read_data[31:0];
        end else if (ucode_lost) begin
          request_done     = 1'b1;
          request_response = RESP_SLVERR;
        end else if (ucode_kept) begin
          request_done = 1'b1;
        end
      end else if (!known_register || in_ucode) begin
        request_done     = 1'b1;
        request_response = RESP_DECERR;
      end else begin
        request_done      = 1'b1;
        request_response  = strobe_bad ? RESP_SLVERR : RESP_OKAY;
        request_read_data = request_write ? 32'd0 : register_value;
      end
    end
  end

  // ==========================================================================
  // Error flags and interrupt
  // ==========================================================================

  always_comb begin
    error_set                 = '0;
    error_set[ERR_GEOM]       = register_write & (request_address == ADDR_CTRL)
                                & request_write_data[0] & !core_running & !geometry_ok;
    error_set[ERR_UCODE_BUSY] = (request_valid & request_write & in_ucode & !strobe_bad & core_running)
                                | (ucode_finish & ucode_refused & request_write);
    error_set[ERR_FRAME]      = frame_event;
    error_set[ERR_LINK]       = link_error;
    error_set[ERR_CORE_RESET] = ucode_lost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
      irq_status  <= '0;
      irq_enable  <= '0;
      done_status <= 1'b0;
      irq         <= 1'b0;
    end else begin
      if (register_write && (request_address == ADDR_ERR)) begin
        error_flags <= (error_flags & ~request_write_data[4:0]) | error_set;
      end else begin
        error_flags <= error_flags | error_set;
      end

      if (register_write && (request_address == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~request_write_data[1:0]) | {|error_set, halt_event};
      end else begin
        irq_status <= irq_status | {|error_set, halt_event};
      end

      if (register_write && (request_address == ADDR_IRQ_ENABLE)) begin
        irq_enable <= request_write_data[1:0];
      end

      if (start_strobe) begin
        done_status <= 1'b0;
      end else if (halt_event) begin
        done_status <= 1'b1;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Strobes and microcode requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_strobe     <= 1'b0;
      abort_strobe     <= 1'b0;
      ucode_request    <= 1'b0;
      ucode_pending    <= 1'b0;
      ucode_written    <= 1'b0;
      ucode_write      <= 1'b0;
      ucode_address    <= '0;
      ucode_write_data <= '0;
      ucode_low_held   <= '0;
    end else begin
      start_strobe  <= register_write & (request_address == ADDR_CTRL) & request_write_data[0]
                       & !core_running & geometry_ok;
      abort_strobe  <= register_write & (request_address == ADDR_CTRL) & request_write_data[1];
      ucode_request <= ucode_start;

      if (ucode_start) begin
        ucode_pending    <= 1'b1;
        ucode_write      <= request_write;
        ucode_address    <= {!request_address[10], request_address[9:3]};
        ucode_write_data <= {request_write_data, ucode_low_held};
      end else if (ucode_finish || ucode_cut) begin
        ucode_pending <= 1'b0;
      end

      if (ucode_start) begin
        ucode_written <= 1'b0;
      end else if (ucode_request) begin
        ucode_written <= ucode_write & core_ready;
      end

      if (request_valid && request_write && in_ucode && !request_address[2] && !strobe_bad && !core_running) begin
        ucode_low_held <= request_write_data;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pc     <= '0;
      row_width    <= '0;
      strip_width  <= '0;
      apron        <= '0;
      strips       <= '0;
      strip_limit  <= '0;
      raw_layout   <= '0;
      res_format   <= 1'b0;
      rows         <= '0;
      out_width    <= '0;
      strip_tiles  <= 8'hFF;
      result_tiles <= 8'hFF;
      thresh0      <= '0;
      thresh1      <= '0;
    end else if (register_write) begin
      case (request_address)
        ADDR_START_PC:     start_pc     <= request_write_data[7:0];
        ADDR_ROW_WIDTH:    row_width    <= request_write_data[12:0];
        ADDR_STRIP_WIDTH:  strip_width  <= request_write_data[9:0];
        ADDR_APRON:        apron        <= request_write_data[2:0];
        ADDR_STRIPS:       strips       <= request_write_data[3:0];
        ADDR_STRIP_LIMIT:  strip_limit  <= request_write_data[9:0];
        ADDR_RAW_LAYOUT:   raw_layout   <= request_write_data[18:0];
        ADDR_RES_FORMAT:   res_format   <= request_write_data[0];
        ADDR_ROWS:         rows         <= request_write_data[12:0];
        ADDR_OUT_WIDTH:    out_width    <= request_write_data[9:0];
        ADDR_STRIP_TILES:  strip_tiles  <= request_write_data[7:0];
        ADDR_RESULT_TILES: result_tiles <= request_write_data[7:0];
        ADDR_THRESH0:      thresh0      <= request_write_data;
        ADDR_THRESH1:      thresh1      <= request_write_data;
        default: begin
        end
      endcase
    end
  end

endmodule
