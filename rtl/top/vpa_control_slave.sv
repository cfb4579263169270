// ============================================================================
// vpa_control_slave.sv  AXI4-Lite slave channel handling
// ============================================================================

module vpa_control_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,

  // AXI4-Lite
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Register access
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        request_done,
  input  logic [1:0]  request_response,
  input  logic [31:0] request_read_data
);

  logic        address_full;
  logic [11:0] write_address;
  logic        data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_full;
  logic [11:0] read_address;
  logic        read_locked;

  logic        awready_held;
  logic        wready_held;
  logic        arready_held;

  logic        address_taken;
  logic        data_taken;
  logic        read_taken;
  logic        write_go;
  logic        read_go;
  logic        write_finished;
  logic        read_finished;
  logic        address_full_next;
  logic        data_full_next;
  logic        read_full_next;

  // Handshakes, gated while a domain behind the port is in reset
  assign s_axil_awready = awready_held & accept_enable;
  assign s_axil_wready  = wready_held & accept_enable;
  assign s_axil_arready = arready_held & accept_enable;

  assign address_taken = s_axil_awvalid & s_axil_awready;
  assign data_taken    = s_axil_wvalid & s_axil_wready;
  assign read_taken    = s_axil_arvalid & s_axil_arready;

  // Writes go first; a read waits while a write response is pending
  assign write_go = address_full & data_full & !s_axil_bvalid & !read_locked;
  assign read_go  = !write_go & read_full & !s_axil_rvalid & !s_axil_bvalid;

  assign request_valid      = write_go | read_go;
  assign request_write      = write_go;
  assign request_address    = write_go ? write_address : read_address;
  assign request_write_data = write_data;
  assign request_strobe     = write_strobe;

  assign write_finished = write_go & request_done;
  assign read_finished  = read_go & request_done;

  assign address_full_next = (address_full & !write_finished) | address_taken;
  assign data_full_next    = (data_full & !write_finished) | data_taken;
  assign read_full_next    = (read_full & !read_finished) | read_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_full  <= 1'b0;
      write_address <= '0;
      data_full     <= 1'b0;
      write_data    <= '0;
      write_strobe  <= '0;
      read_full     <= 1'b0;
      read_address  <= '0;
      read_locked   <= 1'b0;
      awready_held  <= 1'b0;
      wready_held   <= 1'b0;
      arready_held  <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= '0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= '0;
      s_axil_rdata  <= '0;
    end else begin
      address_full <= address_full_next;
      data_full    <= data_full_next;
      read_full    <= read_full_next;
      awready_held <= !address_full_next;
      wready_held  <= !data_full_next;
      arready_held <= !read_full_next;

      if (address_taken) begin
        write_address <= s_axil_awaddr;
      end
      if (data_taken) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
      if (read_taken) begin
        read_address <= s_axil_araddr;
      end

      // A read that has started keeps the register port until it is answered
      if (read_finished) begin
        read_locked <= 1'b0;
      end else if (read_go) begin
        read_locked <= 1'b1;
      end

      if (write_finished) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= request_response;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_finished) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= request_response;
        s_axil_rdata  <= request_read_data;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
