module rast_input
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset,
  input  logic               lanes_reset,
  input  logic               scan_en,
  input  logic [2:0]         engine_id,

  input  logic               setup_valid,
  input  logic [SETUP_W-1:0] setup_data,
  output logic               setup_ready,

  input  logic               core_idle,
  input  logic               table_read,
  input  logic               work_low,

  output logic               triangle_valid,
  output rast_triangle_t     triangle,
  input  logic               triangle_take,

  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [63:0]        write_data
);

  logic               skid_valid;
  logic [SETUP_W-1:0] skid;
  logic               accept;
  logic               skid_clk;

  logic [3:0]         kind;
  logic               is_triangle;
  logic               is_config;
  logic               box_ok;
  logic               table_write;
  logic               skid_leave;
  logic               decode_load;
  logic               decode_clk;

  logic               samples4;
  logic [3:0]         draw_rate;
  logic [1:0]         combiner;

  logic [1:0]         column_phase;
  logic               row_phase;
  logic [11:0]        x0;
  logic [11:0]        x1;
  logic [10:0]        y0;
  logic [10:0]        y1;
  logic [7:0]         tx_low;
  logic [7:0]         tx_high;
  logic [6:0]         ty_low;
  logic [6:0]         ty_high;
  logic [6:0]         u_first;
  logic [6:0]         u_last;
  logic [6:0]         v_first;
  logic [6:0]         v_last;
  logic [7:0]         tx_first;
  logic [6:0]         ty_first;
  rast_triangle_t     decoded;
  logic [$bits(rast_triangle_t)-1:0] triangle_n;

  // skid register
  assign accept = setup_valid & setup_ready;

  rast_icg u_skid_icg (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= setup_data;
  end

  // packet kind
  assign kind = skid[PKT_TYPE_LSB +: 4];
  assign is_triangle = kind == PKT_TRIANGLE;
  assign is_config = kind == PKT_CONFIG;
  assign box_ok = (skid[TRI_X1_LSB +: 12] >= skid[TRI_X0_LSB +: 12]) &&
                  (skid[TRI_Y1_LSB +: 11] >= skid[TRI_Y0_LSB +: 11]);
  assign table_write = is_config && skid[CFG_WRITE] && (skid[CFG_ADDR_LSB +: CFG_ADDR_W] < 12'd256);

  // A table write waits here until every earlier triangle has finished its
  // reads, the last of which is issued a cycle after the walker goes idle.
  always_comb begin
    skid_leave = 1'b1;
    if (is_triangle && box_ok) begin
      skid_leave = !triangle_valid || triangle_take;
    end else if (table_write) begin
      skid_leave = !triangle_valid && core_idle && !table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end else if (skid_leave) begin
      skid_valid <= 1'b0;
    end
  end

  // table write
  assign write_en = skid_valid && table_write && !triangle_valid && core_idle && !table_read;
  assign write_addr = skid[CFG_ADDR_LSB +: 8];
  assign write_data = skid[CFG_DATA_LSB +: 64];

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      samples4 <= 1'b0;
      draw_rate <= RATE_1X1;
      combiner <= COMB_KEEP;
    end else if (skid_valid && is_config && skid_leave) begin
      if (skid[CFG_SET_SAMPLES]) begin
        samples4 <= skid[CFG_SAMPLES4];
      end
      if (skid[CFG_SET_RATE]) begin
        draw_rate <= skid[CFG_RATE_LSB +: 4];
      end
      if (skid[CFG_SET_COMBINER]) begin
        combiner <= skid[CFG_COMBINER_LSB +: 2];
      end
    end
  end

  // first and last owned tile of the box
  assign column_phase = engine_id[1:0];
  assign row_phase = engine_id[2];
  assign x0 = skid[TRI_X0_LSB +: 12];
  assign x1 = skid[TRI_X1_LSB +: 12];
  assign y0 = skid[TRI_Y0_LSB +: 11];
  assign y1 = skid[TRI_Y1_LSB +: 11];
  assign tx_low = x0[11:4];
  assign tx_high = x1[11:4];
  assign ty_low = y0[10:4];
  assign ty_high = y1[10:4];

  assign u_first = 7'(({1'b0, tx_low} + 9'd3 - {7'd0, column_phase}) >> 2);
  assign u_last = 7'(({1'b0, tx_high} - {7'd0, column_phase}) >> 2);
  assign v_first = 7'(({1'b0, ty_low} + 8'd1 - {7'd0, row_phase}) >> 1);
  assign v_last = 7'(({1'b0, ty_high} - {7'd0, row_phase}) >> 1);
  assign tx_first = {u_first[5:0], column_phase};
  assign ty_first = {v_first[5:0], row_phase};

  // decoded triangle
  assign decode_load = skid_valid && is_triangle && box_ok && skid_leave;

  rast_icg u_decode_icg (
    .clk        (clk),
    .enable     (decode_load),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      decoded.a[i] = skid[TRI_EDGE_LSB + TRI_EDGE_STRIDE * i + TRI_EDGE_A_OFS +: 24];
      decoded.b[i] = skid[TRI_EDGE_LSB + TRI_EDGE_STRIDE * i + TRI_EDGE_B_OFS +: 24];
      decoded.c[i] = skid[TRI_EDGE_LSB + TRI_EDGE_STRIDE * i + TRI_EDGE_C_OFS +: 48];
    end
    decoded.z0 = skid[TRI_Z0_LSB +: 48];
    decoded.dzx = skid[TRI_DZX_LSB +: 32];
    decoded.dzy = skid[TRI_DZY_LSB +: 32];
    decoded.tag = skid[TRI_TAG_LSB +: 16];
    decoded.samples4 = samples4;
    decoded.rate = draw_rate;
    decoded.combiner = combiner;
    decoded.owned = (tx_high >= {6'd0, column_phase}) && (u_first <= u_last) &&
                    (ty_high >= {6'd0, row_phase}) && (v_first <= v_last);
    decoded.tx_first = tx_first;
    decoded.ty_first = ty_first;
    decoded.u_span = 6'(u_last - u_first);
    decoded.v_span = 6'(v_last - v_first);
    decoded.x_first = (tx_first == tx_low) ? x0[3:0] : 4'd0;
    decoded.x_last = ({u_last[5:0], column_phase} == tx_high) ? x1[3:0] : 4'd15;
    decoded.y_first = (ty_first == ty_low) ? y0[3:0] : 4'd0;
    decoded.y_last = ({v_last[5:0], row_phase} == ty_high) ? y1[3:0] : 4'd15;
  end

  // Held inverted, so that the skid's inverting flop outputs load it
  // directly and its own hand the true triangle to the prep.
  always_ff @(posedge decode_clk) begin
    triangle_n <= ~decoded;
  end

  assign triangle = ~triangle_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      triangle_valid <= 1'b0;
    end else if (decode_load) begin
      triangle_valid <= 1'b1;
    end else if (triangle_take) begin
      triangle_valid <= 1'b0;
    end
  end

  // A packet is taken only when nothing waits ahead of the walker and the
  // issue work already queued still lets its first tile out on time. One
  // transfer at a time, so the next ready waits for the skid to drain.
  always_ff @(posedge clk) begin
    setup_ready <= rst_n && !reset && !lanes_reset && !accept &&
                   !skid_valid && !triangle_valid && core_idle && work_low;
  end

endmodule
