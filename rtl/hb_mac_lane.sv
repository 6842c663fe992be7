// One MAC lane: signed 8x8 multiply into a registered product
module hb_mac_lane (
  input  logic               clk,
  input  logic signed [7:0]  weight,
  input  logic signed [7:0]  operand_low,
  input  logic signed [7:0]  operand_high,
  input  logic               use_high,
  output logic signed [15:0] product
);

  logic signed [7:0] operand;

  assign operand = use_high ? operand_high : operand_low;

  always_ff @(posedge clk) begin
    product <= weight * operand;
  end

endmodule
