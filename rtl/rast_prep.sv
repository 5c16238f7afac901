module rast_prep
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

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

  localparam int CORNER_TERMS = 14;
  localparam int DEPTH_TERMS = 12;

  logic            first_valid;
  logic            first_load;
  logic            first_clk;
  logic            second_load;
  logic            second_clk;

  // C + A X0 + B Y0 + reach and Z0 + DZX X0 + DZY Y0, term by term
  logic [10:0]      column_bits;
  logic [9:0]       row_bits;
  logic [2:0][CORNER_TERMS-1:0][47:0] corner_terms;
  logic [2:0][47:0] corner_sum;
  logic [2:0][47:0] corner_carry;
  logic [DEPTH_TERMS-1:0][47:0] depth_terms;
  logic [47:0]      depth_sum;
  logic [47:0]      depth_carry;

  // stage 1 registers
  logic [2:0][47:0] first_corner_sum;
  logic [2:0][47:0] first_corner_carry;
  logic [2:0][24:0] first_reach;
  logic [2:0][23:0] first_a;
  logic [2:0][23:0] first_b;
  logic [47:0]      first_depth_sum;
  logic [47:0]      first_depth_carry;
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

  logic [2:0][24:0] reach;
  logic [2:0][47:0] corner_total;
  logic [47:0]      depth_total;

  logic [3:0]       column_lanes;
  logic [3:0]       row_lanes;

  // Radix-4 Booth digit of an unsigned tile count, applied to a signed
  // multiplicand. A negative digit gives the complement here, and its +1 is
  // added as a separate term.
  function automatic logic [47:0] booth_row(input logic [31:0] multiplicand,
                                            input logic [2:0] bits, input int shift);
    logic [32:0] magnitude;
    logic        one;
    logic        two;

    one = bits[0] ^ bits[1];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    magnitude = one ? {multiplicand[31], multiplicand} : two ? {multiplicand, 1'b0} : 33'd0;
    if (bits[2]) begin
      magnitude = ~magnitude;
    end
    booth_row = 48'(signed'(magnitude)) << shift;
  endfunction

  // partial products at the first tile, reduced to two words in stage 1
  assign column_bits = {2'b00, triangle.tx_first, 1'b0};
  assign row_bits = {2'b00, triangle.ty_first, 1'b0};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      corner_terms[i] = '0;
      for (int k = 0; k < 5; k++) begin
        corner_terms[i][k] = booth_row(32'(signed'(triangle.a[i])), column_bits[2 * k +: 3], 12 + 2 * k);
        corner_terms[i][12][12 + 2 * k] = column_bits[2 * k + 2];
      end
      for (int k = 0; k < 4; k++) begin
        corner_terms[i][5 + k] = booth_row(32'(signed'(triangle.b[i])), row_bits[2 * k +: 3], 12 + 2 * k);
        corner_terms[i][13][12 + 2 * k] = row_bits[2 * k + 2];
      end
      corner_terms[i][9] = triangle.c[i];
      corner_terms[i][10] = triangle.a[i][23] ? 48'd0 : {12'd0, triangle.a[i], 12'd0};
      corner_terms[i][11] = triangle.b[i][23] ? 48'd0 : {12'd0, triangle.b[i], 12'd0};
    end
    depth_terms = '0;
    for (int k = 0; k < 5; k++) begin
      depth_terms[k] = booth_row(triangle.dzx, column_bits[2 * k +: 3], 4 + 2 * k);
      depth_terms[10][4 + 2 * k] = column_bits[2 * k + 2];
    end
    for (int k = 0; k < 4; k++) begin
      depth_terms[5 + k] = booth_row(triangle.dzy, row_bits[2 * k +: 3], 4 + 2 * k);
      depth_terms[11][4 + 2 * k] = row_bits[2 * k + 2];
    end
    depth_terms[9] = triangle.z0;
  end

  for (genvar i = 0; i < 3; i++) begin : g_corner
    rast_carry_save #(.TERMS(CORNER_TERMS), .WIDTH(48)) u_tree (
      .terms(corner_terms[i]),
      .sum  (corner_sum[i]),
      .carry(corner_carry[i])
    );
  end

  rast_carry_save #(.TERMS(DEPTH_TERMS), .WIDTH(48)) u_depth_tree (
    .terms(depth_terms),
    .sum  (depth_sum),
    .carry(depth_carry)
  );

  for (genvar i = 0; i < 3; i++) begin : g_reach
    rast_adder #(.WIDTH(25)) u_reach (
      .a       (triangle.a[i][23] ? 25'd0 : {1'b0, triangle.a[i]}),
      .b       (triangle.b[i][23] ? 25'd0 : {1'b0, triangle.b[i]}),
      .carry_in(1'b0),
      .sum     (reach[i])
    );
  end

  // stage 1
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
      first_corner_sum[i] <= corner_sum[i];
      first_corner_carry[i] <= corner_carry[i];
      first_reach[i] <= reach[i];
      first_a[i] <= triangle.a[i];
      first_b[i] <= triangle.b[i];
    end
    first_depth_sum <= depth_sum;
    first_depth_carry <= depth_carry;
    first_dzx <= triangle.dzx;
    first_dzy <= triangle.dzy;
    first_tag <= triangle.tag;
    first_samples4 <= triangle.samples4;
    first_rate <= triangle.rate;
    first_combiner <= triangle.combiner;
    first_u <= triangle.tx_first[7:2];
    first_v <= triangle.ty_first[6:1];
    first_u_span <= triangle.u_span;
    first_v_span <= triangle.v_span;
    first_x_first <= triangle.x_first;
    first_x_last <= triangle.x_last;
    first_y_first <= triangle.y_first;
    first_y_last <= triangle.y_last;
  end

  // a box without an owned tile ends here
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (first_load) begin
      first_valid <= triangle.owned;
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

  for (genvar i = 0; i < 3; i++) begin : g_corner_total
    rast_adder #(.WIDTH(48)) u_total (
      .a       (first_corner_sum[i]),
      .b       (first_corner_carry[i]),
      .carry_in(1'b0),
      .sum     (corner_total[i])
    );
  end

  rast_adder #(.WIDTH(48)) u_depth_total (
    .a       (first_depth_sum),
    .b       (first_depth_carry),
    .carry_in(1'b0),
    .sum     (depth_total)
  );

  always_ff @(posedge second_clk) begin
    for (int i = 0; i < 3; i++) begin
      prepared.corner[i] <= corner_total[i];
      prepared.a[i] <= first_a[i];
      prepared.b[i] <= first_b[i];
      prepared.reach[i] <= first_reach[i];
    end
    prepared.depth <= depth_total;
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

// The two arithmetic blocks below serve the prep and the walker. They sit
// in this file because the project's file list is fixed.
/* verilator lint_off DECLFILENAME */

// Carry-save reduction of a list of words to a sum and a carry word, whose
// total equals the total of the list modulo 2^WIDTH.
module rast_carry_save #(
  parameter int TERMS = 3,
  parameter int WIDTH = 48
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  localparam int GROUPS = TERMS / 3;
  localparam int LEFT = TERMS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  if (TERMS == 1) begin : g_one
    assign sum = terms[0];
    assign carry = '0;
  end else if (TERMS == 2) begin : g_two
    assign sum = terms[0];
    assign carry = terms[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = terms[3 * g];
      assign y = terms[3 * g + 1];
      assign z = terms[3 * g + 2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) |
                        (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign next[2 * g] = x ^ y ^ z;
      assign next[2 * g + 1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_left
      assign next[2 * GROUPS + r] = terms[3 * GROUPS + r];
    end

    rast_carry_save #(.TERMS(NEXT), .WIDTH(WIDTH)) u_next (
      .terms(next),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule
// Sklansky adder. Wide additions use it in place of the flow's default
// Kogge-Stone map, which costs twice the cells for about 50 ps less delay.
module rast_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // the last level's propagate and top generate bits are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]           carry;

  assign generate_bits[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  assign generate_bits[0][0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
  assign propagate_bits[0] = a ^ b;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int LOW = ((i >> l) << l) - 1;
        assign generate_bits[l + 1][i] = generate_bits[l][i] |
                                         (propagate_bits[l][i] & generate_bits[l][LOW]);
        assign propagate_bits[l + 1][i] = propagate_bits[l][i] & propagate_bits[l][LOW];
      end else begin : g_pass
        assign generate_bits[l + 1][i] = generate_bits[l][i];
        assign propagate_bits[l + 1][i] = propagate_bits[l][i];
      end
    end
  end

  assign carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate_bits[0] ^ carry;

endmodule
/* verilator lint_on DECLFILENAME */
