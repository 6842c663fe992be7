// Two-entry skid buffer with a registered ready, for stream inputs.
module hb_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_open;

  // The skid entry loads whenever it is empty, so the late input valid
  // reaches only the two control flops and the output data mux.
  assign in_ready = ~skid_valid;
  assign in_fire = in_valid & ~skid_valid;
  assign out_open = ~out_valid | out_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_skid_needs_output: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && skid_valid |-> out_valid);
  a_output_held: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && out_valid && !out_ready
      |=> !rst_n || (out_valid && $stable(out_data)));

endmodule
