// Highest of the 16 signed logits, with ties going to the lowest class.
//
// A four-level tree of compares finds the winner in two pipeline stages. The
// first two levels run on the offered set in the cycle it is taken and leave
// four candidates in a register, and the last two levels fill the output
// register. At every node the upper class wins only when its logit is
// strictly greater, which keeps the lowest class on a tie.
module hb_argmax (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         logit_valid,
  output logic         logit_ready,
  input  logic [511:0] logit_data,
  input  logic [15:0]  logit_tag,

  output logic         arg_valid,
  input  logic         arg_ready,
  output logic [3:0]   arg_class,
  output logic [31:0]  arg_logit,
  output logic [15:0]  arg_tag
);

  // handshakes
  logic quad_valid;
  logic arg_load;

  // We take a set only when the output register is free or being emptied.
  // That allows a set every other cycle, far more than the MLP's one per 16,
  // and the candidates always move on in the next cycle.
  assign logit_ready = ~quad_valid & (~arg_valid | arg_ready);
  assign arg_load = quad_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      arg_valid <= 1'b0;
    end else begin
      quad_valid <= logit_valid & logit_ready;

      if (arg_load) begin
        arg_valid <= 1'b1;
      end else if (arg_ready) begin
        arg_valid <= 1'b0;
      end
    end
  end

  // level 1, pairs
  logic [7:0]       pair_upper;
  logic [7:0][31:0] pair_logit;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    hb_compare u_compare (
      .candidate (logit_data[64*pair+32 +: 32]),
      .incumbent (logit_data[64*pair +: 32]),
      .greater   (pair_upper[pair])
    );

    assign pair_logit[pair] = pair_upper[pair] ? logit_data[64*pair+32 +: 32] : logit_data[64*pair +: 32];
  end

  // level 2, groups of four
  logic [3:0]       quad_upper;
  logic [3:0][31:0] quad_next_logit;
  logic [3:0][1:0]  quad_next_class;

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    hb_compare u_compare (
      .candidate (pair_logit[2*quad+1]),
      .incumbent (pair_logit[2*quad]),
      .greater   (quad_upper[quad])
    );

    assign quad_next_logit[quad] = quad_upper[quad] ? pair_logit[2*quad+1] : pair_logit[2*quad];
    assign quad_next_class[quad] = quad_upper[quad] ? {1'b1, pair_upper[2*quad+1]} : {1'b0, pair_upper[2*quad]};
  end

  // candidate register
  logic [3:0][31:0] quad_logit;
  logic [3:0][1:0]  quad_class;
  logic [15:0]      quad_tag;

  always_ff @(posedge clk) begin
    if (logit_valid && logit_ready) begin
      quad_logit <= quad_next_logit;
      quad_class <= quad_next_class;
      quad_tag <= logit_tag;
    end
  end

  // level 3, halves
  logic [1:0]       half_upper;
  logic [1:0][31:0] half_logit;
  logic [1:0][2:0]  half_class;

  for (genvar half = 0; half < 2; half++) begin : g_half
    hb_compare u_compare (
      .candidate (quad_logit[2*half+1]),
      .incumbent (quad_logit[2*half]),
      .greater   (half_upper[half])
    );

    assign half_logit[half] = half_upper[half] ? quad_logit[2*half+1] : quad_logit[2*half];
    assign half_class[half] = half_upper[half] ? {1'b1, quad_class[2*half+1]} : {1'b0, quad_class[2*half]};
  end

  // level 4, winner
  logic final_upper;

  hb_compare u_compare (
    .candidate (half_logit[1]),
    .incumbent (half_logit[0]),
    .greater   (final_upper)
  );

  always_ff @(posedge clk) begin
    if (arg_load) begin
      arg_logit <= final_upper ? half_logit[1] : half_logit[0];
      arg_class <= final_upper ? {1'b1, half_class[1]} : {1'b0, half_class[0]};
      arg_tag <= quad_tag;
    end
  end

  // assertions
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  property result_held;
    @(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n) && $past(rst_n, 2) && arg_valid && !arg_ready
        |=> !rst_n || (arg_valid && $stable(arg_class) && $stable(arg_logit) && $stable(arg_tag));
  endproperty

  assert property (result_held);

endmodule
