`timescale 1ps / 1ps

// Testbench for a timed run of the routed netlist on the reference vectors
module hornbill_occ_timed_tb;

  localparam int HALF_LOW_PS = 444;
  localparam int HALF_HIGH_PS = 445;
  localparam int MAX_CYCLES = 200000;

  reg          clk;
  reg          rst_n;
  reg          qry_valid;
  wire         qry_ready;
  reg  [63:0]  qry_data;
  reg          tex_valid;
  wire         tex_ready;
  reg  [127:0] tex_data;
  reg          tex_last;
  wire         res_valid;
  reg          res_ready;
  wire [63:0]  res_data;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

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

  // vectors
  reg [31:0]  counts [0:2];
  reg [63:0]  packets [0:65535];
  reg [128:0] texels [0:65535];
  reg [63:0]  results [0:65535];

  integer packet_index;
  integer texel_index;
  integer result_index;
  integer errors;
  integer cycle;
  reg     packet_taken;
  reg     texel_taken;

  // clock, 889 ps
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_LOW_PS clk = 1'b1;
      #HALF_HIGH_PS clk = 1'b0;
    end
  end

  // transfers are sampled at the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    packet_taken = rst_n && qry_valid && qry_ready === 1'b1;
    texel_taken = rst_n && tex_valid && tex_ready === 1'b1;
    if (rst_n && res_valid === 1'b1) begin
      if (result_index >= counts[2]) begin
        $display("ERROR result %h beyond the %0d expected", res_data, counts[2]);
        errors = errors + 1;
      end else if (res_data !== results[result_index]) begin
        $display("ERROR result %0d: expected %h, got %h", result_index, results[result_index], res_data);
        errors = errors + 1;
      end
      result_index = result_index + 1;
    end
  end

  // inputs change at the falling edge only
  always @(negedge clk) begin
    if (packet_taken) begin
      packet_index = packet_index + 1;
    end
    if (texel_taken) begin
      texel_index = texel_index + 1;
    end
    packet_taken = 1'b0;
    texel_taken = 1'b0;
    qry_valid = rst_n && packet_index < counts[0];
    if (qry_valid) begin
      qry_data = packets[packet_index];
    end
    tex_valid = rst_n && texel_index < counts[1];
    if (tex_valid) begin
      {tex_last, tex_data} = texels[texel_index];
    end
  end

  initial begin
    string folder;
    string dump_file;

    folder = "tests/cases";
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/vectors_count.hex"}, counts);
    $readmemh({folder, "/vectors_qry.hex"}, packets, 0, counts[0] - 1);
    $readmemh({folder, "/vectors_tex.hex"}, texels, 0, counts[1] - 1);
    $readmemh({folder, "/vectors_res.hex"}, results, 0, counts[2] - 1);
    $display("vectors: %0d packets, %0d texels, %0d results", counts[0], counts[1], counts[2]);

    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      `include "timed_dump.vh"
    end

    packet_index = 0;
    texel_index = 0;
    result_index = 0;
    errors = 0;
    cycle = 0;
    packet_taken = 1'b0;
    texel_taken = 1'b0;
    rst_n = 1'b0;
    qry_valid = 1'b0;
    qry_data = 64'b0;
    tex_valid = 1'b0;
    tex_data = 128'b0;
    tex_last = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (result_index < counts[2] && cycle < MAX_CYCLES) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $display("timed run: %0d of %0d results, %0d errors, %0d cycles", result_index, counts[2], errors, cycle);
    if (errors == 0 && result_index == counts[2]) begin
      $display("TIMED RUN PASS");
    end else begin
      $error("TIMED RUN FAIL");
    end
    $finish;
  end

endmodule
