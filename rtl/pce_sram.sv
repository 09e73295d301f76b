// SRAM wrapper

module pce_sram #(
  parameter bit MASKED = 1'b1,
  parameter int MASK_GROUPS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [63:0]            write_data,
  input  logic [MASK_GROUPS-1:0] write_mask,
  output logic [63:0]            read_data
);

  // Read data appears at read_data this many cycles after the request
  // cycle: one for the input register, one for the macro and one for the
  // output register.
  localparam int READ_LATENCY = 3;
  localparam int GROUP_BITS = 64 / MASK_GROUPS;

  logic                   enable_q;
  logic                   write_q;
  logic                   read_q;
  logic [7:0]             address_q;
  logic [63:0]            write_data_q;
  logic [MASK_GROUPS-1:0] write_mask_q;
  logic [63:0]            mask_pins;
  logic [63:0]            macro_data;

  // register the controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write;
      read_q <= enable & ~write;
    end
  end

  // register address and data
  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // Register the mask, one flop for each group of pins. An unmasked
  // memory writes whole words and has no mask flops.
  if (MASKED) begin : g_mask
    always_ff @(posedge clk) begin
      write_mask_q <= write_mask;
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        mask_pins[bit_index] = write_mask_q[bit_index / GROUP_BITS];
      end
    end
  end else begin : g_whole
    assign write_mask_q = '1;
    assign mask_pins = '1;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(mask_pins),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // capture the macro output at its pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
