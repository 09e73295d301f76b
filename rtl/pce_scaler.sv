// Output scaler

module pce_scaler
  import pce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        scale,
  input  logic [3:0]        in_valid,
  input  logic [3:0][31:0]  in_data,
  input  result_tag_t [3:0] in_tag,
  output logic [3:0]        out_valid,
  output logic [3:0][31:0]  out_data,
  output result_tag_t [3:0] out_tag
);

  logic [3:0]        valid_q;
  logic [3:0][31:0]  data_q;
  result_tag_t [3:0] tag_q;
  logic [3:0][31:0]  scaled;

  logic signed [16:0] bias;
  logic [3:0][2:0]    shift;

  // Round one component by 2^-shift, to nearest with ties up. The sum needs
  // a seventeenth bit, and the shifted result always fits in sixteen.
  function automatic logic [15:0] round_shift(input logic [15:0] value, input logic signed [16:0] offset,
                                              input logic [2:0] shift);
    logic signed [16:0] sum;
    sum = $signed({value[15], value}) + offset;
    return 16'(sum >>> shift);
  endfunction

  // Decode the rounding offset ahead of the data, because the scale holds
  // for a whole update. Each tile's shifter takes its own copy of the
  // scale, which keeps the fanout of the shift selects low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias <= '0;
      shift <= '0;
    end else begin
      bias <= (scale == 3'd0) ? 17'sd0 : (17'sd1 <<< (scale - 3'd1));
      shift <= {4{scale}};
    end
  end

  // take the tile results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
    tag_q <= in_tag;
  end

  // scale the R side, halves 16 to 24
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      if (tag_q[tile].half >= 5'd16 && tag_q[tile].half <= 5'd24) begin
        scaled[tile] = {round_shift(data_q[tile][31:16], bias, shift[tile]), round_shift(data_q[tile][15:0], bias, shift[tile])};
      end else begin
        scaled[tile] = data_q[tile];
      end
    end
  end

  // register the scaled results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= scaled;
    out_tag <= tag_q;
  end

endmodule
