// Texel loader. A texel is written into its tile buffer in the cycle after it
// is taken, so a set that has started never stalls, and the registered
// tex_ready only decides whether the next set may start, which needs a queued
// GEOMETRY and a free buffer. A TILE moves the read side to the other buffer,
// and the old one is free again once the gather has no read pending on it.
module hb_tex_rx
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tex_valid,
  output logic         tex_ready,
  input  logic [127:0] tex_data,
  input  logic         tex_last,

  input  logic         geom_valid,
  output logic         geom_ready,
  input  logic [41:0]  geom_data,

  input  logic         tile_valid,
  output logic         tile_ready,
  output logic         rd_buf,
  output logic         rd_closed,
  input  logic [1:0]   buf_busy,
  output logic [1:0]   buf_loading,

  output logic         wr_en,
  output logic         wr_buf,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [1:0]   geom_load,
  output tile_geom_t   geom_load_data
);

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_LOADING,
    BUF_CLOSED,
    BUF_DRAINING
  } buf_state_t;

  buf_state_t buf_state [2];

  // geometry queue
  // Entries keep the packet's extents, and pitch and base are formed from the
  // head as a set takes it, which keeps the multipliers off the path from the
  // packet front end and halves the queue.
  logic [41:0] queue [2];
  logic        queue_head;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;

  assign geom_ready = queue_count != 2'd2;
  assign push = geom_valid & geom_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_head <= queue_head ^ pop;
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_head ^ queue_count[0]] <= geom_data;
    end
  end

  // geometry of the head entry
  logic [41:0] head;
  logic [6:0]  u_extent [3];
  logic [6:0]  v_extent [3];
  logic [7:0]  u_plus_one [3];
  logic [7:0]  v_plus_one [3];
  logic [5:0]  pitch [3];
  logic [5:0]  half_rows [3];
  logic [7:0]  plane_words [2];
  tile_geom_t  head_geom;

  assign head = queue[queue_head];

  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      u_extent[plane] = head[14*plane +: 7];
      v_extent[plane] = head[14*plane + 7 +: 7];
      u_plus_one[plane] = {1'b0, u_extent[plane]} + 8'd1;
      v_plus_one[plane] = {1'b0, v_extent[plane]} + 8'd1;
      pitch[plane] = u_plus_one[plane][6:1];
      half_rows[plane] = v_plus_one[plane][6:1];
    end
    for (int plane = 0; plane < 2; plane++) begin
      plane_words[plane] = 8'(pitch[plane] * half_rows[plane]);
    end
  end

  assign head_geom.top.u_extent = u_extent[0];
  assign head_geom.top.v_extent = v_extent[0];
  assign head_geom.top.pitch = pitch[0];
  assign head_geom.top.base = 8'd0;
  assign head_geom.front.u_extent = u_extent[1];
  assign head_geom.front.v_extent = v_extent[1];
  assign head_geom.front.pitch = pitch[1];
  assign head_geom.front.base = plane_words[0];
  assign head_geom.side.u_extent = u_extent[2];
  assign head_geom.side.v_extent = v_extent[2];
  assign head_geom.side.pitch = pitch[2];
  assign head_geom.side.base = plane_words[0] + plane_words[1];

  // stream handshake
  logic texel_fire;
  logic set_open;
  logic first_texel;
  logic load_buf;
  logic [1:0] free_next;
  logic two_queued;
  logic any_queued;
  logic start_after_close;
  logic start_when_idle;

  assign texel_fire = tex_valid & tex_ready;
  assign first_texel = texel_fire & ~set_open;
  assign pop = first_texel;

  // buffers free after this edge
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_next[b] = buf_state[b] == BUF_FREE | (buf_state[b] == BUF_DRAINING & ~buf_busy[b]);
    end
  end

  assign any_queued = queue_count != 2'd0 | push;
  assign two_queued = queue_count == 2'd2 | (queue_count == 2'd1 & push);
  assign start_after_close = (set_open ? any_queued : two_queued) & free_next[~load_buf];
  assign start_when_idle = set_open | (any_queued & free_next[load_buf]);

  // The ready for the next cycle is formed from state known before this
  // edge, and the late tex_valid and tex_last only pick between the cases.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tex_ready <= 1'b0;
      set_open <= 1'b0;
      load_buf <= 1'b0;
    end else begin
      if (texel_fire) begin
        tex_ready <= ~tex_last | start_after_close;
        set_open <= ~tex_last;
        load_buf <= load_buf ^ tex_last;
      end else begin
        tex_ready <= start_when_idle;
      end
    end
  end

  // position in the set
  logic [1:0] plane;
  logic [6:0] u;
  logic [6:0] v;
  logic [7:0] word;
  logic [7:0] row_word;
  logic       past_count;
  logic [6:0] plane_u_extent;
  logic [6:0] plane_v_extent;
  logic [5:0] plane_pitch;
  logic [7:0] next_plane_base;
  logic [6:0] u_next;
  logic [6:0] v_next;
  logic       row_end;
  logic       plane_end;
  logic [7:0] pair_row_word;

  always_comb begin
    unique case (plane)
      2'd1: begin
        plane_u_extent = geom_load_data.front.u_extent;
        plane_v_extent = geom_load_data.front.v_extent;
        plane_pitch = geom_load_data.front.pitch;
        next_plane_base = geom_load_data.side.base;
      end
      2'd2: begin
        plane_u_extent = geom_load_data.side.u_extent;
        plane_v_extent = geom_load_data.side.v_extent;
        plane_pitch = geom_load_data.side.pitch;
        next_plane_base = geom_load_data.side.base;
      end
      default: begin
        plane_u_extent = geom_load_data.top.u_extent;
        plane_v_extent = geom_load_data.top.v_extent;
        plane_pitch = geom_load_data.top.pitch;
        next_plane_base = geom_load_data.front.base;
      end
    endcase
  end

  assign u_next = u + 7'd1;
  assign v_next = v + 7'd1;
  assign pair_row_word = row_word + {2'b00, plane_pitch};

  // Texel (u, v) of a plane lies at word base + (v / 2) * pitch + u / 2.
  // row_word follows base + (v / 2) * pitch and word adds u / 2, so every
  // step is an increment or a reload. row_end and plane_end mark the last
  // texel of a row and of a plane one step ahead, to keep the extent compare
  // out of the word update. Extents are at least 2, so a new row or plane
  // never starts on its last texel.
  always_ff @(posedge clk) begin
    if (first_texel) begin
      plane <= 2'd0;
      u <= 7'd1;
      v <= 7'd0;
      word <= 8'd0;
      row_word <= 8'd0;
      row_end <= head_geom.top.u_extent == 7'd2;
      plane_end <= 1'b0;
      past_count <= 1'b0;
    end else if (texel_fire & ~past_count) begin
      if (!row_end) begin
        u <= u_next;
        word <= word + 8'(u[0]);
        row_end <= u_next + 7'd1 == plane_u_extent;
      end else if (!plane_end) begin
        u <= 7'd0;
        v <= v_next;
        row_end <= 1'b0;
        plane_end <= v_next + 7'd1 == plane_v_extent;
        if (v[0]) begin
          row_word <= pair_row_word;
          word <= pair_row_word;
        end else begin
          word <= row_word;
        end
      end else if (plane != 2'd2) begin
        plane <= plane + 2'd1;
        u <= 7'd0;
        v <= 7'd0;
        row_end <= 1'b0;
        plane_end <= 1'b0;
        row_word <= next_plane_base;
        word <= next_plane_base;
      end else begin
        past_count <= 1'b1;
      end
    end
  end

  // set geometry, copied by the tile buffer
  always_ff @(posedge clk) begin
    if (first_texel) begin
      geom_load_data <= head_geom;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geom_load <= 2'b00;
    end else begin
      geom_load[0] <= first_texel & ~load_buf;
      geom_load[1] <= first_texel & load_buf;
    end
  end

  // bank write
  logic close_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      close_set <= 1'b0;
    end else begin
      wr_en <= first_texel | (texel_fire & ~past_count);
      close_set <= texel_fire & tex_last;
    end
  end

  // The data and address registers load every cycle, and wr_en alone marks
  // a texel, to keep the late tex_valid off their 139 selects.
  always_ff @(posedge clk) begin
    wr_data <= tex_data;
    wr_buf <= load_buf;
    wr_bank <= set_open ? {v[0], u[0]} : 2'b00;
    wr_addr <= set_open ? word : 8'd0;
  end

  // buffer state
  logic tile_fire;

  assign rd_closed = buf_state[rd_buf] == BUF_CLOSED;
  assign tile_ready = rd_closed;
  assign tile_fire = tile_valid & tile_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_buf <= 1'b0;
    end else if (tile_fire) begin
      rd_buf <= ~rd_buf;
    end
  end

  // The last texel is written at the edge after it is taken, so the set
  // closes one edge later and the buffer is still loading at that write.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        buf_state[b] <= BUF_FREE;
      end else begin
        unique case (buf_state[b])
          BUF_FREE: begin
            if (first_texel & load_buf == 1'(b)) begin
              buf_state[b] <= BUF_LOADING;
            end
          end
          BUF_LOADING: begin
            if (close_set & wr_buf == 1'(b)) begin
              buf_state[b] <= BUF_CLOSED;
            end
          end
          BUF_CLOSED: begin
            if (tile_fire & rd_buf == 1'(b)) begin
              buf_state[b] <= BUF_DRAINING;
            end
          end
          BUF_DRAINING: begin
            if (!buf_busy[b]) begin
              buf_state[b] <= BUF_FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_loading[b] = buf_state[b] == BUF_LOADING;
    end
  end

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_write_loading: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && wr_en |-> buf_state[wr_buf] == BUF_LOADING);
  a_claim_free: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && first_texel |-> buf_state[load_buf] == BUF_FREE && queue_count != 2'd0);
  a_close_loading: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && close_set |-> buf_state[wr_buf] == BUF_LOADING);
  a_one_loading: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> !(buf_loading[0] && buf_loading[1]));
  a_busy_readable0: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && buf_busy[0]
      |-> buf_state[0] == BUF_CLOSED || buf_state[0] == BUF_DRAINING);
  a_busy_readable1: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && buf_busy[1]
      |-> buf_state[1] == BUF_CLOSED || buf_state[1] == BUF_DRAINING);
  a_address_in_plane: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && set_open && !past_count
      |-> u < plane_u_extent && v < plane_v_extent);
  a_row_end: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && set_open && !past_count
      |-> row_end == (u_next == plane_u_extent) && plane_end == (v_next == plane_v_extent));

endmodule
