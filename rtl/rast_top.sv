module rast_top
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              engine_id,

  input  logic                    setup_valid,
  input  logic [SETUP_W-1:0]      setup_data,
  output logic                    setup_ready,

  output logic [LANES-1:0]        pack_valid,
  output logic [LANES*PACK_W-1:0] pack_data,
  input  logic [LANES-1:0]        pack_ready,

  input  logic                    attr_in_valid,
  input  logic [ATTR_W-1:0]       attr_in_data,
  output logic                    attr_out_valid,
  output logic [ATTR_W-1:0]       attr_out_data,

  input  logic                    scan_en,
  input  logic [31:0]             scan_in,
  output logic [31:0]             scan_out
);

  logic                  reset_n_q;
  logic                  strip_reset_n_q;
  logic                  lanes_reset_n_q;
  logic                  reset;
  logic                  lanes_reset;
  logic [2:0]            engine_id_q;

  rast_triangle_t        triangle;
  logic                  triangle_valid;
  logic                  triangle_take;
  logic                  write_en;
  logic [7:0]            write_addr;
  logic [63:0]           write_data;

  rast_prepared_t        prepared;
  logic [15:0]           prepared_tag;
  logic                  prepared_samples4;
  logic [LANES-1:0]      prepared_lanes;
  logic [BCAST_W-1:0]    triangle_beat;
  logic                  prepared_valid;
  logic                  prep_busy;

  logic                  load;
  logic                  emit;
  logic                  read_en;
  logic [7:0]            read_addr;
  logic                  walker_busy;
  logic                  walked_valid;
  rast_walked_t          walked;

  logic                  tile_valid;
  rast_tile_t            tile;

  logic                  hold;
  logic                  triangle_space;
  logic                  work_low;
  logic [LANES-1:0]      issue_valid;
  logic [BCAST_COPIES-1:0] issue_any_valid;
  logic [BCAST_W-1:0]    issue_data;
  logic [LANES-1:0]      copy_valid;
  logic [BCAST_COPIES-1:0][BCAST_W-1:0] copy_data_n;
  logic [LANES-1:0][1:0] credit;

  logic                  attr_mid_valid;
  logic [ATTR_W-1:0]     attr_mid_data_n;

  // Reset is registered here, again in each lane's broadcast strip and once
  // more inside the lane. The last two flops mirror the strip's and the
  // lanes' own, so the top knows when the lanes' reset has ended.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    strip_reset_n_q <= reset_n_q;
    lanes_reset_n_q <= strip_reset_n_q;
  end

  assign reset = !reset_n_q;
  assign lanes_reset = !lanes_reset_n_q;

  // The strap changes only in reset, so a registered copy serves, and the
  // owned-tile logic behind it is timed from a register instead of a port.
  always_ff @(posedge clk) begin
    engine_id_q <= engine_id;
  end

  // packet input
  rast_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .lanes_reset   (lanes_reset),
    .scan_en       (scan_en),
    .engine_id     (engine_id_q),
    .setup_valid   (setup_valid),
    .setup_data    (setup_data),
    .setup_ready   (setup_ready),
    .core_idle     (!prep_busy && !walker_busy),
    .table_read    (read_en),
    .work_low      (work_low),
    .triangle_valid(triangle_valid),
    .triangle      (triangle),
    .triangle_take (triangle_take),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  // triangle preparation
  rast_prep u_prep (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .triangle_valid(triangle_valid),
    .triangle      (triangle),
    .triangle_take (triangle_take),
    .prepared_valid(prepared_valid),
    .prepared      (prepared),
    .prepared_tag  (prepared_tag),
    .prepared_samples4(prepared_samples4),
    .prepared_lanes(prepared_lanes),
    .prepared_take (load),
    .busy          (prep_busy)
  );

  // tile walk
  rast_walker u_walker (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .engine_id     (engine_id_q),
    .prepared_valid(prepared_valid),
    .prepared      (prepared),
    .load          (load),
    .hold          (hold),
    .triangle_space(triangle_space),
    .emit          (emit),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .busy          (walker_busy),
    .walked_valid  (walked_valid),
    .walked        (walked)
  );

  // tile rates
  rast_rate_table u_rate_table (
    .clk         (clk),
    .reset       (reset),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .walked_valid(walked_valid),
    .walked      (walked),
    .tile_valid  (tile_valid),
    .tile        (tile)
  );

  // triangle beat
  assign triangle_beat[BC_KIND] = 1'b1;
  assign triangle_beat[BC_A0_LSB +: 24] = prepared.a[0];
  assign triangle_beat[BC_B0_LSB +: 24] = prepared.b[0];
  assign triangle_beat[BC_A1_LSB +: 24] = prepared.a[1];
  assign triangle_beat[BC_B1_LSB +: 24] = prepared.b[1];
  assign triangle_beat[BC_A2_LSB +: 24] = prepared.a[2];
  assign triangle_beat[BC_B2_LSB +: 24] = prepared.b[2];
  assign triangle_beat[BC_DZX_LSB +: 32] = prepared.dzx;
  assign triangle_beat[BC_DZY_LSB +: 32] = prepared.dzy;
  assign triangle_beat[BC_TAG_LSB +: 16] = prepared_tag;
  assign triangle_beat[BC_SAMPLES4] = prepared_samples4;
  assign triangle_beat[BCAST_W-1:BC_SAMPLES4+1] = '0;

  // tile queue, credits and broadcast
  rast_issue u_issue (
    .clk           (clk),
    .reset         (reset),
    .lanes_reset   (lanes_reset),
    .scan_en       (scan_en),
    .emit          (emit),
    .load          (load),
    .new_triangle_beat(triangle_beat),
    .new_triangle_lanes(prepared_lanes),
    .tile_valid    (tile_valid),
    .tile          (tile),
    .credit        (credit),
    .hold          (hold),
    .triangle_space(triangle_space),
    .work_low      (work_low),
    .issue_valid   (issue_valid),
    .issue_any_valid(issue_any_valid),
    .issue_data    (issue_data)
  );

  // Each copy is placed near the middle of the array and feeds one half of
  // it, copy g rows 2g and 2g + 1 (lanes 8g to 8g + 7), so that no broadcast
  // wire runs all the way from the west region to a far lane.
  for (genvar g = 0; g < BCAST_COPIES; g++) begin : g_bcast_copy
    rast_bcast_copy u_copy (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (issue_valid[COPY_LANES*g +: COPY_LANES]),
      .in_any_valid(issue_any_valid[g]),
      .in_data   (issue_data),
      .out_valid (copy_valid[COPY_LANES*g +: COPY_LANES]),
      .out_data_n(copy_data_n[g])
    );
  end

  // lanes, each behind its own broadcast register
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic               bcast_valid;
    logic [BCAST_W-1:0] bcast_data;
    logic               lane_rst_n;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]         lane_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    rast_bcast_stage u_bcast (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (copy_valid[k]),
      .in_data_n(copy_data_n[k / COPY_LANES]),
      .out_valid(bcast_valid),
      .out_data (bcast_data),
      .lane_rst_n(lane_rst_n)
    );

    rast_lane u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n),
      .lane_id     (4'(k)),
      .bcast_wake  (copy_valid[k]),
      .bcast_valid (bcast_valid),
      .bcast_data  (bcast_data),
      .bcast_credit(credit[k]),
      .pack_valid  (pack_valid[k]),
      .pack_data   (pack_data[PACK_W*k +: PACK_W]),
      .pack_ready  (pack_ready[k]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[2*k +: 2]),
      .scan_out    (lane_scan_out)
    );
  end

  // attribute bus, inverted between the two stages
  rast_attr_stage u_attr_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (attr_in_valid),
    .in_data   (attr_in_data),
    .out_valid (attr_mid_valid),
    .out_data_n(attr_mid_data_n)
  );

  rast_attr_stage u_attr_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (attr_mid_valid),
    .in_data   (attr_mid_data_n),
    .out_valid (attr_out_valid),
    .out_data_n(attr_out_data)
  );

  // chains are stitched later
  assign scan_out = '0;

endmodule
