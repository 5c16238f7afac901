module rast_lane_input
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   root_clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic [3:0]             lane_id,
  input  logic                   wake,
  input  logic                   bcast_valid,
  // the top bit of every beat is zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BCAST_W-1:0]     bcast_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   input_valid,
  output logic                   tile_valid,
  output logic [2:0][43:0]       tile_edge,
  output logic [DEPTH_W-1:0]     tile_depth,
  output logic [7:0]             tile_x,
  output logic [6:0]             tile_y,
  output logic [3:0]             tile_rate,
  output logic [3:0]             column_first,
  output logic [3:0]             column_last,
  output logic [3:0]             row_first,
  output logic [3:0]             row_last,
  output logic                   tile_first,
  output lane_triangle_t         triangle
);

  logic [BCAST_W-2:0] beat;
  logic               input_clk;
  logic               triangle_write;
  logic               buffer_clk;
  lane_triangle_t     prepared;
  logic [1:0]         block_x;
  logic [1:0]         block_y;

  assign block_x = lane_id[1:0];
  assign block_y = lane_id[3:2];

  // input register, clocked in the cycle that wake announced
  rast_icg u_input_gate (
    .clk        (root_clk),
    .enable     (wake),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat <= bcast_data[BCAST_W-2:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bcast_valid;
    end
  end

  assign tile_valid = input_valid && !beat[BC_KIND];
  assign triangle_write = input_valid && beat[BC_KIND];

  // tile fields
  always_comb begin
    tile_edge[0] = beat[BC_E0_LSB+4 +: 44];
    tile_edge[1] = beat[BC_E1_LSB+4 +: 44];
    tile_edge[2] = beat[BC_E2_LSB+4 +: 44];
  end

  assign tile_depth = beat[BC_Z_LSB +: DEPTH_W];
  assign tile_x = beat[BC_TX_LSB +: 8];
  assign tile_y = beat[BC_TY_LSB +: 7];
  assign tile_rate = rate_legal(beat[BC_RATE_LSB +: 4]);
  assign column_first = beat[BC_XLO_LSB +: 4];
  assign column_last = beat[BC_XHI_LSB +: 4];
  assign row_first = beat[BC_YLO_LSB +: 4];
  assign row_last = beat[BC_YHI_LSB +: 4];
  assign tile_first = beat[BC_FIRST];

  // edge offsets of the block's pixel columns, in sixteenths of a pixel
  always_comb begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      logic [23:0] a;
      logic [23:0] b;
      logic [32:0] a_wide;
      logic [32:0] b_wide;
      logic [32:0] block_x1;
      logic [32:0] block_x0;
      logic [32:0] block_y1;
      logic [32:0] block_y0;
      a = beat[BC_A0_LSB + 48*edge_index +: 24];
      b = beat[BC_B0_LSB + 48*edge_index +: 24];
      a_wide = {{9{a[23]}}, a};
      b_wide = {{9{b[23]}}, b};
      block_x1 = block_x[1] ? a_wide << 7 : '0;
      block_x0 = block_x[0] ? a_wide << 6 : '0;
      block_y1 = block_y[1] ? b_wide << 7 : '0;
      block_y0 = block_y[0] ? b_wide << 6 : '0;
      prepared.a[edge_index] = a;
      prepared.b[edge_index] = b;
      // the column terms lead, so that synthesis shares no partial sum and
      // every offset stays one carry-save tree with a single carry chain
      prepared.offset[edge_index][0] = block_x1 + block_x0 + block_y1 + block_y0;
      prepared.offset[edge_index][1] = (a_wide << 4) + block_x1 + block_x0 + block_y1 + block_y0;
      prepared.offset[edge_index][2] = (a_wide << 5) + block_x1 + block_x0 + block_y1 + block_y0;
      prepared.offset[edge_index][3] = (a_wide << 5) + (a_wide << 4) + block_x1 + block_x0 + block_y1 + block_y0;
    end
  end

  // depth slopes and the block's corner offset
  always_comb begin
    logic [31:0] dzx;
    logic [31:0] dzy;
    logic [36:0] dzx_wide;
    logic [36:0] dzy_wide;
    dzx = beat[BC_DZX_LSB +: SLOPE_W];
    dzy = beat[BC_DZY_LSB +: SLOPE_W];
    dzx_wide = {{5{dzx[31]}}, dzx};
    dzy_wide = {{5{dzy[31]}}, dzy};
    prepared.dzx = dzx;
    prepared.dzy = dzy;
    prepared.dzx3 = dzx_wide[33:0] + (dzx_wide[33:0] << 1);
    prepared.dzy3 = dzy_wide[33:0] + (dzy_wide[33:0] << 1);
    prepared.depth_base = (block_x[1] ? dzx_wide << 3 : '0)
                        + (block_x[0] ? dzx_wide << 2 : '0)
                        + (block_y[1] ? dzy_wide << 3 : '0)
                        + (block_y[0] ? dzy_wide << 2 : '0);
    prepared.tag = beat[BC_TAG_LSB +: TAG_W];
    prepared.samples4 = beat[BC_SAMPLES4];
  end

  // triangle buffer; tiles read it only in the cycle after their beat and
  // carry the fields that later stages need
  rast_icg u_buffer_gate (
    .clk        (root_clk),
    .enable     (triangle_write),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    triangle <= prepared;
  end

endmodule
