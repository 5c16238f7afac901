module rast_prep
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic [2:0]     engine_id,

  input  logic           triangle_valid,
  input  rast_triangle_t triangle,
  output logic           triangle_take,

  output logic           prepared_valid,
  output rast_prepared_t prepared,
  output logic [15:0]    prepared_tag,
  output logic           prepared_samples4,
  output logic [LANES-1:0] prepared_lanes,
  input  logic           prepared_take,

  output logic           busy
);

  logic [1:0]      column_phase;
  logic            row_phase;

  logic [7:0]      tx_low;
  logic [7:0]      tx_high;
  logic [6:0]      ty_low;
  logic [6:0]      ty_high;
  logic [6:0]      u_first;
  logic [6:0]      u_last;
  logic [6:0]      v_first;
  logic [6:0]      v_last;
  logic            column_owned;
  logic            row_owned;
  logic [7:0]      tx_first;
  logic [6:0]      ty_first;

  logic            first_valid;
  logic            first_load;
  logic            first_clk;
  logic            second_load;
  logic            second_clk;

  // stage 1 registers
  logic [2:0][31:0] first_a_product;
  logic [2:0][31:0] first_b_product;
  logic [2:0][24:0] first_reach;
  logic [2:0][47:0] first_c;
  logic [2:0][23:0] first_a;
  logic [2:0][23:0] first_b;
  logic [47:0]      first_z0;
  logic [39:0]      first_zx_product;
  logic [39:0]      first_zy_product;
  logic [31:0]      first_dzx;
  logic [31:0]      first_dzy;
  logic [15:0]      first_tag;
  logic             first_samples4;
  logic [3:0]       first_rate;
  logic [1:0]       first_combiner;
  logic [5:0]       first_u;
  logic [5:0]       first_v;
  logic [5:0]       first_u_span;
  logic [5:0]       first_v_span;
  logic [3:0]       first_x_first;
  logic [3:0]       first_x_last;
  logic [3:0]       first_y_first;
  logic [3:0]       first_y_last;

  logic [3:0]       column_lanes;
  logic [3:0]       row_lanes;

  assign column_phase = engine_id[1:0];
  assign row_phase = engine_id[2];

  // first and last owned tile of the box
  assign tx_low = triangle.x0[11:4];
  assign tx_high = triangle.x1[11:4];
  assign ty_low = triangle.y0[10:4];
  assign ty_high = triangle.y1[10:4];

  assign u_first = 7'(({1'b0, tx_low} + 9'd3 - {7'd0, column_phase}) >> 2);
  assign u_last = 7'(({1'b0, tx_high} - {7'd0, column_phase}) >> 2);
  assign v_first = 7'(({1'b0, ty_low} + 8'd1 - {7'd0, row_phase}) >> 1);
  assign v_last = 7'(({1'b0, ty_high} - {7'd0, row_phase}) >> 1);

  assign column_owned = (tx_high >= {6'd0, column_phase}) && (u_first <= u_last);
  assign row_owned = (ty_high >= {6'd0, row_phase}) && (v_first <= v_last);

  assign tx_first = {u_first[5:0], column_phase};
  assign ty_first = {v_first[5:0], row_phase};

  // stage 1: products at the first tile
  assign first_load = triangle_valid && (!first_valid || second_load);
  assign triangle_take = first_load;

  rast_icg u_first_icg (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int i = 0; i < 3; i++) begin
      first_a_product[i] <= {{8{triangle.a[i][23]}}, triangle.a[i]} * {24'd0, tx_first};
      first_b_product[i] <= {{8{triangle.b[i][23]}}, triangle.b[i]} * {25'd0, ty_first};
      first_reach[i] <= (triangle.a[i][23] ? 25'd0 : {1'b0, triangle.a[i]}) +
                        (triangle.b[i][23] ? 25'd0 : {1'b0, triangle.b[i]});
      first_c[i] <= triangle.c[i];
      first_a[i] <= triangle.a[i];
      first_b[i] <= triangle.b[i];
    end
    first_z0 <= triangle.z0;
    first_zx_product <= {{8{triangle.dzx[31]}}, triangle.dzx} * {32'd0, tx_first};
    first_zy_product <= {{8{triangle.dzy[31]}}, triangle.dzy} * {33'd0, ty_first};
    first_dzx <= triangle.dzx;
    first_dzy <= triangle.dzy;
    first_tag <= triangle.tag;
    first_samples4 <= triangle.samples4;
    first_rate <= triangle.rate;
    first_combiner <= triangle.combiner;
    first_u <= u_first[5:0];
    first_v <= v_first[5:0];
    first_u_span <= 6'(u_last - u_first);
    first_v_span <= 6'(v_last - v_first);
    first_x_first <= (tx_first == tx_low) ? triangle.x0[3:0] : 4'd0;
    first_x_last <= ({u_last[5:0], column_phase} == tx_high) ? triangle.x1[3:0] : 4'd15;
    first_y_first <= (ty_first == ty_low) ? triangle.y0[3:0] : 4'd0;
    first_y_last <= ({v_last[5:0], row_phase} == ty_high) ? triangle.y1[3:0] : 4'd15;
  end

  // a box without an owned tile ends here
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (first_load) begin
      first_valid <= column_owned && row_owned;
    end else if (second_load) begin
      first_valid <= 1'b0;
    end
  end

  // stage 2: corner values and depth at the first tile
  assign second_load = first_valid && (!prepared_valid || prepared_take);

  rast_icg u_second_icg (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  // lanes reached by the box in some owned tile
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (first_u_span == 6'd0) begin
        column_lanes[b] = (2'(b) >= first_x_first[3:2]) && (2'(b) <= first_x_last[3:2]);
      end else begin
        column_lanes[b] = (first_u_span != 6'd1) || (2'(b) >= first_x_first[3:2]) || (2'(b) <= first_x_last[3:2]);
      end
      if (first_v_span == 6'd0) begin
        row_lanes[b] = (2'(b) >= first_y_first[3:2]) && (2'(b) <= first_y_last[3:2]);
      end else begin
        row_lanes[b] = (first_v_span != 6'd1) || (2'(b) >= first_y_first[3:2]) || (2'(b) <= first_y_last[3:2]);
      end
    end
  end

  always_ff @(posedge second_clk) begin
    for (int i = 0; i < 3; i++) begin
      prepared.corner[i] <= first_c[i] +
                            {{4{first_a_product[i][31]}}, first_a_product[i], 12'd0} +
                            {{4{first_b_product[i][31]}}, first_b_product[i], 12'd0} +
                            {11'd0, first_reach[i], 12'd0};
      prepared.a[i] <= first_a[i];
      prepared.b[i] <= first_b[i];
      prepared.reach[i] <= first_reach[i];
    end
    prepared.depth <= first_z0 +
                      {{4{first_zx_product[39]}}, first_zx_product, 4'd0} +
                      {{4{first_zy_product[39]}}, first_zy_product, 4'd0};
    prepared.dzx <= first_dzx;
    prepared.dzy <= first_dzy;
    prepared_tag <= first_tag;
    prepared_samples4 <= first_samples4;
    prepared.rate <= first_rate;
    prepared.combiner <= first_combiner;
    prepared.u_first <= first_u;
    prepared.v_first <= first_v;
    prepared.u_span <= first_u_span;
    prepared.v_span <= first_v_span;
    prepared.x_first <= first_x_first;
    prepared.x_last <= first_x_last;
    prepared.y_first <= first_y_first;
    prepared.y_last <= first_y_last;
    for (int k = 0; k < LANES; k++) begin
      prepared_lanes[k] <= column_lanes[k % 4] && row_lanes[k / 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_valid <= 1'b0;
    end else if (second_load) begin
      prepared_valid <= 1'b1;
    end else if (prepared_take) begin
      prepared_valid <= 1'b0;
    end
  end

  assign busy = first_valid || prepared_valid;

endmodule
