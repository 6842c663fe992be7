// Testbench reference arithmetic and packet formats
package hb_tb_model_pkg;

  localparam int LANES = hb_pkg::LANES;
  localparam int GROUP_LANES = LANES / 2;
  localparam int SLOT_CYCLES = (512 + LANES - 1) / LANES;
  localparam int LAYER_TWO_ROW_OFFSET = 2;
  localparam int CHANNELS = 16;
  localparam int OUTPUTS = 16;
  localparam int BANK_WORDS = 256;

  // result latency in cycles from the query's transfer, with res_ready high
  localparam int RESULT_LATENCY = 64;
  localparam int RESULT_LATENCY_MIN = 63;
  localparam int RESULT_LATENCY_MAX = 127;
  localparam int SLOT_GRID_HOLD = 3 * SLOT_CYCLES;

  // packet kinds
  localparam logic [3:0] KIND_QUERY = 4'd1;
  localparam logic [3:0] KIND_WEIGHT = 4'd2;
  localparam logic [3:0] KIND_BIAS = 4'd3;
  localparam logic [3:0] KIND_SHIFT = 4'd4;
  localparam logic [3:0] KIND_GEOMETRY = 4'd5;
  localparam logic [3:0] KIND_TILE = 4'd6;

  // extents of one tile set, in GEOMETRY packet order
  typedef struct packed {
    logic [6:0] v2;
    logic [6:0] u2;
    logic [6:0] v1;
    logic [6:0] u1;
    logic [6:0] v0;
    logic [6:0] u0;
  } geometry_t;

  // MLP state that one query sees
  typedef struct packed {
    logic [SLOT_CYCLES-1:0][255:0] rows;
    logic [OUTPUTS-1:0][31:0]      bias1;
    logic [OUTPUTS-1:0][31:0]      bias2;
    logic [4:0]                    shift;
  } mlp_config_t;

  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  word;
    logic [12:0] weight;
  } corner_t;

  // packet builders
  function automatic logic [63:0] query_packet(logic [15:0] tag, logic [11:0] x, logic [11:0] y, logic [11:0] z);
    return {KIND_QUERY, 8'b0, tag, z, y, x};
  endfunction

  function automatic logic [63:0] weight_packet(int row, int part, logic [31:0] data);
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = KIND_WEIGHT;
    packet[41:36] = row[5:0];
    packet[34:32] = part[2:0];
    packet[31:0] = data;
    return packet;
  endfunction

  function automatic logic [63:0] bias_packet(int layer, int output_index, logic [31:0] value);
    logic [63:0] packet;
    packet = '0;
    packet[63:60] = KIND_BIAS;
    packet[36] = layer[0];
    packet[35:32] = output_index[3:0];
    packet[31:0] = value;
    return packet;
  endfunction

  function automatic logic [63:0] shift_packet(int shift);
    return {KIND_SHIFT, 55'b0, shift[4:0]};
  endfunction

  function automatic logic [63:0] geometry_packet(geometry_t geometry);
    return {KIND_GEOMETRY, 18'b0, geometry};
  endfunction

  function automatic logic [63:0] tile_packet();
    return {KIND_TILE, 60'b0};
  endfunction

  // plane extents and layout
  function automatic int extent(geometry_t geometry, int plane, int axis);
    case (plane * 2 + axis)
      0: return int'(geometry.u0);
      1: return int'(geometry.v0);
      2: return int'(geometry.u1);
      3: return int'(geometry.v1);
      4: return int'(geometry.u2);
      default: return int'(geometry.v2);
    endcase
  endfunction

  function automatic int plane_words(geometry_t geometry, int plane);
    return ((extent(geometry, plane, 0) + 1) / 2) * ((extent(geometry, plane, 1) + 1) / 2);
  endfunction

  function automatic int plane_base(geometry_t geometry, int plane);
    int base;
    base = 0;
    for (int p = 0; p < plane; p++) begin
      base += plane_words(geometry, p);
    end
    return base;
  endfunction

  function automatic int set_words(geometry_t geometry);
    return plane_base(geometry, 3);
  endfunction

  function automatic int set_texels(geometry_t geometry);
    int count;
    count = 0;
    for (int p = 0; p < 3; p++) begin
      count += extent(geometry, p, 0) * extent(geometry, p, 1);
    end
    return count;
  endfunction

  function automatic bit geometry_legal(geometry_t geometry);
    for (int p = 0; p < 3; p++) begin
      for (int axis = 0; axis < 2; axis++) begin
        if (extent(geometry, p, axis) < 2 || extent(geometry, p, axis) > 64) begin
          return 0;
        end
      end
    end
    return set_words(geometry) <= BANK_WORDS;
  endfunction

  // bank and word of texel (u, v) of a plane
  function automatic corner_t texel_place(geometry_t geometry, int plane, int u, int v);
    corner_t place;
    int pitch;
    pitch = (extent(geometry, plane, 0) + 1) / 2;
    place.bank = 2'((v % 2) * 2 + (u % 2));
    place.word = 8'((plane_base(geometry, plane) + (v / 2) * pitch + u / 2) % BANK_WORDS);
    place.weight = '0;
    return place;
  endfunction

  // bank and word of the n-th texel of a set, or weight 1 for a texel past the count
  function automatic corner_t stream_place(geometry_t geometry, int index);
    corner_t place;
    int remaining;
    remaining = index;
    for (int p = 0; p < 3; p++) begin
      int size;
      size = extent(geometry, p, 0) * extent(geometry, p, 1);
      if (remaining < size) begin
        return texel_place(geometry, p, remaining % extent(geometry, p, 0), remaining / extent(geometry, p, 0));
      end
      remaining -= size;
    end
    place = '0;
    place.weight = 13'd1;
    return place;
  endfunction

  // coordinates of a plane: top (x, y), front (x, z), side (y, z)
  function automatic logic [11:0] plane_coordinate(logic [63:0] packet, int plane, int axis);
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] z;
    x = packet[11:0];
    y = packet[23:12];
    z = packet[35:24];
    case (plane * 2 + axis)
      0: return x;
      1: return y;
      2: return x;
      3: return z;
      4: return y;
      default: return z;
    endcase
  endfunction

  // corner k = 2 dv + du of a plane, after the edge clamp
  function automatic corner_t plane_corner(geometry_t geometry, int plane, logic [63:0] packet, int corner);
    int u;
    int fu;
    int v;
    int fv;
    int du;
    int dv;
    corner_t place;

    u = int'(plane_coordinate(packet, plane, 0)) / 64;
    fu = int'(plane_coordinate(packet, plane, 0)) % 64;
    if (u >= extent(geometry, plane, 0) - 1) begin
      u = extent(geometry, plane, 0) - 2;
      fu = 64;
    end
    v = int'(plane_coordinate(packet, plane, 1)) / 64;
    fv = int'(plane_coordinate(packet, plane, 1)) % 64;
    if (v >= extent(geometry, plane, 1) - 1) begin
      v = extent(geometry, plane, 1) - 2;
      fv = 64;
    end

    du = corner % 2;
    dv = corner / 2;
    place = texel_place(geometry, plane, u + du, v + dv);
    place.weight = 13'((du != 0 ? fu : 64 - fu) * (dv != 0 ? fv : 64 - fv));
    return place;
  endfunction

  // round half to even after an arithmetic right shift
  function automatic longint round_shift(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient += 1;
    end
    return quotient;
  endfunction

  function automatic logic [7:0] saturate8(longint value, longint low);
    if (value > 127) begin
      return 8'd127;
    end
    if (value < low) begin
      return 8'(low);
    end
    return 8'(value);
  endfunction

  // feature of one query from its 12 corners, plane 0 first
  function automatic logic [127:0] blend_feature(logic [11:0][127:0] texels, logic [11:0][12:0] weights);
    logic [127:0] feature;
    for (int c = 0; c < CHANNELS; c++) begin
      longint sum;
      sum = 0;
      for (int k = 0; k < 12; k++) begin
        sum += longint'($signed(texels[k][8*c +: 8])) * longint'(weights[k]);
      end
      feature[8*c +: 8] = saturate8(round_shift(sum, 12), -128);
    end
    return feature;
  endfunction

  // weights as the lanes take them from the rows
  function automatic logic signed [7:0] layer_weight(mlp_config_t config_state, int layer, int output_index, int input_index);
    int mac;
    int step;
    int lane;
    mac = input_index * OUTPUTS + output_index;
    step = mac / GROUP_LANES;
    lane = mac % GROUP_LANES;
    if (layer == 0) begin
      return config_state.rows[step][8*lane +: 8];
    end
    return config_state.rows[(step + LAYER_TWO_ROW_OFFSET) % SLOT_CYCLES][128 + 8*lane +: 8];
  endfunction

  // both layers and the argmax, returned as {class, logit}
  function automatic logic [35:0] classify(logic [127:0] feature, mlp_config_t config_state);
    logic signed [31:0] accumulator [OUTPUTS];
    logic [7:0] hidden [OUTPUTS];
    int best;

    for (int o = 0; o < OUTPUTS; o++) begin
      accumulator[o] = config_state.bias1[o];
      for (int i = 0; i < CHANNELS; i++) begin
        accumulator[o] += int'($signed(feature[8*i +: 8])) * int'(layer_weight(config_state, 0, o, i));
      end
      hidden[o] = saturate8(round_shift(longint'(accumulator[o]), int'(config_state.shift)), 0);
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      accumulator[o] = config_state.bias2[o];
      for (int i = 0; i < OUTPUTS; i++) begin
        accumulator[o] += int'(hidden[i]) * int'(layer_weight(config_state, 1, o, i));
      end
    end

    best = 0;
    for (int o = 1; o < OUTPUTS; o++) begin
      if (accumulator[o] > accumulator[best]) begin
        best = o;
      end
    end
    return {4'(best), accumulator[best]};
  endfunction

  function automatic logic [63:0] result_word(logic [63:0] packet, logic [35:0] class_logit);
    return {packet[51:36], 12'b0, class_logit};
  endfunction

endpackage
