// Result packing and output skid buffer.
module hb_res_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arg_valid,
  output logic        arg_ready,
  input  logic [3:0]  arg_class,
  input  logic [31:0] arg_logit,
  input  logic [15:0] arg_tag,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // tag, class and logit
  logic [51:0] arg_result;
  logic [51:0] out_result;
  logic [51:0] skid_result;
  logic        skid_valid;

  assign arg_result = {arg_tag, arg_class, arg_logit};
  assign res_data = {out_result[51:36], 12'd0, out_result[35:0]};

  // The skid register takes the one result that can arrive in the cycle the
  // host stops, which keeps arg_ready on a register.
  assign arg_ready = ~skid_valid;

  // handshakes
  logic arg_take;
  logic out_free;

  assign arg_take = arg_valid & ~skid_valid;
  assign out_free = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        res_valid <= skid_valid | arg_take;
        skid_valid <= 1'b0;
      end else if (arg_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The output register loads only with a new result, so res_data keeps the
  // last result after it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_result <= '0;
    end else if (out_free && skid_valid) begin
      out_result <= skid_result;
    end else if (out_free && arg_take) begin
      out_result <= arg_result;
    end
  end

  always_ff @(posedge clk) begin
    if (arg_take && !out_free) begin
      skid_result <= arg_result;
    end
  end

  // assertions
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  property result_held;
    @(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n) && $past(rst_n, 2) && res_valid && !res_ready
        |=> !rst_n || (res_valid && $stable(res_data));
  endproperty

  property data_changes_with_new_result;
    @(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n) && $past(rst_n, 2) && !$stable(res_data) |-> res_valid;
  endproperty

  property skid_behind_output;
    @(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n) && $past(rst_n, 2) && skid_valid |-> res_valid;
  endproperty

  assert property (result_held);
  assert property (data_changes_with_new_result);
  assert property (skid_behind_output);

endmodule
