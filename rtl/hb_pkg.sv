package hb_pkg;

  // MLP sizing
  localparam int LANES = 32;
  localparam int GROUP_LANES = LANES / 2;
  localparam int SLOT_CYCLES = (512 + LANES - 1) / LANES;
  localparam int L2_ROW_OFFSET = 2;
  localparam int CHANNELS = 16;
  localparam int OUTPUTS = 16;

  // packet kinds
  localparam logic [3:0] KIND_QUERY = 4'd1;
  localparam logic [3:0] KIND_WEIGHT = 4'd2;
  localparam logic [3:0] KIND_BIAS = 4'd3;
  localparam logic [3:0] KIND_SHIFT = 4'd4;
  localparam logic [3:0] KIND_GEOMETRY = 4'd5;
  localparam logic [3:0] KIND_TILE = 4'd6;

  // geometry of one plane in a tile buffer
  typedef struct packed {
    logic [6:0] u_extent;
    logic [6:0] v_extent;
    logic [5:0] pitch;
    logic [7:0] base;
  } plane_geom_t;

  // geometry of one tile set, planes top, front, side
  typedef struct packed {
    plane_geom_t side;
    plane_geom_t front;
    plane_geom_t top;
  } tile_geom_t;

endpackage
