// One tile buffer: four banks behind their own clock gate and a copy of the
// geometry of the set they hold.
module hb_tile_buf
  import hb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                active,

  input  logic                wr_en,
  input  logic [1:0]          wr_bank,
  input  logic [7:0]          wr_addr,
  input  logic [127:0]        wr_data,

  input  logic                geom_load,
  input  tile_geom_t          geom_in,
  output tile_geom_t          geom_out,

  input  logic [3:0]          rd_en,
  input  logic [3:0][7:0]     rd_addr,
  output logic [3:0][127:0]   rd_data
);

  // bank clock, open in reset
  logic bank_clk;

  hb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (active | ~rst_n),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  // geometry copy
  always_ff @(posedge clk) begin
    if (geom_load) begin
      geom_out <= geom_in;
    end
  end

  // banks
  logic [3:0] bank_wr_en;

  assign bank_wr_en = {4{wr_en}} & (4'b0001 << wr_bank);

  hb_sram_256x128 u_bank0 (
    .clk     (bank_clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0]),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  hb_sram_256x128 u_bank1 (
    .clk     (bank_clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1]),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  hb_sram_256x128 u_bank2 (
    .clk     (bank_clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[2]),
    .rd_data (rd_data[2]),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  hb_sram_256x128 u_bank3 (
    .clk     (bank_clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[3]),
    .rd_data (rd_data[3]),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_access_while_active: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && (rd_en != 4'b0000 || wr_en) |-> active);

endmodule
