`timescale 1ns / 1ps

// Four-state check that the stream controls are known after a minimum reset
module hornbill_occ_reset_tb;
  import hb_tb_model_pkg::*;

  localparam int IDLE_CYCLES = 400;
  localparam int WAIT_LIMIT = 3000;

  logic         clk;
  logic         rst_n;
  logic         qry_valid;
  logic         qry_ready;
  logic [63:0]  qry_data;
  logic         tex_valid;
  logic         tex_ready;
  logic [127:0] tex_data;
  logic         tex_last;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hornbill_occ dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .qry_valid (qry_valid),
    .qry_ready (qry_ready),
    .qry_data  (qry_data),
    .tex_valid (tex_valid),
    .tex_ready (tex_ready),
    .tex_data  (tex_data),
    .tex_last  (tex_last),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int edge_count;
  int error_count;
  int sample_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.444 clk = 1'b1;
      #0.445 clk = 1'b0;
    end
  end

  // Reset with rst_n low at edge 1 alone acts just after edge 2 and ends just
  // after edge 3, so the controls are low between those edges and known from
  // edge 2 on. They are sampled shortly after each rising edge and again at
  // the falling edge.
  task automatic sample_controls(string where);
    if (edge_count < 2) begin
      return;
    end
    sample_count++;
    if ($isunknown({qry_ready, tex_ready, res_valid})) begin
      fail($sformatf("%s: qry_ready %b tex_ready %b res_valid %b", where, qry_ready, tex_ready, res_valid));
    end else if (edge_count == 2 && (qry_ready || tex_ready || res_valid)) begin
      fail($sformatf("%s: qry_ready %b tex_ready %b res_valid %b in reset", where, qry_ready, tex_ready, res_valid));
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    #0.1;
    sample_controls("after the rising edge");
  end

  always @(negedge clk) begin
    sample_controls("at the falling edge");
  end

  // host transfers, with inputs changed at the falling edge
  task automatic send_packet(logic [63:0] packet);
    int waited;
    @(negedge clk);
    qry_valid = 1'b1;
    qry_data = packet;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (qry_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("packet %h not taken", packet));
    end
    @(negedge clk);
    qry_valid = 1'b0;
    qry_data = '0;
  endtask

  task automatic send_texel(logic [127:0] texel, logic last);
    int waited;
    @(negedge clk);
    tex_valid = 1'b1;
    tex_data = texel;
    tex_last = last;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (tex_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail("texel not taken");
    end
    @(negedge clk);
    tex_valid = 1'b0;
    tex_data = '0;
    tex_last = 1'b0;
  endtask

  task automatic take_result(output logic [63:0] result);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (res_valid !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail("no result");
    end
    result = res_data;
  endtask

  initial begin
    geometry_t    geometry;
    logic [63:0]  result;
    logic [63:0]  query;

    edge_count = 0;
    error_count = 0;
    sample_count = 0;
    rst_n = 1'b0;
    qry_valid = 1'b0;
    qry_data = '0;
    tex_valid = 1'b0;
    tex_data = '0;
    tex_last = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // one edge of reset, then idle
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // a 2 x 2 tile set on every plane
    geometry = '{v2: 7'd2, u2: 7'd2, v1: 7'd2, u1: 7'd2, v0: 7'd2, u0: 7'd2};
    send_packet(geometry_packet(geometry));
    for (int i = 0; i < set_texels(geometry); i++) begin
      send_texel({4{32'(i * 32'h0101_0101)}}, i == set_texels(geometry) - 1);
    end

    // Weight rows are still unknown, so only the tag of this result is known.
    query = query_packet(16'hC0DE, 12'h020, 12'h010, 12'h030);
    send_packet(query);
    take_result(result);
    $display("result with unknown weights: %h", result);
    if (result[63:48] !== 16'hC0DE) begin
      fail($sformatf("first result %h, expected tag c0de", result));
    end

    // zero rows and zero biases give class 0 and logit 0
    for (int row = 0; row < SLOT_CYCLES; row++) begin
      for (int part = 0; part < 8; part++) begin
        send_packet(weight_packet(row, part, 32'h0));
      end
    end
    query = query_packet(16'h5EED, 12'h03F, 12'h000, 12'h041);
    send_packet(query);
    take_result(result);
    if (result !== {16'h5EED, 48'h0}) begin
      fail($sformatf("second result %h, expected 5eed000000000000", result));
    end
    repeat (20) @(negedge clk);

    if (error_count == 0 && sample_count > 2 * IDLE_CYCLES) begin
      $display("RESET CHECK PASS: controls known over %0d samples from edge 2 to edge %0d", sample_count, edge_count);
    end else begin
      $error("RESET CHECK FAIL: %0d errors over %0d samples", error_count, sample_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $error("RESET CHECK FAIL: watchdog at edge %0d", edge_count);
    $finish;
  end

endmodule
