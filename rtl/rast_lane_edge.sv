module rast_lane_edge
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  root_clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic [3:0]            lane_id,
  input  logic                  tile_valid,
  input  logic [2:0][43:0]      tile_edge,
  input  logic [7:0]            tile_x,
  input  logic [6:0]            tile_y,
  input  logic [3:0]            tile_rate,
  input  logic [3:0]            column_first,
  input  logic [3:0]            column_last,
  input  logic [3:0]            row_first,
  input  logic [3:0]            row_last,
  input  logic                  tile_first,
  // depth fields go to the depth stage
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_triangle_t        triangle,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  first_valid,
  output logic                  second_valid,
  output logic [7:0]            header_x,
  output logic [6:0]            header_y,
  output logic [3:0]            header_rate,
  output logic                  header_first,
  output logic [TAG_W-1:0]      header_tag,
  output logic                  header_samples4,
  output logic [31:0]           coverage_upper,
  output logic [31:0]           coverage_lower
);

  // one pass tests two pixel rows of four samples against three edges
  localparam int PASS_PIXELS = SAMPLE_TESTS / 4;
  localparam int PASS_ROWS = PASS_PIXELS / 4;

  logic                               start_clk;
  logic                               pixel_clk;
  logic                               upper_clk;
  logic                               lower_clk;
  logic [1:0]                         block_x;
  logic [1:0]                         block_y;
  logic [2:0][PASS_PIXELS-1:0][33:0]  pixel_next;
  logic [2:0][PASS_PIXELS-1:0][33:0]  pixel;
  logic [2:0][3:0][28:0]              sample_start;
  logic [2:0][3:0][28:0]              sample;
  logic [2:0][23:0]                   pass_b;
  logic [2:0]                         sign_start;
  logic [2:0]                         sign_up_start;
  logic [2:0]                         sign_down_start;
  logic [2:0]                         sign;
  logic [2:0]                         sign_up;
  logic [2:0]                         sign_down;
  logic [3:0]                         column_inside_start;
  logic [3:0]                         row_inside_start;
  logic [3:0]                         column_inside;
  logic [3:0]                         row_inside;
  logic [PASS_ROWS-1:0]               pass_rows;
  logic [3:0]                         sample_enable;
  logic [SAMPLE_TESTS-1:0]            covered;

  assign block_x = lane_id[1:0];
  assign block_y = lane_id[3:2];

  // tile valids
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= tile_valid;
      second_valid <= first_valid;
    end
  end

  // high part of the block base, kept as signs
  always_comb begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      logic [11:0] high;
      high = tile_edge[edge_index][43:32];
      sign_start[edge_index] = high[11];
      sign_up_start[edge_index] = high[11] ^ (&high[10:0]);
      sign_down_start[edge_index] = high[11] ^ !(|high[10:0]);
    end
  end

  // sample offsets inside the pixel
  always_comb begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      logic [28:0] a;
      logic [28:0] b;
      a = {{5{triangle.a[edge_index][23]}}, triangle.a[edge_index]};
      b = {{5{triangle.b[edge_index][23]}}, triangle.b[edge_index]};
      if (triangle.samples4) begin
        sample_start[edge_index][0] = (a << 2) + (a << 1) + (b << 1);
      end else begin
        sample_start[edge_index][0] = (a << 3) + (b << 3);
      end
      sample_start[edge_index][1] = (a << 4) - (a << 1) + (b << 2) + (b << 1);
      sample_start[edge_index][2] = (a << 1) + (b << 3) + (b << 1);
      sample_start[edge_index][3] = (a << 3) + (a << 1) + (b << 4) - (b << 1);
    end
  end

  // box inside the block
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [3:0] column;
      logic [3:0] row;
      column = {block_x, 2'(index)};
      row = {block_y, 2'(index)};
      column_inside_start[index] = (column >= column_first) && (column <= column_last);
      row_inside_start[index] = (row >= row_first) && (row <= row_last);
    end
  end

  rast_icg u_start_gate (
    .clk        (root_clk),
    .enable     (tile_valid),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    sample <= sample_start;
    sign <= sign_start;
    sign_up <= sign_up_start;
    sign_down <= sign_down_start;
    column_inside <= column_inside_start;
    row_inside <= row_inside_start;
    pass_b <= triangle.b;
    header_x <= tile_x;
    header_y <= tile_y;
    header_rate <= tile_rate;
    header_first <= tile_first;
    header_tag <= triangle.tag;
    header_samples4 <= triangle.samples4;
  end

  // pixel rows from the low part of the block base, then stepped down by one
  // pass. The tile beats are at least two cycles apart, so first_valid alone
  // picks the step whenever the gate is open.
  always_comb begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      logic [33:0] low;
      logic [33:0] row_offset;
      logic [33:0] pass_offset;
      low = {2'b00, tile_edge[edge_index][31:0]};
      row_offset = {{6{triangle.b[edge_index][23]}}, triangle.b[edge_index], 4'b0000};
      pass_offset = {{5{pass_b[edge_index][23]}}, pass_b[edge_index], 5'b00000};
      for (int pixel_index = 0; pixel_index < PASS_PIXELS; pixel_index++) begin
        logic [33:0] column_offset;
        column_offset = {triangle.offset[edge_index][pixel_index % 4][32], triangle.offset[edge_index][pixel_index % 4]};
        pixel_next[edge_index][pixel_index] = (first_valid ? pixel[edge_index][pixel_index] : low)
                                            + (first_valid ? pass_offset : column_offset)
                                            + (first_valid || pixel_index < 4 ? '0 : row_offset);
      end
    end
  end

  rast_icg u_pixel_gate (
    .clk        (root_clk),
    .enable     (tile_valid || first_valid),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= pixel_next;
  end

  // sample tests
  assign pass_rows = second_valid ? row_inside[3:2] : row_inside[1:0];
  assign sample_enable = header_samples4 ? 4'b1111 : 4'b0001;

  always_comb begin
    for (int pixel_index = 0; pixel_index < PASS_PIXELS; pixel_index++) begin
      for (int sample_index = 0; sample_index < 4; sample_index++) begin
        logic [2:0] outside;
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
          logic [1:0] carry;
          carry = 2'((pixel[edge_index][pixel_index] + {{5{sample[edge_index][sample_index][28]}}, sample[edge_index][sample_index]}) >> 32);
          if (carry[1]) begin
            outside[edge_index] = sign_down[edge_index];
          end else if (carry[0]) begin
            outside[edge_index] = sign_up[edge_index];
          end else begin
            outside[edge_index] = sign[edge_index];
          end
        end
        covered[4*pixel_index + sample_index] = !(|outside)
                                             && column_inside[pixel_index % 4]
                                             && pass_rows[pixel_index / 4]
                                             && sample_enable[sample_index];
      end
    end
  end

  rast_icg u_upper_gate (
    .clk        (root_clk),
    .enable     (first_valid),
    .test_enable(scan_en),
    .gated_clk  (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    coverage_upper <= covered;
  end

  rast_icg u_lower_gate (
    .clk        (root_clk),
    .enable     (second_valid),
    .test_enable(scan_en),
    .gated_clk  (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    coverage_lower <= covered;
  end

endmodule
