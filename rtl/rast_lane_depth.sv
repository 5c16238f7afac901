module rast_lane_depth
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   root_clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   tile_valid,
  input  logic [DEPTH_W-1:0]     tile_depth,
  // each stage reads its own fields of the triangle buffer
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_triangle_t         triangle,
  input  lane_triangle_t         late_triangle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   first_valid,
  input  logic                   second_valid,
  input  logic [3:0]             header_rate,
  output logic [7:0][31:0]       ranges_upper,
  output logic [7:0][31:0]       ranges_lower
);

  // corners are summed as a 37-bit low part with carries of -1, 0 or +1
  // into the high part of the tile's depth
  logic                         start_clk;
  logic                         total_clk;
  logic                         rate_clk;
  logic                         upper_clk;
  logic                         lower_clk;
  logic                         lower_valid;
  logic                         second_full;
  logic [38:0]                  base_start;
  logic [38:0]                  base;
  logic [7:0][1:0][38:0]        total_start;
  logic [7:0][1:0][38:0]        total_step;
  logic [7:0][1:0][38:0]        total;
  logic [2:0]                   negative_start;
  logic [2:0]                   zero_start;
  logic [2:0]                   negative_first;
  logic [2:0]                   zero_first;
  logic [2:0]                   negative;
  logic [2:0]                   zero;
  logic [3:0]                   rate;
  logic [7:0][31:0]             ranges;
  logic [7:0]                   slot_enable;

  function automatic logic [38:0] slope_multiple(input logic [2:0] count, input logic [31:0] slope, input logic [33:0] slope3);
    logic [38:0] single;
    single = {{7{slope[31]}}, slope};
    case (count)
      3'd1: slope_multiple = single;
      3'd2: slope_multiple = single << 1;
      3'd3: slope_multiple = {{5{slope3[33]}}, slope3};
      3'd4: slope_multiple = single << 2;
      default: slope_multiple = '0;
    endcase
  endfunction

  // rescale a clamped corner to 16 bits, rounded down or up
  function automatic logic [15:0] depth_bound(input logic [38:8] value, input logic [2:0] high_negative, input logic [2:0] high_zero, input logic round_up);
    logic        is_negative;
    logic        is_zero;
    logic [15:0] whole;
    logic [15:0] fraction;
    logic [15:0] rescaled;
    if (value[38]) begin
      is_negative = high_negative[0];
      is_zero = high_zero[0];
    end else if (value[37]) begin
      is_negative = high_negative[2];
      is_zero = high_zero[2];
    end else begin
      is_negative = high_negative[1];
      is_zero = high_zero[1];
    end
    whole = value[31:16];
    fraction = {value[15:8], value[15:8]};
    if (round_up) begin
      rescaled = (fraction > whole) ? whole + 16'd1 : whole;
    end else begin
      rescaled = (fraction < whole) ? whole - 16'd1 : whole;
    end
    if (is_negative) begin
      depth_bound = '0;
    end else if (is_zero && !(|value[36:32])) begin
      depth_bound = rescaled;
    end else begin
      depth_bound = 16'hffff;
    end
  endfunction

  // high part after a carry of -1, 0 and +1
  always_comb begin
    logic [10:0] high;
    high = tile_depth[47:37];
    negative_start[0] = high[10] ^ !(|high[9:0]);
    negative_start[1] = high[10];
    negative_start[2] = high[10] ^ (&high[9:0]);
    zero_start[0] = (high == 11'd1);
    zero_start[1] = (high == 11'd0);
    zero_start[2] = (&high);
  end

  // block corner
  assign base_start = {2'b00, tile_depth[36:0]} + {{2{triangle.depth_base[36]}}, triangle.depth_base};

  rast_icg u_start_gate (
    .clk        (root_clk),
    .enable     (tile_valid),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    base <= base_start;
    negative_first <= negative_start;
    zero_first <= zero_start;
  end

  // least and greatest corner of each coarse pixel from the slope signs
  always_comb begin
    logic [1:0] width_log;
    logic [1:0] height_log;
    logic [2:0] width;
    logic [2:0] height;
    logic [2:0] columns;
    logic       x_descending;
    logic       y_descending;
    width_log = header_rate[3:2];
    height_log = header_rate[1:0];
    width = 3'd1 << width_log;
    height = 3'd1 << height_log;
    columns = 3'd4 >> width_log;
    x_descending = late_triangle.dzx[31];
    y_descending = late_triangle.dzy[31];
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] column;
      logic [2:0] row;
      logic [2:0] x_least;
      logic [2:0] x_greatest;
      logic [2:0] y_least;
      logic [2:0] y_greatest;
      column = (3'(slot) & (columns - 3'd1)) << width_log;
      row = (3'(slot) >> (2'd2 - width_log)) << height_log;
      x_least = column + (x_descending ? width : 3'd0);
      x_greatest = column + (x_descending ? 3'd0 : width);
      y_least = row + (y_descending ? height : 3'd0);
      y_greatest = row + (y_descending ? 3'd0 : height);
      total_start[slot][0] = base
                           + slope_multiple(x_least, late_triangle.dzx, late_triangle.dzx3)
                           + slope_multiple(y_least, late_triangle.dzy, late_triangle.dzy3);
      total_start[slot][1] = base + 39'd255
                           + slope_multiple(x_greatest, late_triangle.dzx, late_triangle.dzx3)
                           + slope_multiple(y_greatest, late_triangle.dzy, late_triangle.dzy3);
    end
  end

  // the second pass covers rows 2 and 3 of a 1x1 tile, two rows down
  assign second_full = (rate == RATE_1X1);

  always_comb begin
    logic [38:0] pass_offset;
    pass_offset = {{6{late_triangle.dzy[31]}}, late_triangle.dzy, 1'b0};
    for (int slot = 0; slot < 8; slot++) begin
      for (int bound = 0; bound < 2; bound++) begin
        total_step[slot][bound] = total[slot][bound] + pass_offset;
      end
    end
  end

  rast_icg u_total_gate (
    .clk        (root_clk),
    .enable     (first_valid || (second_valid && second_full)),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= first_valid ? total_start : total_step;
  end

  rast_icg u_rate_gate (
    .clk        (root_clk),
    .enable     (first_valid),
    .test_enable(scan_en),
    .gated_clk  (rate_clk)
  );

  // both passes convert with these, so they move on with the tile
  always_ff @(posedge rate_clk) begin
    rate <= header_rate;
    negative <= negative_first;
    zero <= zero_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= second_valid && second_full;
    end
  end

  // ranges
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      ranges[slot][15:0] = depth_bound(total[slot][0][38:8], negative, zero, 1'b0);
      ranges[slot][31:16] = depth_bound(total[slot][1][38:8], negative, zero, 1'b1);
    end
  end

  always_comb begin
    case (rate)
      RATE_1X1: slot_enable = 8'hff;
      RATE_1X2: slot_enable = 8'hff;
      RATE_2X1: slot_enable = 8'hff;
      RATE_2X2: slot_enable = 8'h0f;
      RATE_2X4: slot_enable = 8'h03;
      RATE_4X2: slot_enable = 8'h03;
      default: slot_enable = 8'h01;
    endcase
  end

  rast_icg u_upper_gate (
    .clk        (root_clk),
    .enable     (second_valid),
    .test_enable(scan_en),
    .gated_clk  (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      ranges_upper[slot] <= slot_enable[slot] ? ranges[slot] : '0;
    end
  end

  rast_icg u_lower_gate (
    .clk        (root_clk),
    .enable     (lower_valid),
    .test_enable(scan_en),
    .gated_clk  (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    ranges_lower <= ranges;
  end

endmodule
