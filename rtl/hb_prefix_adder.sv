// Han-Carlson prefix adder, sum modulo 2^WIDTH
module hb_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // We take the sparse tree of "Lecture 4: Adders" (Stanford Computer Systems
  // Laboratory, slides "Sparse Trees" and "Full vs. Sparse Trees"): odd bits run
  // a Kogge-Stone tree and even bits pick up their carry in one extra level.
  // Each accumulator owns one, so the halved prefix count matters more than
  // the level it adds.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate [LEVELS + 1];
  logic [WIDTH-1:0] group_propagate [LEVELS + 1];
  logic [WIDTH-2:0] carry_out;

  // bit generate and propagate
  assign bit_generate = a & b;
  assign bit_propagate = a ^ b;
  assign group_generate[0] = bit_generate;
  assign group_propagate[0] = bit_propagate;

  // odd bits, spans 1, 2, 4, ...
  for (genvar level = 1; level <= LEVELS; level++) begin : tree_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : tree_bit
      if (i % 2 == 1 && i >= SPAN) begin : merge
        assign group_generate[level][i] = group_generate[level - 1][i]
                                        | (group_propagate[level - 1][i] & group_generate[level - 1][i - SPAN]);
        assign group_propagate[level][i] = group_propagate[level - 1][i] & group_propagate[level - 1][i - SPAN];
      end else begin : pass
        assign group_generate[level][i] = group_generate[level - 1][i];
        assign group_propagate[level][i] = group_propagate[level - 1][i];
      end
    end
  end

  // even bits from their odd neighbour
  for (genvar i = 0; i < WIDTH - 1; i++) begin : fill
    if (i % 2 == 1) begin : odd
      assign carry_out[i] = group_generate[LEVELS][i];
    end else if (i == 0) begin : lowest
      assign carry_out[i] = bit_generate[0];
    end else begin : even
      assign carry_out[i] = bit_generate[i] | (bit_propagate[i] & group_generate[LEVELS][i - 1]);
    end
  end

  assign sum = bit_propagate ^ {carry_out, 1'b0};

endmodule
