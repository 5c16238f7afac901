module rast_input
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset,
  input  logic               lanes_reset,
  input  logic               scan_en,

  input  logic               setup_valid,
  input  logic [SETUP_W-1:0] setup_data,
  output logic               setup_ready,

  input  logic               core_idle,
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

  // A table write waits here until every earlier triangle has finished its reads.
  always_comb begin
    skid_leave = 1'b1;
    if (is_triangle && box_ok) begin
      skid_leave = !triangle_valid || triangle_take;
    end else if (table_write) begin
      skid_leave = !triangle_valid && core_idle;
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
  assign write_en = skid_valid && table_write && !triangle_valid && core_idle;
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

  // decoded triangle
  assign decode_load = skid_valid && is_triangle && box_ok && skid_leave;

  rast_icg u_decode_icg (
    .clk        (clk),
    .enable     (decode_load),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int i = 0; i < 3; i++) begin
      triangle.a[i] <= skid[TRI_EDGE_LSB + TRI_EDGE_STRIDE * i + TRI_EDGE_A_OFS +: 24];
      triangle.b[i] <= skid[TRI_EDGE_LSB + TRI_EDGE_STRIDE * i + TRI_EDGE_B_OFS +: 24];
      triangle.c[i] <= skid[TRI_EDGE_LSB + TRI_EDGE_STRIDE * i + TRI_EDGE_C_OFS +: 48];
    end
    triangle.z0 <= skid[TRI_Z0_LSB +: 48];
    triangle.dzx <= skid[TRI_DZX_LSB +: 32];
    triangle.dzy <= skid[TRI_DZY_LSB +: 32];
    triangle.tag <= skid[TRI_TAG_LSB +: 16];
    triangle.x0 <= skid[TRI_X0_LSB +: 12];
    triangle.x1 <= skid[TRI_X1_LSB +: 12];
    triangle.y0 <= skid[TRI_Y0_LSB +: 11];
    triangle.y1 <= skid[TRI_Y1_LSB +: 11];
    triangle.samples4 <= samples4;
    triangle.rate <= draw_rate;
    triangle.combiner <= combiner;
  end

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
