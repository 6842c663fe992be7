// Behavioral model of the kit's 256 x 128 single-port macro with a
// registered read. A write stores the word, and the read data is unknown
// after a cycle with ce_in low.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in !== 1'b0) begin
        memory[addr_in] <= (we_in === 1'b1) ? wd_in : 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
