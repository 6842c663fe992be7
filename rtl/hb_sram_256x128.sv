// One 256 x 128 tile bank: the kit's single-port macro with a shared port
// for one reader and one writer, which must never access it in one cycle.
module hb_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data
);

  // The write select comes from registers and settles early, so the late
  // read address passes a single mux level on its way to the macro.
  logic [7:0] address;
  logic       chip_enable;

  assign address = wr_en ? wr_addr : rd_addr;
  assign chip_enable = wr_en | rd_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // The reset history is taken on the bank clock, which the reset holds open.
  // The clearing edge still samples the state from before the clear, and the
  // history reads low or unknown before the third edge.
  a_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> !(rd_en && wr_en));

endmodule
