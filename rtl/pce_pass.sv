// Symbol bus pass-through

module pce_pass #(
  parameter int WIDTH = 268
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] sym_in,
  output logic [WIDTH-1:0] sym_out
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  // first stage, placed at a third of the width
  always_ff @(posedge clk) begin
    stage_one <= sym_in;
  end

  // second stage, placed at two thirds of the width
  always_ff @(posedge clk) begin
    stage_two <= stage_one;
  end

  assign sym_out = stage_two;

endmodule
