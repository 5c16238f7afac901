module rast_lane_depth
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   root_clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   tile_valid,
  input  logic [DEPTH_W-1:0]     tile_depth,
  input  logic [3:0]             tile_rate,
  // edge fields go to the edge stage
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_triangle_t         triangle,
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
  logic [1:0][38:0]             base_start;
  logic [1:0][38:0]             base;
  logic [3:0][1:0]              column_start;
  logic [7:0][1:0]              row_start;
  logic [3:0][1:0]              column;
  logic [7:0][1:0]              row;
  logic [31:0]                  dzx;
  logic [31:0]                  dzy;
  logic [33:0]                  dzx3;
  logic [33:0]                  dzy3;
  logic [7:0][1:0][38:0]        total_next;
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

  function automatic logic [38:0] slope_multiple(input logic [1:0] count, input logic [31:0] slope, input logic [33:0] slope3);
    logic [38:0] single;
    single = {{7{slope[31]}}, slope};
    case (count)
      2'd1: slope_multiple = single;
      2'd2: slope_multiple = single << 1;
      2'd3: slope_multiple = {{5{slope3[33]}}, slope3};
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

  // high part after a carry of -1, 0 and +1, judged with one more bit: the
  // greatest corner's rounding up can carry 2^47 - 1 up to 2^47, which is
  // large, not negative. The least corner is rounded down from a value of at
  // least -(2^47 - 1), so its carry of -1 never passes -2^47.
  always_comb begin
    logic [10:0] high;
    high = tile_depth[47:37];
    negative_start[0] = high[10] ^ !(|high[9:0]);
    negative_start[1] = high[10];
    negative_start[2] = high[10] && !(&high[9:0]);
    zero_start[0] = (high == 11'd1);
    zero_start[1] = (high == 11'd0);
    zero_start[2] = (&high);
  end

  // least and greatest corner of the first coarse pixel from the slope
  // signs, so that the slots add only their own column and row
  always_comb begin
    logic [1:0]  width_log;
    logic [1:0]  height_log;
    logic [38:0] corner;
    logic [38:0] x_span;
    logic [38:0] y_span;
    logic [38:0] x_least;
    logic [38:0] x_greatest;
    logic [38:0] y_least;
    logic [38:0] y_greatest;
    width_log = tile_rate[3:2];
    height_log = tile_rate[1:0];
    corner = {{2{triangle.depth_base[36]}}, triangle.depth_base};
    x_span = {{7{triangle.dzx[31]}}, triangle.dzx} << width_log;
    y_span = {{7{triangle.dzy[31]}}, triangle.dzy} << height_log;
    x_least = triangle.dzx[31] ? x_span : '0;
    x_greatest = triangle.dzx[31] ? '0 : x_span;
    y_least = triangle.dzy[31] ? y_span : '0;
    y_greatest = triangle.dzy[31] ? '0 : y_span;
    base_start[0] = {2'b00, tile_depth[36:0]} + corner + x_least + y_least;
    base_start[1] = 39'd255 + {2'b00, tile_depth[36:0]} + corner + x_greatest + y_greatest;
  end

  // column and row of each slot's coarse pixel, in pixels; slots past the
  // rate's coarse pixels are never sent, so their rows may wrap
  always_comb begin
    logic [1:0] width_log;
    logic [1:0] height_log;
    width_log = tile_rate[3:2];
    height_log = tile_rate[1:0];
    for (int slot = 0; slot < 4; slot++) begin
      column_start[slot] = width_log[1] ? 2'd0 : width_log[0] ? {slot[0], 1'b0} : 2'(slot);
    end
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] coarse_row;
      coarse_row = width_log[1] ? 3'(slot) : width_log[0] ? 3'(slot >> 1) : 3'(slot >> 2);
      row_start[slot] = 2'(coarse_row << height_log);
    end
  end

  rast_icg u_start_gate (
    .clk        (root_clk),
    .enable     (tile_valid),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    base <= base_start;
    column <= column_start;
    row <= row_start;
    dzx <= triangle.dzx;
    dzy <= triangle.dzy;
    dzx3 <= triangle.dzx3;
    dzy3 <= triangle.dzy3;
    negative_first <= negative_start;
    zero_first <= zero_start;
  end

  // slot corners, then the second pass two rows down. As in the edge stage,
  // first_valid alone picks the operands whenever the gate is open.
  assign second_full = (rate == RATE_1X1);

  always_comb begin
    logic [38:0] pass_offset;
    pass_offset = {{6{dzy[31]}}, dzy, 1'b0};
    for (int slot = 0; slot < 8; slot++) begin
      for (int bound = 0; bound < 2; bound++) begin
        total_next[slot][bound] = (first_valid ? base[bound] : total[slot][bound])
                                + (first_valid ? slope_multiple(column[slot % 4], dzx, dzx3) : pass_offset)
                                + (first_valid ? slope_multiple(row[slot], dzy, dzy3) : '0);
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
    total <= total_next;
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
