// Register bridge between aclk and clk

module pce_cdc (
  input  logic        scan_en,

  // aclk half
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        core_running,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [11:0] cmd_address,
  input  logic [31:0] cmd_write_data,
  input  logic [3:0]  cmd_strobe,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_read_data,

  // clk half
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        axi_running,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        command_clk;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;
  logic        request;
  logic        waiting;
  logic        acknowledge_seen;

  logic        response_clk;
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] held_read_data;
  logic        held_error;

  // hold the command while it crosses
  pce_cgate u_command_cgate (
    .clk(aclk),
    .enable(cmd_valid),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_write <= cmd_write;
    held_address <= cmd_address;
    held_write_data <= cmd_write_data;
    held_strobe <= cmd_strobe;
  end

  pce_sync #(.STAGES(4)) u_acknowledge_sync (
    .clk(aclk),
    .rst_n(axi_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Toggle the request and wait for the acknowledge. While the core is in
  // reset the request is cleared and a pending access ends with an error.
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else if (!core_running) begin
      request <= 1'b0;
      waiting <= 1'b0;
      rsp_valid <= waiting | cmd_valid;
      rsp_error <= 1'b1;
    end else begin
      rsp_valid <= 1'b0;
      if (cmd_valid) begin
        request <= ~request;
        waiting <= 1'b1;
      end else if (waiting && acknowledge_seen == request) begin
        waiting <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= held_error;
      end
    end
  end

  // Pass the held read data straight to the slave, which takes it with
  // rsp_valid. An error returns zero.
  assign rsp_read_data = rsp_error ? 32'd0 : held_read_data;

  // see the request in the core domain
  pce_sync #(.STAGES(4)) u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign access_valid = (request_seen != acknowledge) && axi_running;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;
  assign access_strobe = held_strobe;

  // Acknowledge each access once. While aclk's domain is in reset the
  // acknowledge is cleared and no access is made.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!axi_running) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= ~acknowledge;
    end
  end

  // hold the response while it crosses
  pce_cgate u_response_cgate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    held_read_data <= access_read_data;
    held_error <= access_error;
  end

endmodule
