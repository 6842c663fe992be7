// Weighted sum of a query's corners, scaled to an INT8 feature.
//
// Each accepted corner has its 16 channels multiplied by the corner weight,
// and the products are registered before they are added into one 22-bit
// accumulator per channel. The corner flagged last closes the sum, which is
// divided by 4096 with round half to even, saturated and moved into the
// feature register, so the accumulators can start the next query while the
// feature waits for the MLP.
module hb_blend (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         corner_valid,
  output logic         corner_ready,
  input  logic [127:0] corner_texel,
  input  logic [12:0]  corner_weight,
  input  logic         corner_last,
  input  logic [15:0]  corner_tag,

  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [127:0] feat_data,
  output logic [15:0]  feat_tag
);

  localparam int CHANNELS = 16;

  // product stage
  logic                      product_valid;
  logic                      product_last;
  logic [15:0]               product_tag;
  logic signed [19:0]        product [CHANNELS];

  // accumulator stage
  logic                      sum_open;
  logic                      sum_done;
  logic [15:0]               sum_tag;
  logic signed [21:0]        sum [CHANNELS];

  // handshakes
  logic corner_take;
  logic sum_free;
  logic sum_take;
  logic feat_load;

  // Every ready term is a register output, so corner_ready reaches the
  // gather without a path from feat_ready. A finished sum moves to the
  // feature register one cycle after that register empties.
  assign feat_load = sum_done & ~feat_valid;
  assign sum_free = ~sum_done | ~feat_valid;
  assign sum_take = product_valid & sum_free;
  assign corner_ready = ~product_valid | sum_free;
  assign corner_take = corner_valid & corner_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_open <= 1'b0;
      sum_done <= 1'b0;
      feat_valid <= 1'b0;
    end else begin
      if (corner_ready) begin
        product_valid <= corner_valid;
      end

      if (sum_take) begin
        sum_open <= ~product_last;
        sum_done <= product_last;
      end else if (feat_load) begin
        sum_done <= 1'b0;
      end

      if (feat_load) begin
        feat_valid <= 1'b1;
      end else if (feat_ready) begin
        feat_valid <= 1'b0;
      end
    end
  end

  // products
  always_ff @(posedge clk) begin
    if (corner_take) begin
      product_last <= corner_last;
      product_tag <= corner_tag;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        product[channel] <= 20'(signed'(corner_texel[8*channel +: 8]) * signed'({1'b0, corner_weight}));
      end
    end
  end

  // accumulators
  logic signed [21:0] sum_base [CHANNELS];
  logic signed [21:0] sum_next [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sum_base[channel] = sum_open ? sum[channel] : 22'sd0;
      sum_next[channel] = sum_base[channel] + 22'(product[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_take) begin
      sum_tag <= product_tag;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sum[channel] <= sum_next[channel];
      end
    end
  end

  // scaling by 2^-12, round half to even, saturation
  logic [7:0] feature [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [9:0] whole;
      logic round_up;
      logic [10:0] rounded;

      whole = sum[channel][21:12];
      round_up = sum[channel][11] & ((|sum[channel][10:0]) | whole[0]);
      rounded = {whole[9], whole} + {10'd0, round_up};

      if (!rounded[10] && rounded[9:7] != 3'b000) begin
        feature[channel] = 8'h7f;
      end else if (rounded[10] && rounded[9:7] != 3'b111) begin
        feature[channel] = 8'h80;
      end else begin
        feature[channel] = rounded[7:0];
      end
    end
  end

  // feature register
  always_ff @(posedge clk) begin
    if (feat_load) begin
      feat_tag <= sum_tag;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        feat_data[8*channel +: 8] <= feature[channel];
      end
    end
  end

  // assertions
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  property feature_held;
    @(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n) && $past(rst_n, 2) && feat_valid && !feat_ready
        |=> !rst_n || (feat_valid && $stable(feat_data) && $stable(feat_tag));
  endproperty

  assert property (feature_held);

  // The 22-bit sum is exact only for weight sets that the gather can form,
  // whose four corners in a plane add up to 4096.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_sum_range
    assert property (@(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n) && $past(rst_n, 2) && sum_take && sum_base[channel][21] == product[channel][19]
        |-> sum_next[channel][21] == product[channel][19]);
  end

endmodule
