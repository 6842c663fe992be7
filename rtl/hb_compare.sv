// Signed 32-bit greater-than as the carry out of a prefix tree.
//
// candidate > incumbent exactly when candidate + ~incumbent carries out of
// bit 31, once both sign bits are flipped. We need only that carry, so this
// is the generate and propagate up-tree of a radix-2 tree adder with no
// carry-down tree ("Lecture 4: Adders", Stanford Computer Systems
// Laboratory, sections "Tree Logic For Logarithm Time Adders" and "Tree
// Adders: Radix 2").
module hb_compare (
  input  logic [31:0] candidate,
  input  logic [31:0] incumbent,
  output logic        greater
);

  // operands of the carry
  logic [31:0] augend;
  logic [31:0] addend;

  assign augend = {~candidate[31], candidate[30:0]};
  assign addend = {incumbent[31], ~incumbent[30:0]};

  // Propagate is an OR, which the same lecture prefers to an XOR because it
  // is faster and gives the same carry. The carry-in is zero, so groups that
  // start at bit 0 need no propagate.
  logic [31:0] generate_1;
  logic [31:1] propagate_1;
  logic [15:0] generate_2;
  logic [15:1] propagate_2;
  logic [7:0]  generate_4;
  logic [7:1]  propagate_4;
  logic [3:0]  generate_8;
  logic [3:1]  propagate_8;
  logic [1:0]  generate_16;
  logic        propagate_16;

  // bits
  always_comb begin
    generate_1 = augend & addend;
    propagate_1 = augend[31:1] | addend[31:1];
  end

  // pairs
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      generate_2[group] = generate_1[2*group+1] | propagate_1[2*group+1] & generate_1[2*group];
    end
    for (int group = 1; group < 16; group++) begin
      propagate_2[group] = propagate_1[2*group+1] & propagate_1[2*group];
    end
  end

  // groups of four
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      generate_4[group] = generate_2[2*group+1] | propagate_2[2*group+1] & generate_2[2*group];
    end
    for (int group = 1; group < 8; group++) begin
      propagate_4[group] = propagate_2[2*group+1] & propagate_2[2*group];
    end
  end

  // groups of eight
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      generate_8[group] = generate_4[2*group+1] | propagate_4[2*group+1] & generate_4[2*group];
    end
    for (int group = 1; group < 4; group++) begin
      propagate_8[group] = propagate_4[2*group+1] & propagate_4[2*group];
    end
  end

  // halves and the carry out
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      generate_16[group] = generate_8[2*group+1] | propagate_8[2*group+1] & generate_8[2*group];
    end
    propagate_16 = propagate_8[3] & propagate_8[2];
    greater = generate_16[1] | propagate_16 & generate_16[0];
  end

endmodule
