// Corner unit of the gather. A query is held while its three planes issue, one a
// cycle, and each plane takes one of the window's slot credits when it issues, so
// the stages behind never stall. A plane then passes four stages: plane select,
// edge clamp with the fraction product, the four weights with the first corner's
// word, and the spread of the four corners onto the banks.
module hb_corner_unit
  import hb_pkg::*;
#(
  parameter int WINDOW_PLANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            query_valid,
  output logic            query_ready,
  input  logic [15:0]     query_tag,
  input  logic [11:0]     query_x,
  input  logic [11:0]     query_y,
  input  logic [11:0]     query_z,
  input  logic            query_buf,

  input  tile_geom_t      geom0,
  input  tile_geom_t      geom1,

  input  logic            plane_release,
  output logic            plane_valid,
  output logic [15:0]     plane_tag,
  output logic            plane_buf,
  output logic            plane_last,
  output logic [3:0][7:0] plane_word,
  output logic [3:0][12:0] plane_weight,
  output logic [1:0]      buf_held
);

  localparam int CREDIT_BITS = $clog2(WINDOW_PLANES + 1);

  // held query
  logic                   held_valid;
  logic [1:0]             held_plane;
  logic [15:0]            held_tag;
  logic [11:0]            held_x;
  logic [11:0]            held_y;
  logic [11:0]            held_z;
  logic                   held_buf;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   issue_last;
  logic                   accept;

  assign issue = held_valid & (credits != '0);
  assign issue_last = issue & (held_plane == 2'd2);
  assign query_ready = (~held_valid | issue_last) & rst_n;
  assign accept = query_valid & query_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_plane <= 2'd0;
      credits <= CREDIT_BITS'(WINDOW_PLANES);
    end else begin
      if (accept) begin
        held_valid <= 1'b1;
      end else if (issue_last) begin
        held_valid <= 1'b0;
      end
      if (issue) begin
        held_plane <= issue_last ? 2'd0 : held_plane + 2'd1;
      end
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(plane_release);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_tag <= query_tag;
      held_x <= query_x;
      held_y <= query_y;
      held_z <= query_z;
      held_buf <= query_buf;
    end
  end

  // plane coordinates and geometry
  tile_geom_t  geom;
  plane_geom_t plane_geom;
  logic [11:0] coord_a;
  logic [11:0] coord_b;

  assign geom = held_buf ? geom1 : geom0;

  always_comb begin
    case (held_plane)
      2'd0: begin
        coord_a = held_x;
        coord_b = held_y;
        plane_geom = geom.top;
      end
      2'd1: begin
        coord_a = held_x;
        coord_b = held_z;
        plane_geom = geom.front;
      end
      default: begin
        coord_a = held_y;
        coord_b = held_z;
        plane_geom = geom.side;
      end
    endcase
  end

  // stage 1: plane selected
  logic        s1_valid;
  logic [11:0] s1_a;
  logic [11:0] s1_b;
  plane_geom_t s1_geom;
  logic [15:0] s1_tag;
  logic        s1_buf;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_a <= coord_a;
    s1_b <= coord_b;
    s1_geom <= plane_geom;
    s1_tag <= held_tag;
    s1_buf <= held_buf;
    s1_last <= held_plane == 2'd2;
  end

  // edge clamp
  logic       past_u;
  logic       past_v;

  assign past_u = ({1'b0, s1_a[11:6]} + 7'd1) >= s1_geom.u_extent;
  assign past_v = ({1'b0, s1_b[11:6]} + 7'd1) >= s1_geom.v_extent;

  // stage 2: clamped corner and the unclamped fraction product
  logic        s2_valid;
  logic [5:0]  s2_u;
  logic [5:0]  s2_v;
  logic [6:0]  s2_fu;
  logic [6:0]  s2_fv;
  logic        s2_past_u;
  logic        s2_past_v;
  logic [11:0] s2_product;
  logic [5:0]  s2_pitch;
  logic [7:0]  s2_base;
  logic [15:0] s2_tag;
  logic        s2_buf;
  logic        s2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_u <= past_u ? s1_geom.u_extent[5:0] - 6'd2 : s1_a[11:6];
    s2_v <= past_v ? s1_geom.v_extent[5:0] - 6'd2 : s1_b[11:6];
    s2_fu <= past_u ? 7'd64 : {1'b0, s1_a[5:0]};
    s2_fv <= past_v ? 7'd64 : {1'b0, s1_b[5:0]};
    s2_past_u <= past_u;
    s2_past_v <= past_v;
    s2_product <= {6'b0, s1_a[5:0]} * {6'b0, s1_b[5:0]};
    s2_pitch <= s1_geom.pitch;
    s2_base <= s1_geom.base;
    s2_tag <= s1_tag;
    s2_buf <= s1_buf;
    s2_last <= s1_last;
  end

  // A clamped fraction is exactly 64, so the product fu * fv becomes a shift of
  // the other factor. The other weights then follow from it by subtraction, and
  // w00 = 64 (64 - fu - fv) + fu fv is formed modulo 2^13.
  logic [12:0] fraction_product;
  logic [6:0]  rest;
  logic [3:0][12:0] corner_weight;
  logic [7:0]  row_offset;

  always_comb begin
    if (s2_past_u) begin
      fraction_product = {s2_fv, 6'b0};
    end else if (s2_past_v) begin
      fraction_product = {s2_fu, 6'b0};
    end else begin
      fraction_product = {1'b0, s2_product};
    end
  end

  assign rest = 7'd64 - s2_fu - s2_fv;
  assign corner_weight[3] = fraction_product;
  assign corner_weight[2] = {s2_fv, 6'b0} - fraction_product;
  assign corner_weight[1] = {s2_fu, 6'b0} - fraction_product;
  assign corner_weight[0] = {rest, 6'b0} + fraction_product;
  assign row_offset = {3'b0, s2_v[5:1]} * {2'b0, s2_pitch};

  // stage 3: weights by corner {dv, du} and the first word
  logic             s3_valid;
  logic [3:0][12:0] s3_weight;
  logic [7:0]       s3_word;
  logic [5:0]       s3_pitch;
  logic             s3_u_odd;
  logic             s3_v_odd;
  logic [15:0]      s3_tag;
  logic             s3_buf;
  logic             s3_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_weight <= corner_weight;
    s3_word <= s2_base + row_offset + {3'b0, s2_u[5:1]};
    s3_pitch <= s2_pitch;
    s3_u_odd <= s2_u[0];
    s3_v_odd <= s2_v[0];
    s3_tag <= s2_tag;
    s3_buf <= s2_buf;
    s3_last <= s2_last;
  end

  // Bank k holds the corner with u parity k[0] and v parity k[1]. From an odd u
  // the corner at u + 1 is in the next word, so even banks then add one column,
  // and likewise even rows add one pitch from an odd v.
  logic [3:0][7:0]  bank_word;
  logic [3:0][12:0] bank_weight;
  logic [1:0]       parity;

  assign parity = {s3_v_odd, s3_u_odd};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] = s3_word;
      if (bank % 2 == 0 && s3_u_odd) begin
        bank_word[bank] = bank_word[bank] + 8'd1;
      end
      if (bank / 2 == 0 && s3_v_odd) begin
        bank_word[bank] = bank_word[bank] + {2'b0, s3_pitch};
      end
      bank_weight[bank] = s3_weight[2'(bank) ^ parity];
    end
  end

  // stage 4: corners by bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
    end else begin
      plane_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    plane_word <= bank_word;
    plane_weight <= bank_weight;
    plane_tag <= s3_tag;
    plane_buf <= s3_buf;
    plane_last <= s3_last;
  end

  // buffers with a plane still in the unit
  always_comb begin
    buf_held = '0;
    if (held_valid) buf_held[held_buf] = 1'b1;
    if (s1_valid) buf_held[s1_buf] = 1'b1;
    if (s2_valid) buf_held[s2_buf] = 1'b1;
    if (s3_valid) buf_held[s3_buf] = 1'b1;
    if (plane_valid) buf_held[plane_buf] = 1'b1;
  end

  // invariants
  // Checks need the reset high at the last three edges, because the clearing
  // edge still samples the state from before the clear. The history reads low
  // or unknown before the third edge, which keeps a random start quiet when
  // rst_n is low from the first edge.
  a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) |-> credits <= CREDIT_BITS'(WINDOW_PLANES));
  a_release_taken: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n) && $past(rst_n, 2) && credits == CREDIT_BITS'(WINDOW_PLANES) |-> !plane_release);

endmodule
