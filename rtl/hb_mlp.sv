// Two-layer 16-16-16 MLP. Lane group one runs layer one of the newest query
// while group two runs layer two of the query before it, in slots of
// SLOT_CYCLES cycles, and both take their weights from the one row read each
// cycle. A row passes the macro read, the row register, the lane products and
// the accumulators, and layer one's sums are requantized into the hidden
// register that layer two reads. When finished logits are not taken, every
// stage freezes and the macro re-reads the row on its output.
module hb_mlp
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [127:0] feat_data,
  input  logic [15:0]  feat_tag,

  input  logic         wt_wr_en,
  input  logic [5:0]   wt_wr_row,
  input  logic [255:0] wt_wr_data,
  input  logic         bias_wr_en,
  input  logic         bias_wr_layer,
  input  logic [3:0]   bias_wr_index,
  input  logic [31:0]  bias_wr_data,
  input  logic         shift_wr_en,
  input  logic [4:0]   shift_wr_value,

  output logic         logit_valid,
  input  logic         logit_ready,
  output logic [511:0] logit_data,
  output logic [15:0]  logit_tag
);

  localparam int STEP_BITS = $clog2(SLOT_CYCLES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(SLOT_CYCLES - 1);
  localparam logic [STEP_BITS-1:0] LAYER_TWO_SWITCH = STEP_BITS'(L2_ROW_OFFSET - 1);

  // step tables
  function automatic logic [STEP_BITS-1:0] layer_two_step(input logic [STEP_BITS-1:0] row);
    if (int'(row) >= L2_ROW_OFFSET) begin
      return STEP_BITS'(int'(row) - L2_ROW_OFFSET);
    end
    return STEP_BITS'(int'(row) + SLOT_CYCLES - L2_ROW_OFFSET);
  endfunction

  function automatic logic [3:0] input_base(input logic [STEP_BITS-1:0] step);
    return 4'((int'(step) * GROUP_LANES) / CHANNELS);
  endfunction

  // Below 16 lanes a group, a step can cross into the next input, and the
  // lanes past the crossing take the second operand.
  function automatic logic [GROUP_LANES-1:0] high_lanes(input logic [STEP_BITS-1:0] step);
    int rotation;
    rotation = (int'(step) * GROUP_LANES) % CHANNELS;
    for (int j = 0; j < GROUP_LANES; j++) begin
      high_lanes[j] = (rotation + j >= CHANNELS);
    end
  endfunction

  // slot control
  logic                 stall;
  logic                 park;
  logic                 hold;
  logic                 take;
  logic                 slot_start;
  logic [STEP_BITS-1:0] step_q;
  logic [STEP_BITS-1:0] next_step;
  logic                 layer_one_busy_q;
  logic                 layer_two_queued_q;
  logic                 layer_two_busy_q;
  logic                 write_recover_q;

  // pipeline flags
  logic                 row_layer_one_q;
  logic                 row_layer_two_q;
  logic [STEP_BITS-1:0] row_step_q;
  logic                 product_layer_one_q;
  logic                 product_layer_two_q;
  logic [STEP_BITS-1:0] product_step_q;
  logic                 hidden_due_q;
  logic                 logit_valid_q;
  logic                 logit_final;

  // The logits live in the layer-two accumulators, so the MLP stalls only
  // when a pending result would be overwritten. A weight write takes the
  // macro port for its own cycle and the next, in which the row is re-read.
  assign stall = (logit_valid_q & ~logit_ready & product_layer_two_q) | wt_wr_en | write_recover_q;

  // A logit stall cannot fall on a slot start. If layer two holds a query
  // there, its earlier steps already waited for the previous logits to be
  // taken. So feat_ready leaves out logit_ready, and no path runs from the
  // argmax to the blend through the MLP.
  assign slot_start = (step_q == '0);
  assign feat_ready = rst_n & slot_start & ~wt_wr_en & ~write_recover_q;
  assign take = feat_valid & feat_ready;

  // Between queries the row counter waits on the last row with the macro off.
  assign park = (step_q == LAST_STEP) & ~feat_valid & ~layer_one_busy_q & ~layer_two_busy_q;
  assign hold = stall | park;
  assign next_step = (step_q == LAST_STEP) ? '0 : step_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= LAST_STEP;
      layer_one_busy_q <= 1'b0;
      layer_two_queued_q <= 1'b0;
      layer_two_busy_q <= 1'b0;
      write_recover_q <= 1'b0;
    end else begin
      write_recover_q <= wt_wr_en;
      if (!hold) begin
        step_q <= next_step;
      end
      if (!stall && slot_start) begin
        layer_one_busy_q <= take;
        layer_two_queued_q <= layer_one_busy_q;
      end
      if (!stall && step_q == LAYER_TWO_SWITCH) begin
        layer_two_busy_q <= layer_two_queued_q;
      end
    end
  end

  // weight macro port
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [255:0] memory_data;

  // On a stall the macro reads the row that is on its output again, because
  // its read is registered and holding the next address alone would lose it.
  assign memory_write = wt_wr_en & rst_n;
  assign memory_enable = memory_write | ~park;
  assign memory_address = wt_wr_en ? wt_wr_row : 6'(hold ? step_q : next_step);

  hb_sram_64x256 u_weights (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (wt_wr_data),
    .read_data    (memory_data)
  );

  // read stage
  logic                 read_layer_one;
  logic                 read_layer_two;
  logic [STEP_BITS-1:0] read_step_two;
  logic [3:0]           base_one;
  logic [3:0]           base_two;

  logic [15:0][7:0]     feature_q;
  logic [15:0]          tag_one_q;
  logic [15:0][6:0]     hidden_q;
  logic [15:0][6:0]     hidden_next;

  assign read_layer_one = slot_start ? take : layer_one_busy_q;
  assign read_layer_two = layer_two_busy_q;
  assign read_step_two = layer_two_step(step_q);
  assign base_one = input_base(step_q);
  assign base_two = input_base(read_step_two);

  // captured row and operands
  logic                         row_one_clk;
  logic                         row_two_clk;
  logic [GROUP_LANES-1:0][7:0]  row_one_q;
  logic [GROUP_LANES-1:0][7:0]  row_two_q;
  logic [7:0]                   operand_one_low_q;
  logic [7:0]                   operand_one_high_q;
  logic [7:0]                   operand_two_low_q;
  logic [7:0]                   operand_two_high_q;

  hb_clock_gate u_row_one_gate (
    .clk     (clk),
    .enable  ((read_layer_one & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (row_one_clk)
  );

  hb_clock_gate u_row_two_gate (
    .clk     (clk),
    .enable  ((read_layer_two & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (row_two_clk)
  );

  // The operands are registered beside the row so that both multiplier inputs
  // start at a flop, and the registered product does the same for the
  // accumulator adders. Uneven arrival times would make glitches there ("An
  // Active Glitch Elimination Technique for FPGAs", slide "What is
  // glitching?"). Step 0 of each layer takes its operand before the feature or
  // hidden register is loaded, so those come straight from the feature port
  // and the requantizer.
  always_ff @(posedge row_one_clk) begin
    row_one_q <= memory_data[8*GROUP_LANES-1:0];
    operand_one_low_q <= slot_start ? feat_data[7:0] : feature_q[base_one];
    operand_one_high_q <= feature_q[base_one + 4'd1];
  end

  always_ff @(posedge row_two_clk) begin
    row_two_q <= memory_data[128 +: 8*GROUP_LANES];
    operand_two_low_q <= {1'b0, (read_step_two == '0) ? hidden_next[0] : hidden_q[base_two]};
    operand_two_high_q <= {1'b0, hidden_q[base_two + 4'd1]};
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_layer_one_q <= 1'b0;
      row_layer_two_q <= 1'b0;
      row_step_q <= LAST_STEP;
      product_layer_one_q <= 1'b0;
      product_layer_two_q <= 1'b0;
      product_step_q <= LAST_STEP;
      hidden_due_q <= 1'b0;
    end else if (!stall) begin
      row_layer_one_q <= read_layer_one;
      row_layer_two_q <= read_layer_two;
      row_step_q <= step_q;
      product_layer_one_q <= row_layer_one_q;
      product_layer_two_q <= row_layer_two_q;
      product_step_q <= row_step_q;
      hidden_due_q <= product_layer_one_q & (product_step_q == LAST_STEP);
    end
  end

  // lane groups
  logic                          lane_one_clk;
  logic                          lane_two_clk;
  logic [GROUP_LANES-1:0]        high_one;
  logic [GROUP_LANES-1:0]        high_two;
  logic [GROUP_LANES-1:0][15:0]  product_one;
  logic [GROUP_LANES-1:0][15:0]  product_two;

  assign high_one = high_lanes(row_step_q);
  assign high_two = high_lanes(layer_two_step(row_step_q));

  hb_clock_gate u_lane_one_gate (
    .clk     (clk),
    .enable  ((row_layer_one_q & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lane_one_clk)
  );

  hb_clock_gate u_lane_two_gate (
    .clk     (clk),
    .enable  ((row_layer_two_q & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lane_two_clk)
  );

  for (genvar j = 0; j < GROUP_LANES; j++) begin : group_one
    hb_mac_lane u_lane (
      .clk          (lane_one_clk),
      .weight       (row_one_q[j]),
      .operand_low  (operand_one_low_q),
      .operand_high (operand_one_high_q),
      .use_high     (high_one[j]),
      .product      (product_one[j])
    );
  end

  for (genvar j = 0; j < GROUP_LANES; j++) begin : group_two
    hb_mac_lane u_lane (
      .clk          (lane_two_clk),
      .weight       (row_two_q[j]),
      .operand_low  (operand_two_low_q),
      .operand_high (operand_two_high_q),
      .use_high     (high_two[j]),
      .product      (product_two[j])
    );
  end

  // biases
  logic [1:0][OUTPUTS-1:0][31:0] bias_q;
  logic [31:0]                   bias_value;

  // Each bias word sits behind its own gate, and reset opens every gate with
  // zero on the shared data, so the words need no enable or reset muxes.
  assign bias_value = bias_wr_data & {32{rst_n}};

  for (genvar layer = 0; layer < 2; layer++) begin : bias_layer
    for (genvar o = 0; o < OUTPUTS; o++) begin : bias_word
      logic        bias_clk;
      logic [31:0] word_q;

      hb_clock_gate u_gate (
        .clk     (clk),
        .enable  ((bias_wr_en & (bias_wr_layer == 1'(layer)) & (bias_wr_index == 4'(o))) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (bias_clk)
      );

      always_ff @(posedge bias_clk) begin
        word_q <= bias_value;
      end

      assign bias_q[layer][o] = word_q;
    end
  end

  // accumulators
  logic                      sum_one_clk;
  logic                      sum_two_clk;
  logic [OUTPUTS-1:0][31:0]  sum_one;
  logic [OUTPUTS-1:0][31:0]  sum_two;

  hb_clock_gate u_sum_one_gate (
    .clk     (clk),
    .enable  ((product_layer_one_q & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sum_one_clk)
  );

  hb_clock_gate u_sum_two_gate (
    .clk     (clk),
    .enable  ((product_layer_two_q & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sum_two_clk)
  );

  hb_mlp_accumulator u_sum_one (
    .clk     (sum_one_clk),
    .step    (product_step_q),
    .product (product_one),
    .bias    (bias_q[0]),
    .total   (sum_one)
  );

  hb_mlp_accumulator u_sum_two (
    .clk     (sum_two_clk),
    .step    (layer_two_step(product_step_q)),
    .product (product_two),
    .bias    (bias_q[1]),
    .total   (sum_two)
  );

  // shift
  logic [4:0] shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (shift_wr_en) begin
      shift_q <= shift_wr_value;
    end
  end

  // requantize masks
  logic [30:0] above_mask;
  logic [30:0] guard_mask;
  logic [30:0] sticky_mask;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      above_mask[k] = (k >= int'(shift_q) + 7);
      guard_mask[k] = (k + 1 == int'(shift_q));
      sticky_mask[k] = (k + 1 < int'(shift_q));
    end
  end

  // Only 7 bits of the shifted sum survive the saturation, so a sum that has
  // any bit left at or above position shift+7 saturates to 127 directly.
  for (genvar o = 0; o < OUTPUTS; o++) begin : requantize
    logic [30:0] magnitude;
    logic [6:0]  kept;
    logic        above;
    logic        guard;
    logic        sticky;
    logic        round_up;

    assign magnitude = sum_one[o][30:0];
    assign kept = 7'(magnitude >> shift_q);
    assign above = |(magnitude & above_mask);
    assign guard = |(magnitude & guard_mask);
    assign sticky = |(magnitude & sticky_mask);
    assign round_up = guard & (sticky | kept[0]);

    always_comb begin
      if (sum_one[o][31]) begin
        hidden_next[o] = 7'd0;
      end else if (above || (&kept && round_up)) begin
        hidden_next[o] = 7'd127;
      end else begin
        hidden_next[o] = kept + 7'(round_up);
      end
    end
  end

  // feature and hidden registers
  logic feature_clk;
  logic hidden_clk;

  hb_clock_gate u_feature_gate (
    .clk     (clk),
    .enable  (take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    feature_q <= feat_data;
    tag_one_q <= feat_tag;
  end

  hb_clock_gate u_hidden_gate (
    .clk     (clk),
    .enable  ((hidden_due_q & ~stall) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (hidden_clk)
  );

  always_ff @(posedge hidden_clk) begin
    hidden_q <= hidden_next;
  end

  // Three tags are alive around a slot start: the query just taken, the one
  // finishing layer one and the one finishing layer two.
  logic [15:0] tag_queued_q;
  logic [15:0] tag_two_q;
  logic [15:0] logit_tag_q;
  logic        layer_two_end;

  assign layer_two_end = ~stall & (layer_two_step(product_step_q) == LAST_STEP);
  assign logit_final = layer_two_end & product_layer_two_q;

  always_ff @(posedge clk) begin
    if (!stall && slot_start) begin
      tag_queued_q <= tag_one_q;
    end
    if (layer_two_end) begin
      tag_two_q <= tag_queued_q;
    end
    if (logit_final) begin
      logit_tag_q <= tag_two_q;
    end
  end

  // logit handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logit_valid_q <= 1'b0;
    end else begin
      logit_valid_q <= logit_final | (logit_valid_q & ~logit_ready);
    end
  end

  assign logit_valid = logit_valid_q;
  assign logit_data = sum_two;
  assign logit_tag = logit_tag_q;

  // checks
  logic occupied;

  assign occupied = layer_one_busy_q | layer_two_queued_q | layer_two_busy_q
                  | row_layer_one_q | row_layer_two_q | product_layer_one_q
                  | product_layer_two_q | hidden_due_q | logit_valid_q;

  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.

  // configuration only between queries, except weights in rows that are never read
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && wt_wr_en |-> !(occupied && int'(wt_wr_row) < SLOT_CYCLES));

  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && (bias_wr_en || shift_wr_en) |-> !occupied);

  // offered logits hold until taken
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && logit_valid && !logit_ready
      |=> !rst_n || (logit_valid && $stable(logit_data) && $stable(logit_tag)));

  // stalls re-read the row on the macro output
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && stall && !wt_wr_en && !park
      |-> memory_enable && memory_address == 6'(step_q));

  // the hidden register loads just as layer two takes step 0 from the bypass
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && hidden_due_q && !stall |-> read_step_two == '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && slot_start |-> !(logit_valid_q && product_layer_two_q));

  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> int'(step_q) < SLOT_CYCLES);

endmodule
