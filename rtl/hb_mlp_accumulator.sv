// The 16 INT32 accumulators of one MLP layer
module hb_mlp_accumulator
  import hb_pkg::*;
#(
  parameter int STEP_BITS = $clog2(SLOT_CYCLES)
) (
  input  logic                                clk,
  input  logic [STEP_BITS-1:0]                step,
  input  logic [GROUP_LANES-1:0][15:0]        product,
  input  logic [OUTPUTS-1:0][31:0]            bias,
  output logic [OUTPUTS-1:0][31:0]            total
);

  // Step t holds MACs t*L to t*L+L-1, so the products reach the accumulators
  // rotated by t*L mod 16. At 16 lanes a group the rotation is always zero.
  logic [8:0] first_mac;
  logic [3:0] rotation;

  assign first_mac = 9'(int'(step) * GROUP_LANES);
  assign rotation = first_mac[3:0];

  for (genvar o = 0; o < OUTPUTS; o++) begin : output_sum
    logic [3:0]  lane;
    logic [31:0] addend;
    logic [31:0] start;
    logic [31:0] next_total;
    logic [31:0] total_q;

    // product for this output
    assign lane = 4'(o) - rotation;

    always_comb begin
      addend = '0;
      for (int j = 0; j < GROUP_LANES; j++) begin
        if (lane == 4'(j) && int'(first_mac) + j < CHANNELS * OUTPUTS) begin
          addend = {{16{product[j][15]}}, product[j]};
        end
      end
    end

    // bias at the first step
    assign start = (step == '0) ? bias[o] : total_q;

    hb_prefix_adder #(
      .WIDTH (32)
    ) u_adder (
      .a   (start),
      .b   (addend),
      .sum (next_total)
    );

    always_ff @(posedge clk) begin
      total_q <= next_total;
    end

    assign total[o] = total_q;
  end

endmodule
