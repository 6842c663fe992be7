// Packet front end. The query stream passes a skid buffer, and the packet at
// its head is decoded and handled strictly in order: queries and TILE and
// GEOMETRY packets are offered to the gather and the loader, while WEIGHT,
// BIAS and SHIFT packets wait until no query is left in the MLP and are then
// applied as registered write strobes. A packet that waits holds every later
// one behind it, and unknown kinds are taken and dropped.
module hb_pkt_rx
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [63:0]  qry_data,

  output logic         query_valid,
  input  logic         query_ready,
  output logic [15:0]  query_tag,
  output logic [11:0]  query_x,
  output logic [11:0]  query_y,
  output logic [11:0]  query_z,
  output logic         query_buf,
  input  logic         rd_buf,
  input  logic         rd_closed,

  output logic         tile_valid,
  input  logic         tile_ready,

  output logic         geom_valid,
  input  logic         geom_ready,
  output logic [41:0]  geom_data,

  output logic         wt_wr_en,
  output logic [5:0]   wt_wr_row,
  output logic [255:0] wt_wr_data,
  output logic         bias_wr_en,
  output logic         bias_wr_layer,
  output logic [3:0]   bias_wr_index,
  output logic [31:0]  bias_wr_data,
  output logic         shift_wr_en,
  output logic [4:0]   shift_wr_value,

  input  logic         query_done
);

  // input skid buffer
  logic        packet_valid;
  logic        packet_ready;
  // bits 59:52 belong to no field of any kind
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] packet;
  // verilator lint_on UNUSEDSIGNAL

  hb_skid_buffer #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (qry_valid),
    .in_ready  (qry_ready),
    .in_data   (qry_data),
    .out_valid (packet_valid),
    .out_ready (packet_ready),
    .out_data  (packet)
  );

  // decode
  logic [3:0] kind;
  logic       is_query;
  logic       is_weight;
  logic       is_bias;
  logic       is_shift;
  logic       is_geometry;
  logic       is_tile;
  logic       is_config;

  assign kind = packet[63:60];
  assign is_query = kind == KIND_QUERY;
  assign is_weight = kind == KIND_WEIGHT;
  assign is_bias = kind == KIND_BIAS;
  assign is_shift = kind == KIND_SHIFT;
  assign is_geometry = kind == KIND_GEOMETRY;
  assign is_tile = kind == KIND_TILE;
  assign is_config = is_weight | is_bias | is_shift;

  // queries in flight
  logic [7:0] inflight;
  logic       mlp_empty;
  logic       query_fire;

  assign mlp_empty = inflight == 8'd0;
  assign query_fire = query_valid & query_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 8'd0;
    end else if (query_fire & ~query_done) begin
      inflight <= inflight + 8'd1;
    end else if (~query_fire & query_done) begin
      inflight <= inflight - 8'd1;
    end
  end

  // offers to the gather and the loader
  assign query_valid = packet_valid & is_query & rd_closed;
  assign query_tag = packet[51:36];
  assign query_z = packet[35:24];
  assign query_y = packet[23:12];
  assign query_x = packet[11:0];
  assign query_buf = rd_buf;

  assign tile_valid = packet_valid & is_tile;

  assign geom_valid = packet_valid & is_geometry;
  assign geom_data = packet[41:0];

  // head of line
  logic config_take;

  always_comb begin
    unique case (1'b1)
      is_query:    packet_ready = query_ready & rd_closed;
      is_tile:     packet_ready = tile_ready;
      is_geometry: packet_ready = geom_ready;
      is_config:   packet_ready = mlp_empty;
      default:     packet_ready = 1'b1;
    endcase
  end

  assign config_take = packet_valid & is_config & mlp_empty;

  // weight row staging
  logic [7:0] part_flags;
  logic [7:0] part_select;
  logic [7:0] flags_after;
  logic       weight_take;

  assign weight_take = config_take & is_weight;
  assign part_select = 8'd1 << packet[34:32];
  assign flags_after = part_flags | part_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_flags <= 8'd0;
      wt_wr_en <= 1'b0;
    end else begin
      wt_wr_en <= weight_take & (flags_after == 8'hff);
      if (weight_take) begin
        part_flags <= (flags_after == 8'hff) ? 8'd0 : flags_after;
      end
    end
  end

  // The staging register drives the row data directly. It holds the
  // completed row in the cycle of the write strobe, and a part taken in that
  // cycle changes it only at the following edge.
  always_ff @(posedge clk) begin
    if (weight_take) begin
      wt_wr_row <= packet[41:36];
    end
    for (int part = 0; part < 8; part++) begin
      if (weight_take & part_select[part]) begin
        wt_wr_data[32*part +: 32] <= packet[31:0];
      end
    end
  end

  // bias and shift strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_wr_en <= 1'b0;
      shift_wr_en <= 1'b0;
    end else begin
      bias_wr_en <= config_take & is_bias;
      shift_wr_en <= config_take & is_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take & is_bias) begin
      bias_wr_layer <= packet[36];
      bias_wr_index <= packet[35:32];
      bias_wr_data <= packet[31:0];
    end
    if (config_take & is_shift) begin
      shift_wr_value <= packet[4:0];
    end
  end

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_done_has_query: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && query_done |-> !mlp_empty);
  a_inflight_bound: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && query_fire |-> inflight != 8'hff);
  a_config_drained: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && (wt_wr_en | bias_wr_en | shift_wr_en) |-> $past(mlp_empty));
  a_query_closed: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && query_valid |-> rd_closed);

endmodule
