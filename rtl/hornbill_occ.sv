// Tri-plane occupancy decoder: packet and texel front ends, two ping-pong
// tile buffers, gather, blend, MLP, argmax and result sender. The reset
// input passes through a two-stage pipeline, and every ready or valid
// output is held low while the pipeline's last stage is in reset.
module hornbill_occ
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [63:0]  qry_data,

  input  logic         tex_valid,
  output logic         tex_ready,
  input  logic [127:0] tex_data,
  input  logic         tex_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset pipeline
  logic reset_stage1_n;
  logic core_rst_n;
  logic port_rst_n;

  // The port gating takes its own copy of the last stage, because the core
  // copy drives the whole reset tree and arrives too late for the ports.
  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_n;
    core_rst_n <= reset_stage1_n;
    port_rst_n <= reset_stage1_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 8'b0;

  // packet front end to the rest
  logic         query_valid;
  logic         query_ready;
  logic [15:0]  query_tag;
  logic [11:0]  query_x;
  logic [11:0]  query_y;
  logic [11:0]  query_z;
  logic         query_buf;
  logic         tile_valid;
  logic         tile_ready;
  logic         geom_valid;
  logic         geom_ready;
  logic [41:0]  geom_data;
  logic         wt_wr_en;
  logic [5:0]   wt_wr_row;
  logic [255:0] wt_wr_data;
  logic         bias_wr_en;
  logic         bias_wr_layer;
  logic [3:0]   bias_wr_index;
  logic [31:0]  bias_wr_data;
  logic         shift_wr_en;
  logic [4:0]   shift_wr_value;
  logic         query_done;

  // buffer state
  logic         rd_buf;
  logic         rd_closed;
  logic [1:0]   buf_loading;
  logic [1:0]   buf_busy;

  // loader to tile buffers
  logic         tex_wr_en;
  logic         tex_wr_buf;
  logic [1:0]   tex_wr_bank;
  logic [7:0]   tex_wr_addr;
  logic [127:0] tex_wr_data;
  logic [1:0]   geom_load;
  tile_geom_t   geom_load_data;
  tile_geom_t   buf0_geom;
  tile_geom_t   buf1_geom;

  // gather bank reads
  logic [3:0]   bank_rd_en;
  logic [3:0]   bank_rd_buf;
  logic [3:0][7:0] bank_rd_addr;
  logic [3:0][127:0] buf0_rd_data;
  logic [3:0][127:0] buf1_rd_data;

  // gather to blend
  logic         corner_valid;
  logic         corner_ready;
  logic [127:0] corner_texel;
  logic [12:0]  corner_weight;
  logic         corner_last;
  logic [15:0]  corner_tag;

  // blend to MLP
  logic         feat_valid;
  logic         feat_ready;
  logic [127:0] feat_data;
  logic [15:0]  feat_tag;

  // MLP to argmax
  logic         logit_valid;
  logic         logit_ready;
  logic [511:0] logit_data;
  logic [15:0]  logit_tag;

  // argmax to result sender
  logic         arg_valid;
  logic         arg_ready;
  logic [3:0]   arg_class;
  logic [31:0]  arg_logit;
  logic [15:0]  arg_tag;

  logic         pkt_qry_ready;
  logic         loader_tex_ready;
  logic         sender_res_valid;

  assign qry_ready = pkt_qry_ready & port_rst_n;
  assign tex_ready = loader_tex_ready & port_rst_n;
  assign res_valid = sender_res_valid & port_rst_n;
  assign query_done = logit_valid & logit_ready;

  hb_pkt_rx u_pkt_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .qry_valid      (qry_valid),
    .qry_ready      (pkt_qry_ready),
    .qry_data       (qry_data),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_tag      (query_tag),
    .query_x        (query_x),
    .query_y        (query_y),
    .query_z        (query_z),
    .query_buf      (query_buf),
    .rd_buf         (rd_buf),
    .rd_closed      (rd_closed),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .geom_valid     (geom_valid),
    .geom_ready     (geom_ready),
    .geom_data      (geom_data),
    .wt_wr_en       (wt_wr_en),
    .wt_wr_row      (wt_wr_row),
    .wt_wr_data     (wt_wr_data),
    .bias_wr_en     (bias_wr_en),
    .bias_wr_layer  (bias_wr_layer),
    .bias_wr_index  (bias_wr_index),
    .bias_wr_data   (bias_wr_data),
    .shift_wr_en    (shift_wr_en),
    .shift_wr_value (shift_wr_value),
    .query_done     (query_done)
  );

  hb_tex_rx u_tex_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tex_valid      (tex_valid),
    .tex_ready      (loader_tex_ready),
    .tex_data       (tex_data),
    .tex_last       (tex_last),
    .geom_valid     (geom_valid),
    .geom_ready     (geom_ready),
    .geom_data      (geom_data),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .rd_buf         (rd_buf),
    .rd_closed      (rd_closed),
    .buf_busy       (buf_busy),
    .buf_loading    (buf_loading),
    .wr_en          (tex_wr_en),
    .wr_buf         (tex_wr_buf),
    .wr_bank        (tex_wr_bank),
    .wr_addr        (tex_wr_addr),
    .wr_data        (tex_wr_data),
    .geom_load      (geom_load),
    .geom_load_data (geom_load_data)
  );

  // tile buffer read enables by granted buffer
  logic [3:0] buf0_rd_en;
  logic [3:0] buf1_rd_en;

  assign buf0_rd_en = bank_rd_en & ~bank_rd_buf;
  assign buf1_rd_en = bank_rd_en & bank_rd_buf;

  hb_tile_buf u_buf0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (buf_loading[0] | buf_busy[0]),
    .wr_en     (tex_wr_en & ~tex_wr_buf),
    .wr_bank   (tex_wr_bank),
    .wr_addr   (tex_wr_addr),
    .wr_data   (tex_wr_data),
    .geom_load (geom_load[0]),
    .geom_in   (geom_load_data),
    .geom_out  (buf0_geom),
    .rd_en     (buf0_rd_en),
    .rd_addr   (bank_rd_addr),
    .rd_data   (buf0_rd_data)
  );

  hb_tile_buf u_buf1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (buf_loading[1] | buf_busy[1]),
    .wr_en     (tex_wr_en & tex_wr_buf),
    .wr_bank   (tex_wr_bank),
    .wr_addr   (tex_wr_addr),
    .wr_data   (tex_wr_data),
    .geom_load (geom_load[1]),
    .geom_in   (geom_load_data),
    .geom_out  (buf1_geom),
    .rd_en     (buf1_rd_en),
    .rd_addr   (bank_rd_addr),
    .rd_data   (buf1_rd_data)
  );

  hb_gather u_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_tag     (query_tag),
    .query_x       (query_x),
    .query_y       (query_y),
    .query_z       (query_z),
    .query_buf     (query_buf),
    .geom0         (buf0_geom),
    .geom1         (buf1_geom),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_buf   (bank_rd_buf),
    .bank_rd_addr  (bank_rd_addr),
    .rd_data0      (buf0_rd_data),
    .rd_data1      (buf1_rd_data),
    .buf_busy      (buf_busy),
    .corner_valid  (corner_valid),
    .corner_ready  (corner_ready),
    .corner_texel  (corner_texel),
    .corner_weight (corner_weight),
    .corner_last   (corner_last),
    .corner_tag    (corner_tag)
  );

  hb_blend u_blend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .corner_valid  (corner_valid),
    .corner_ready  (corner_ready),
    .corner_texel  (corner_texel),
    .corner_weight (corner_weight),
    .corner_last   (corner_last),
    .corner_tag    (corner_tag),
    .feat_valid    (feat_valid),
    .feat_ready    (feat_ready),
    .feat_data     (feat_data),
    .feat_tag      (feat_tag)
  );

  hb_mlp u_mlp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .feat_valid     (feat_valid),
    .feat_ready     (feat_ready),
    .feat_data      (feat_data),
    .feat_tag       (feat_tag),
    .wt_wr_en       (wt_wr_en),
    .wt_wr_row      (wt_wr_row),
    .wt_wr_data     (wt_wr_data),
    .bias_wr_en     (bias_wr_en),
    .bias_wr_layer  (bias_wr_layer),
    .bias_wr_index  (bias_wr_index),
    .bias_wr_data   (bias_wr_data),
    .shift_wr_en    (shift_wr_en),
    .shift_wr_value (shift_wr_value),
    .logit_valid    (logit_valid),
    .logit_ready    (logit_ready),
    .logit_data     (logit_data),
    .logit_tag      (logit_tag)
  );

  hb_argmax u_argmax (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .logit_valid (logit_valid),
    .logit_ready (logit_ready),
    .logit_data  (logit_data),
    .logit_tag   (logit_tag),
    .arg_valid   (arg_valid),
    .arg_ready   (arg_ready),
    .arg_class   (arg_class),
    .arg_logit   (arg_logit),
    .arg_tag     (arg_tag)
  );

  hb_res_tx u_res_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .arg_valid (arg_valid),
    .arg_ready (arg_ready),
    .arg_class (arg_class),
    .arg_logit (arg_logit),
    .arg_tag   (arg_tag),
    .res_valid (sender_res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

endmodule
