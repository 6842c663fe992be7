// Gather: turns each query into twelve weighted corners read from the tile banks.
// The corner unit sends one plane at a time into a window of four plane slots,
// whose four corners sit one in each bank queue. Every bank reads its oldest
// pending word each cycle and serves all pending entries of that word at once,
// and the corner stream then gives the oldest slot's corners in bank order.
module hb_gather
  import hb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  query_valid,
  output logic                  query_ready,
  input  logic [15:0]           query_tag,
  input  logic [11:0]           query_x,
  input  logic [11:0]           query_y,
  input  logic [11:0]           query_z,
  input  logic                  query_buf,

  input  tile_geom_t            geom0,
  input  tile_geom_t            geom1,

  output logic [3:0]            bank_rd_en,
  output logic [3:0]            bank_rd_buf,
  output logic [3:0][7:0]       bank_rd_addr,
  input  logic [3:0][127:0]     rd_data0,
  input  logic [3:0][127:0]     rd_data1,

  output logic [1:0]            buf_busy,

  output logic                  corner_valid,
  input  logic                  corner_ready,
  output logic [127:0]          corner_texel,
  output logic [12:0]           corner_weight,
  output logic                  corner_last,
  output logic [15:0]           corner_tag
);

  // corner unit
  logic             plane_release;
  logic             plane_valid;
  logic [15:0]      plane_tag;
  logic             plane_buf;
  logic             plane_last;
  logic [3:0][7:0]  plane_word;
  logic [3:0][12:0] plane_weight;
  logic [1:0]       buf_held;

  hb_corner_unit #(
    .WINDOW_PLANES (4)
  ) u_corner (
    .clk           (clk),
    .rst_n         (rst_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_tag     (query_tag),
    .query_x       (query_x),
    .query_y       (query_y),
    .query_z       (query_z),
    .query_buf     (query_buf),
    .geom0         (geom0),
    .geom1         (geom1),
    .plane_release (plane_release),
    .plane_valid   (plane_valid),
    .plane_tag     (plane_tag),
    .plane_buf     (plane_buf),
    .plane_last    (plane_last),
    .plane_word    (plane_word),
    .plane_weight  (plane_weight),
    .buf_held      (buf_held)
  );

  // window slots
  logic [3:0]       slot_valid;
  logic [3:0]       slot_buf;
  logic [3:0]       slot_last;
  logic [15:0]      slot_tag [4];
  logic [1:0]       alloc_slot;
  logic [1:0]       oldest_slot;

  always_ff @(posedge clk) begin
    if (plane_valid) begin
      slot_buf[alloc_slot] <= plane_buf;
      slot_last[alloc_slot] <= plane_last;
      slot_tag[alloc_slot] <= plane_tag;
    end
  end

  // bank queues
  logic [3:0]         read_have;
  logic [3:0][127:0]  read_texel;
  logic [3:0][12:0]   read_weight;
  logic [3:0][3:0]    pending_slots;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    hb_bank_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .alloc         (plane_valid),
      .alloc_slot    (alloc_slot),
      .alloc_buf     (plane_buf),
      .alloc_word    (plane_word[bank]),
      .alloc_weight  (plane_weight[bank]),
      .slot_buf      (slot_buf),
      .oldest_slot   (oldest_slot),
      .rd_en         (bank_rd_en[bank]),
      .rd_buf        (bank_rd_buf[bank]),
      .rd_addr       (bank_rd_addr[bank]),
      .rd_data0      (rd_data0[bank]),
      .rd_data1      (rd_data1[bank]),
      .read_have     (read_have[bank]),
      .read_texel    (read_texel[bank]),
      .read_weight   (read_weight[bank]),
      .pending_slots (pending_slots[bank])
    );
  end

  // corner stream
  logic [1:0] read_bank;
  logic       next_ready;
  logic       load;

  assign next_ready = slot_valid[oldest_slot] & read_have[read_bank];
  assign load = next_ready & (~corner_valid | corner_ready);
  assign plane_release = load & (read_bank == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      alloc_slot <= '0;
      oldest_slot <= '0;
      read_bank <= '0;
      corner_valid <= 1'b0;
    end else begin
      if (plane_valid) begin
        slot_valid[alloc_slot] <= 1'b1;
        alloc_slot <= alloc_slot + 2'd1;
      end
      if (plane_release) begin
        slot_valid[oldest_slot] <= 1'b0;
        oldest_slot <= oldest_slot + 2'd1;
      end
      if (load) begin
        read_bank <= read_bank + 2'd1;
      end
      if (~corner_valid | corner_ready) begin
        corner_valid <= next_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      corner_texel <= read_texel[read_bank];
      corner_weight <= read_weight[read_bank];
      corner_tag <= slot_tag[oldest_slot];
      corner_last <= slot_last[oldest_slot] & (read_bank == 2'd3);
    end
  end

  // Buffer busy is registered because it enables a clock gate. It is set from the
  // query taken this cycle and from every plane still held or pending now, so it
  // falls one cycle after the last grant, once the returned word is on the bus.
  logic [1:0] window_busy;

  always_comb begin
    window_busy = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (pending_slots[0][slot] | pending_slots[1][slot] | pending_slots[2][slot] | pending_slots[3][slot]) begin
        window_busy[slot_buf[slot]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_busy <= '0;
    end else begin
      buf_busy <= buf_held | window_busy;
      if (query_valid & query_ready) begin
        buf_busy[query_buf] <= 1'b1;
      end
    end
  end

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_alloc_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && plane_valid |-> !slot_valid[alloc_slot]);
  a_pending_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2)
      |-> ((pending_slots[0] | pending_slots[1] | pending_slots[2] | pending_slots[3]) & ~slot_valid) == 4'b0000);
  a_read_busy_buf0: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && (bank_rd_en & ~bank_rd_buf) != 4'b0000 |-> buf_busy[0]);
  a_read_busy_buf1: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && (bank_rd_en & bank_rd_buf) != 4'b0000 |-> buf_busy[1]);
  a_corner_hold: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && corner_valid && !corner_ready
      |=> !rst_n || (corner_valid && $stable(corner_texel)
        && $stable(corner_weight) && $stable(corner_last) && $stable(corner_tag)));

endmodule
