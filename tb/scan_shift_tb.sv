// Scan shift test of a placed or routed netlist through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chain_sizes.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int WALK = 16;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = PATTERN + LONGEST;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Functional inputs stay idle, because only the shift path is under test.
  hornbill_occ dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .qry_valid (1'b0),
    .qry_data  ('0),
    .tex_valid (1'b0),
    .tex_last  (1'b0),
    .tex_data  ('0),
    .res_ready (1'b0)
  );

  // State of every chain, bit 0 nearest scan_in
  logic [LONGEST-1:0] observed [CHAINS];

  `include "scan_chain_flops.svh"

  // Inputs in shift order, the newest in bit 0
  logic [LONGEST-1:0] history [CHAINS];

  // Each stage inverts, so the flop at an odd position holds its input bit inverted.
  function automatic logic [LONGEST-1:0] inverted_positions();
    logic [LONGEST-1:0] mask;
    for (int position = 0; position < LONGEST; position++) begin
      mask[position] = (position % 2) == 0;
    end
    return mask;
  endfunction

  localparam logic [LONGEST-1:0] INVERTED = inverted_positions();

  int state_errors [CHAINS];
  int output_errors [CHAINS];

  // xorshift32, so that a seed gives the same bits in every simulator
  logic [31:0] random_state;

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < WALK) begin
      return cycle == chain;
    end
    if (cycle < 2 * WALK) begin
      return cycle - WALK != chain;
    end
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  task automatic check_chains(int shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int filled;
      logic [LONGEST-1:0] filled_mask;
      logic [LONGEST-1:0] difference;
      logic expected_out;

      filled = shifted < LENGTH[chain] ? shifted : LENGTH[chain];
      filled_mask = ~({LONGEST{1'b1}} << filled);
      difference = (observed[chain] ^ history[chain] ^ INVERTED) & filled_mask;
      for (int position = 0; position < filled && difference != '0; position++) begin
        if (difference[position]) begin
          difference[position] = 1'b0;
          state_errors[chain]++;
          if (state_errors[chain] <= REPORT_LIMIT) begin
            $display("STATE chain %0d position %0d cycle %0d expected %0b observed %0b",
                     chain, position + 1, shifted, history[chain][position] ^ INVERTED[position],
                     observed[chain][position]);
          end
        end
      end

      if (shifted >= LENGTH[chain]) begin
        expected_out = history[chain][LENGTH[chain]-1] ^ INVERTED[LENGTH[chain]-1];
        if (scan_out[chain] !== expected_out) begin
          output_errors[chain]++;
          if (output_errors[chain] <= REPORT_LIMIT) begin
            $display("OUTPUT chain %0d cycle %0d expected %0b observed %0b",
                     chain, shifted, expected_out, scan_out[chain]);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    int errors;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ 32'(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] = '0;
      state_errors[chain] = 0;
      output_errors[chain] = 0;
    end

    // Shift
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain] = {history[chain][LONGEST-2:0], scan_in[chain]};
      end
      @(negedge clk);
      check_chains(cycle + 1);
    end

    // Summary
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d state_errors %0d output_errors %0d",
               chain, LENGTH[chain], state_errors[chain], output_errors[chain]);
      errors += state_errors[chain] + output_errors[chain];
    end
    $display("SCAN_SHIFT chains %0d cycles %0d errors %0d", CHAINS, CYCLES, errors);
    if (errors != 0) begin
      $fatal(1, "scan shift failed");
    end
    $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
