package rast_pkg;

  // sizing
  parameter int SAMPLE_TESTS = 32;
  parameter int TILE_CYCLES = 64 / SAMPLE_TESTS;
  parameter int LANES = 16;
  parameter int LANE_BUFFER_BEATS = 12;
  parameter int LANE_TRIANGLE_HOLD = 3;

  // widths
  parameter int SETUP_W = 512;
  parameter int BCAST_W = 230;
  parameter int PACK_W = 320;
  parameter int ATTR_W = 256;
  parameter int EDGE_AB_W = 24;
  parameter int EDGE_C_W = 48;
  parameter int DEPTH_W = 48;
  parameter int SLOPE_W = 32;
  parameter int TAG_W = 16;

  // setup packet types
  parameter logic [3:0] PKT_TRIANGLE = 4'h1;
  parameter logic [3:0] PKT_CONFIG = 4'h2;

  // setup packet fields, both types
  parameter int PKT_TYPE_LSB = 0;

  // triangle packet fields
  parameter int TRI_TAG_LSB = 4;
  parameter int TRI_X0_LSB = 20;
  parameter int TRI_X1_LSB = 32;
  parameter int TRI_Y0_LSB = 44;
  parameter int TRI_Y1_LSB = 55;
  parameter int TRI_EDGE_LSB = 96;
  parameter int TRI_EDGE_STRIDE = 96;
  parameter int TRI_EDGE_A_OFS = 0;
  parameter int TRI_EDGE_B_OFS = 24;
  parameter int TRI_EDGE_C_OFS = 48;
  parameter int TRI_Z0_LSB = 384;
  parameter int TRI_DZX_LSB = 432;
  parameter int TRI_DZY_LSB = 464;

  // configuration packet fields
  parameter int CFG_SET_SAMPLES = 4;
  parameter int CFG_SAMPLES4 = 5;
  parameter int CFG_SET_RATE = 6;
  parameter int CFG_SET_COMBINER = 7;
  parameter int CFG_RATE_LSB = 8;
  parameter int CFG_COMBINER_LSB = 12;
  parameter int CFG_WRITE = 14;
  parameter int CFG_ADDR_LSB = 16;
  parameter int CFG_ADDR_W = 12;
  parameter int CFG_DATA_LSB = 64;

  // combiner codes
  parameter logic [1:0] COMB_KEEP = 2'd0;
  parameter logic [1:0] COMB_REPLACE = 2'd1;
  parameter logic [1:0] COMB_MIN = 2'd2;
  parameter logic [1:0] COMB_MAX = 2'd3;

  // rate codes: log2 width in [3:2], log2 height in [1:0]
  parameter logic [3:0] RATE_1X1 = 4'b0000;
  parameter logic [3:0] RATE_1X2 = 4'b0001;
  parameter logic [3:0] RATE_2X1 = 4'b0100;
  parameter logic [3:0] RATE_2X2 = 4'b0101;
  parameter logic [3:0] RATE_2X4 = 4'b0110;
  parameter logic [3:0] RATE_4X2 = 4'b1001;
  parameter logic [3:0] RATE_4X4 = 4'b1010;

  // broadcast beat, both kinds
  parameter int BC_KIND = 0;

  // broadcast triangle beat (kind 1)
  parameter int BC_A0_LSB = 1;
  parameter int BC_B0_LSB = 25;
  parameter int BC_A1_LSB = 49;
  parameter int BC_B1_LSB = 73;
  parameter int BC_A2_LSB = 97;
  parameter int BC_B2_LSB = 121;
  parameter int BC_DZX_LSB = 145;
  parameter int BC_DZY_LSB = 177;
  parameter int BC_TAG_LSB = 209;
  parameter int BC_SAMPLES4 = 225;

  // broadcast tile beat (kind 0)
  parameter int BC_E0_LSB = 1;
  parameter int BC_E1_LSB = 49;
  parameter int BC_E2_LSB = 97;
  parameter int BC_Z_LSB = 145;
  parameter int BC_TX_LSB = 193;
  parameter int BC_TY_LSB = 201;
  parameter int BC_RATE_LSB = 208;
  parameter int BC_XLO_LSB = 212;
  parameter int BC_XHI_LSB = 216;
  parameter int BC_YLO_LSB = 220;
  parameter int BC_YHI_LSB = 224;
  parameter int BC_FIRST = 228;

  // result beat 0 header and payload
  parameter int RES_TX_LSB = 0;
  parameter int RES_TY_LSB = 8;
  parameter int RES_RATE_LSB = 16;
  parameter int RES_SAMPLES4 = 20;
  parameter int RES_TWO_BEATS = 21;
  parameter int RES_FIRST = 22;
  parameter int RES_TAG_LSB = 24;
  parameter int RES_COVERAGE_LSB = 64;
  parameter int RES_RANGE0_LSB = 128;
  parameter int RES_RANGES_BEAT0 = 6;
  parameter int RES_RANGES_BEAT1 = 10;

  // top pipeline sizing
  parameter int TILE_QUEUE_DEPTH = 6;
  parameter int TRIANGLE_QUEUE_DEPTH = 2;
  // The new triangle's own input, preparation and walk hide seven issue
  // cycles ahead of it. An eighth, with a rate change on its first tile,
  // would put its first result at cycle 17.
  parameter int ISSUE_WORK_LIMIT = 7;
  parameter int BCAST_COPIES = 2;
  parameter int COPY_LANES = LANES / BCAST_COPIES;

  // decoded triangle, input to prep
  typedef struct packed {
    logic [2:0][23:0] a;
    logic [2:0][23:0] b;
    logic [2:0][47:0] c;
    logic [47:0] z0;
    logic [31:0] dzx;
    logic [31:0] dzy;
    logic [15:0] tag;
    logic samples4;
    logic [3:0] rate;
    logic [1:0] combiner;
    logic owned;
    logic [7:0] tx_first;
    logic [6:0] ty_first;
    logic [5:0] u_span;
    logic [5:0] v_span;
    logic [3:0] x_first;
    logic [3:0] x_last;
    logic [3:0] y_first;
    logic [3:0] y_last;
  } rast_triangle_t;

  // prepared triangle, input to the walker
  typedef struct packed {
    logic [2:0][47:0] corner;
    logic [2:0][23:0] a;
    logic [2:0][23:0] b;
    logic [2:0][24:0] reach;
    logic [47:0] depth;
    logic [31:0] dzx;
    logic [31:0] dzy;
    logic [3:0] rate;
    logic [1:0] combiner;
    logic [5:0] u_first;
    logic [5:0] v_first;
    logic [5:0] u_span;
    logic [5:0] v_span;
    logic [3:0] x_first;
    logic [3:0] x_last;
    logic [3:0] y_first;
    logic [3:0] y_last;
  } rast_prepared_t;

  // walked tile, input to the rate table and the tile queue
  typedef struct packed {
    logic [2:0][47:0] value;
    logic [47:0] depth;
    logic [7:0] tx;
    logic [6:0] ty;
    logic [3:0] x_first;
    logic [3:0] x_last;
    logic [3:0] y_first;
    logic [3:0] y_last;
    logic first;
    logic [15:0] lanes;
    logic [3:0] draw_rate;
    logic [1:0] combiner;
  } rast_walked_t;

  // queued tile, rate combined
  typedef struct packed {
    logic [2:0][47:0] value;
    logic [47:0] depth;
    logic [7:0] tx;
    logic [6:0] ty;
    logic [3:0] x_first;
    logic [3:0] x_last;
    logic [3:0] y_first;
    logic [3:0] y_last;
    logic first;
    logic [15:0] lanes;
    logic [3:0] rate;
    logic change;
  } rast_tile_t;

  // supported rate set; any other code reads as 1x1
  function automatic logic [3:0] rate_legal(input logic [3:0] code);
    case (code)
      RATE_1X2, RATE_2X1, RATE_2X2, RATE_2X4, RATE_4X2, RATE_4X4: rate_legal = code;
      default: rate_legal = RATE_1X1;
    endcase
  endfunction

  function automatic logic rate_two_beats(input logic [3:0] code);
    rate_two_beats = (code == RATE_1X1) || (code == RATE_1X2) || (code == RATE_2X1);
  endfunction

  // lane triangle buffer, precomputed for the lane's own block
  typedef struct packed {
    logic [2:0][3:0][32:0] offset;
    logic [2:0][23:0] a;
    logic [2:0][23:0] b;
    logic [36:0] depth_base;
    logic [31:0] dzx;
    logic [31:0] dzy;
    logic [33:0] dzx3;
    logic [33:0] dzy3;
    logic [TAG_W-1:0] tag;
    logic samples4;
  } lane_triangle_t;

endpackage
