module rast_lane
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           lane_id,
  input  logic                 bcast_wake,
  input  logic                 bcast_valid,
  input  logic [BCAST_W-1:0]   bcast_data,
  output logic [1:0]           bcast_credit,
  output logic                 pack_valid,
  output logic [PACK_W-1:0]    pack_data,
  input  logic                 pack_ready,
  input  logic                 scan_en,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  logic                    lane_rst_n;
  logic                    reset;
  logic [3:0]              block;
  logic                    port_reset;
  logic                    wake;
  logic                    root_enable;
  logic                    root_clk;
  logic                    input_valid;
  logic                    tile_valid;
  logic [2:0][43:0]        tile_edge;
  logic [DEPTH_W-1:0]      tile_depth;
  logic [7:0]              tile_x;
  logic [6:0]              tile_y;
  logic [3:0]              tile_rate;
  logic [3:0]              column_first;
  logic [3:0]              column_last;
  logic [3:0]              row_first;
  logic [3:0]              row_last;
  logic                    tile_first;
  lane_triangle_t          triangle;
  logic                    first_valid;
  logic                    second_valid;
  logic [7:0]              header_x;
  logic [6:0]              header_y;
  logic [3:0]              header_rate;
  logic                    header_first;
  logic [TAG_W-1:0]        header_tag;
  logic                    header_samples4;
  logic [31:0]             coverage_upper;
  logic [31:0]             coverage_lower;
  logic [7:0][31:0]        ranges_upper;
  logic [7:0][31:0]        ranges_lower;
  logic                    fold_busy;
  logic                    beat_valid;
  logic [PACK_W-1:0]       beat_data;
  logic [1:0]              returned;
  logic                    out_busy;

  // always-on registers: reset and wake
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  assign reset = !lane_rst_n;

  // the port registers drop in the same cycle as the lane's reset register
  assign port_reset = reset || !rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake <= 1'b0;
    end else begin
      wake <= bcast_wake;
    end
  end

  // root clock gate
  assign root_enable = wake
                    || reset
                    || input_valid
                    || first_valid
                    || second_valid
                    || fold_busy
                    || out_busy;

  rast_icg u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  // the lane number is registered once, so that no path starts at the strap;
  // it loads while the root gate is open in reset
  always_ff @(posedge root_clk) begin
    block <= lane_id;
  end

  rast_lane_input u_input (
    .clk           (clk),
    .root_clk      (root_clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .lane_id       (block),
    .wake          (wake),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data),
    .input_valid   (input_valid),
    .tile_valid    (tile_valid),
    .tile_edge     (tile_edge),
    .tile_depth    (tile_depth),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .tile_rate     (tile_rate),
    .column_first  (column_first),
    .column_last   (column_last),
    .row_first     (row_first),
    .row_last      (row_last),
    .tile_first    (tile_first),
    .triangle      (triangle)
  );

  rast_lane_edge u_edge (
    .clk            (clk),
    .root_clk       (root_clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .lane_id        (block),
    .tile_valid     (tile_valid),
    .tile_edge      (tile_edge),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .tile_rate      (tile_rate),
    .column_first   (column_first),
    .column_last    (column_last),
    .row_first      (row_first),
    .row_last       (row_last),
    .tile_first     (tile_first),
    .triangle       (triangle),
    .first_valid    (first_valid),
    .second_valid   (second_valid),
    .header_x       (header_x),
    .header_y       (header_y),
    .header_rate    (header_rate),
    .header_first   (header_first),
    .header_tag     (header_tag),
    .header_samples4(header_samples4),
    .coverage_upper (coverage_upper),
    .coverage_lower (coverage_lower)
  );

  rast_lane_depth u_depth (
    .clk         (clk),
    .root_clk    (root_clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .tile_valid  (tile_valid),
    .tile_depth  (tile_depth),
    .tile_rate   (tile_rate),
    .triangle    (triangle),
    .first_valid (first_valid),
    .second_valid(second_valid),
    .header_rate (header_rate),
    .ranges_upper(ranges_upper),
    .ranges_lower(ranges_lower)
  );

  rast_lane_fold u_fold (
    .clk            (clk),
    .root_clk       (root_clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .first_valid    (first_valid),
    .second_valid   (second_valid),
    .header_x       (header_x),
    .header_y       (header_y),
    .header_rate    (header_rate),
    .header_first   (header_first),
    .header_tag     (header_tag),
    .header_samples4(header_samples4),
    .coverage_upper (coverage_upper),
    .coverage_lower (coverage_lower),
    .ranges_upper   (ranges_upper),
    .ranges_lower   (ranges_lower),
    .busy           (fold_busy),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .returned       (returned)
  );

  rast_lane_out u_out (
    .clk         (clk),
    .root_clk    (root_clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .port_reset  (port_reset),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .returned    (returned),
    .pack_ready  (pack_ready),
    .pack_valid  (pack_valid),
    .pack_data   (pack_data),
    .bcast_credit(bcast_credit),
    .busy        (out_busy)
  );

  assign scan_out = '0;

endmodule
