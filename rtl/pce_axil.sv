// AXI4-Lite slave

module pce_axil (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        core_running,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // bridge
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_address,
  output logic [31:0] cmd_write_data,
  output logic [3:0]  cmd_strobe,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic in_flight;
  logic flight_write;
  logic idle;
  logic write_accept;
  logic read_accept;

  // Offer ready only to a complete write, or to a read when no write
  // address waits, so that a write goes first.
  assign idle = !write_ready && !read_ready && !in_flight && !s_axi_bvalid && !s_axi_rvalid;
  assign s_axi_awready = write_ready && core_running;
  assign s_axi_wready = write_ready && core_running;
  assign s_axi_arready = read_ready && core_running;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      if (write_accept) begin
        write_ready <= 1'b0;
      end else if (idle && core_running && s_axi_awvalid && s_axi_wvalid) begin
        write_ready <= 1'b1;
      end
      if (read_accept) begin
        read_ready <= 1'b0;
      end else if (idle && core_running && s_axi_arvalid && !s_axi_awvalid) begin
        read_ready <= 1'b1;
      end
    end
  end

  // pass the accepted transfer to the bridge
  assign cmd_valid = write_accept || read_accept;
  assign cmd_write = write_accept;
  assign cmd_address = write_accept ? s_axi_awaddr : s_axi_araddr;
  assign cmd_write_data = s_axi_wdata;
  assign cmd_strobe = s_axi_wstrb;

  // return the response
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      flight_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (cmd_valid) begin
        in_flight <= 1'b1;
        flight_write <= cmd_write;
      end else if (rsp_valid && in_flight) begin
        in_flight <= 1'b0;
        if (flight_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
        end
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // keep the read data for the whole response
  always_ff @(posedge aclk) begin
    if (rsp_valid && in_flight && !flight_write) begin
      s_axi_rdata <= rsp_read_data;
    end
  end

endmodule
