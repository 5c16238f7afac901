module rast_walker
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic [2:0]     engine_id,

  input  logic           prepared_valid,
  input  rast_prepared_t prepared,
  output logic           load,

  input  logic           hold,
  input  logic           triangle_space,

  output logic           emit,
  output logic           read_en,
  output logic [7:0]     read_addr,
  output logic           busy,

  output logic           walked_valid,
  output rast_walked_t   walked
);

  // triangle registers
  logic [2:0][26:0] a1;
  logic [2:0][26:0] a3;
  logic [2:0][26:0] a5;
  logic [2:0][26:0] a7;
  logic [2:0][23:0] b;
  logic [2:0][24:0] reach;
  logic [35:0]      z1;
  logic [35:0]      z3;
  logic [35:0]      z5;
  logic [35:0]      z7;
  logic [31:0]      dzy;
  logic [5:0]       u_first;
  logic [5:0]       u_span;
  logic [3:0]       x_first;
  logic [3:0]       x_last;
  logic [3:0]       y_first;
  logic [3:0]       y_last;
  logic [3:0]       draw_rate;
  logic [1:0]       combiner;
  logic             triangle_clk;
  logic             idle;
  logic             starting;
  logic [2:0][26:0] edge_three;
  logic [2:0][26:0] edge_five;
  logic [2:0][26:0] edge_seven;
  logic [35:0]      depth_single;
  logic [35:0]      depth_three;
  logic [35:0]      depth_five;
  logic [35:0]      depth_seven;

  // walk state
  logic [2:0][47:0] value;
  logic [2:0][47:0] next_row;
  logic [5:0]       remaining;
  logic [5:0]       u;
  logic [5:0]       v;
  logic [5:0]       rows_left;
  logic             skip_first;
  logic             column_start;
  logic             row_start;
  logic             state_clk;

  // step
  logic [2:0][8:0][26:0] multiple;
  logic [2:0][8:0][47:0] sum;
  logic [8:0]       pass;
  logic [8:0]       in_row;
  logic [8:0]       good;
  logic [7:0]       eligible;
  logic             found;
  logic [2:0]       pick;
  logic [7:0]       first_eligible;
  logic             earlier;
  logic [7:0]       advance_select;
  logic [2:0][47:0] advanced;
  logic             stop;
  logic             continue_row;
  logic [3:0]       advance;
  logic             step;
  logic             in_row_move;
  logic             emit_step;
  logic [5:0]       u_emit;
  logic             state_load;
  logic [2:0][47:0] row_base;
  logic [2:0][23:0] row_step;
  logic [2:0][47:0] row_next;

  // walked tile, first register
  logic [2:0][47:0] out_value;
  logic [2:0]       out_pick;
  logic [5:0]       out_u;
  logic [5:0]       out_v;
  logic [3:0]       out_x_first;
  logic [3:0]       out_x_last;
  logic [3:0]       out_y_first;
  logic [3:0]       out_y_last;
  logic             out_first;
  logic             out_valid;
  logic             out_clk;

  // depth follows one step behind
  logic             record_valid;
  logic             record_row;
  logic [2:0]       record_pick;
  logic [3:0]       record_advance;
  logic             record_clk;
  logic [47:0]      depth;
  logic [47:0]      depth_row;
  logic [8:0][35:0] depth_multiple;
  logic [47:0]      depth_emit;
  logic [47:0]      depth_step;
  logic [47:0]      depth_row_base;
  logic [31:0]      depth_row_step;
  logic [47:0]      depth_row_next;
  logic             depth_load;
  logic             depth_clk;

  logic             walked_clk;
  logic [2:0][47:0] walked_value;
  logic [3:0]       column_lanes;
  logic [3:0]       row_lanes;

  assign load = !busy && prepared_valid && !hold && triangle_space;

  // The wide selects take the idle state, because load waits on the queue's
  // hold. The clock gates let an idle register change only on a load. They
  // read their own copy of the state, so that busy drives only the control.
  assign starting = idle;
  assign step = busy && !hold;

  // triangle registers, loaded with the triangle
  rast_icg u_triangle_icg (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (triangle_clk)
  );

  // three, five and seven times A and DZX
  for (genvar i = 0; i < 3; i++) begin : g_edge_multiple
    logic [26:0] single;

    assign single = 27'(signed'(prepared.a[i]));

    rast_adder #(.WIDTH(27)) u_three (
      .a(single), .b({single[25:0], 1'b0}), .carry_in(1'b0), .sum(edge_three[i])
    );
    rast_adder #(.WIDTH(27)) u_five (
      .a(single), .b({single[24:0], 2'b0}), .carry_in(1'b0), .sum(edge_five[i])
    );
    rast_adder #(.WIDTH(27)) u_seven (
      .a({single[23:0], 3'b0}), .b(~single), .carry_in(1'b1), .sum(edge_seven[i])
    );
  end

  assign depth_single = 36'(signed'(prepared.dzx));

  rast_adder #(.WIDTH(36)) u_depth_three (
    .a(depth_single), .b({depth_single[34:0], 1'b0}), .carry_in(1'b0), .sum(depth_three)
  );
  rast_adder #(.WIDTH(36)) u_depth_five (
    .a(depth_single), .b({depth_single[33:0], 2'b0}), .carry_in(1'b0), .sum(depth_five)
  );
  rast_adder #(.WIDTH(36)) u_depth_seven (
    .a({depth_single[32:0], 3'b0}), .b(~depth_single), .carry_in(1'b1), .sum(depth_seven)
  );

  always_ff @(posedge triangle_clk) begin
    for (int i = 0; i < 3; i++) begin
      a1[i] <= {{3{prepared.a[i][23]}}, prepared.a[i]};
      a3[i] <= edge_three[i];
      a5[i] <= edge_five[i];
      a7[i] <= edge_seven[i];
      b[i] <= prepared.b[i];
      reach[i] <= prepared.reach[i];
    end
    z1 <= depth_single;
    z3 <= depth_three;
    z5 <= depth_five;
    z7 <= depth_seven;
    dzy <= prepared.dzy;
    u_first <= prepared.u_first;
    u_span <= prepared.u_span;
    x_first <= prepared.x_first;
    x_last <= prepared.x_last;
    y_first <= prepared.y_first;
    y_last <= prepared.y_last;
    draw_rate <= prepared.rate;
    combiner <= prepared.combiner;
  end

  // candidate columns: value + j (A << 14), j = 0..8
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      multiple[i][0] = 27'd0;
      multiple[i][1] = a1[i];
      multiple[i][2] = {a1[i][25:0], 1'b0};
      multiple[i][3] = a3[i];
      multiple[i][4] = {a1[i][24:0], 2'b0};
      multiple[i][5] = a5[i];
      multiple[i][6] = {a3[i][25:0], 1'b0};
      multiple[i][7] = a7[i];
      multiple[i][8] = {a1[i][23:0], 3'b0};
    end
    for (int j = 0; j < 9; j++) begin
      pass[j] = !sum[0][j][47] && !sum[1][j][47] && !sum[2][j][47];
      in_row[j] = remaining >= 6'(j);
    end
  end

  // Above the multiple's width a candidate holds the value's top bits, one
  // more or one less. These are formed once an edge and picked per column
  // by the low carry and the multiple's sign.
  for (genvar i = 0; i < 3; i++) begin : g_candidate
    logic [6:0] top_more;
    logic [6:0] top_less;

    assign top_more = value[i][47:41] + 7'd1;
    assign top_less = value[i][47:41] - 7'd1;
    assign sum[i][0] = value[i];

    for (genvar j = 1; j < 9; j++) begin : g_column
      logic [27:0] low;
      logic [6:0]  top;

      rast_adder #(.WIDTH(28)) u_sum (
        .a       ({1'b0, value[i][40:14]}),
        .b       ({1'b0, multiple[i][j]}),
        .carry_in(1'b0),
        .sum     (low)
      );

      always_comb begin
        case ({multiple[i][j][26], low[27]})
          2'b01: top = top_more;
          2'b10: top = top_less;
          default: top = value[i][47:41];
        endcase
      end

      assign sum[i][j] = {top, low[26:0], value[i][13:0]};
    end
  end

  assign good = pass & in_row;
  assign eligible = good[7:0] & {7'h7f, !skip_first};
  assign found = |eligible;

  // one-hot form of the advance for the wide select, each bit from its own
  // wide NOR rather than a chain through the columns before it
  always_comb begin
    first_eligible[0] = eligible[0];
    for (int j = 1; j < 8; j++) begin
      earlier = |(eligible & ((8'd1 << j) - 8'd1));
      first_eligible[j] = eligible[j] && !earlier;
    end
    for (int b = 0; b < 3; b++) begin
      pick[b] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        pick[b] = pick[b] || (first_eligible[j] && j[b]);
      end
    end
    advance_select = {first_eligible[7] || !found, first_eligible[6:0]};
    for (int i = 0; i < 3; i++) begin
      advanced[i] = '0;
      for (int j = 0; j < 8; j++) begin
        advanced[i] = advanced[i] | (sum[i][j + 1] & {48{advance_select[j]}});
      end
    end
  end

  // After the forced first tile, a passing first tile with a failing
  // neighbour closes row 0 at once instead of searching the rest of it.
  assign stop = skip_first && good[0] && !good[1];
  assign continue_row = |(first_eligible & good[8:1]);
  assign advance = found ? 4'(pick) + 4'd1 : 4'd8;
  assign in_row_move = !stop && (found ? continue_row : in_row[8]);
  assign emit_step = step && !stop && found;
  assign emit = load || emit_step;
  assign u_emit = u + 6'(pick);


  // walk state
  assign state_load = load || step;

  rast_icg u_state_icg (
    .clk        (clk),
    .enable     (state_load),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row_base[i] = starting ? prepared.corner[i] : next_row[i];
      row_step[i] = starting ? prepared.b[i] : b[i];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_row
    rast_adder #(.WIDTH(35)) u_next_row (
      .a       (row_base[i][47:13]),
      .b       (35'(signed'(row_step[i]))),
      .carry_in(1'b0),
      .sum     (row_next[i][47:13])
    );

    assign row_next[i][12:0] = row_base[i][12:0];
  end

  always_ff @(posedge state_clk) begin
    if (starting) begin
      for (int i = 0; i < 3; i++) begin
        value[i] <= prepared.corner[i];
      end
      remaining <= prepared.u_span;
      u <= prepared.u_first;
      v <= prepared.v_first;
      rows_left <= prepared.v_span;
      skip_first <= 1'b1;
      column_start <= 1'b1;
      row_start <= 1'b1;
    end else if (in_row_move) begin
      value <= advanced;
      remaining <= remaining - 6'(advance);
      u <= u + 6'(advance);
      skip_first <= 1'b0;
      column_start <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        value[i] <= next_row[i];
      end
      remaining <= u_span;
      u <= u_first;
      v <= v + 6'd1;
      rows_left <= rows_left - 6'd1;
      skip_first <= 1'b0;
      column_start <= 1'b1;
      row_start <= 1'b0;
    end
    if (starting || !in_row_move) begin
      next_row <= row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      idle <= 1'b1;
    end else if (load) begin
      busy <= 1'b1;
      idle <= 1'b0;
    end else if (step && !in_row_move && rows_left == 6'd0) begin
      busy <= 1'b0;
      idle <= 1'b1;
    end
  end

  // walked tile
  // The gate opens on every step, so that its enable stays off the search.
  // Only out_valid marks an emitted tile.
  rast_icg u_out_icg (
    .clk        (clk),
    .enable     (state_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (starting) begin
      for (int i = 0; i < 3; i++) begin
        out_value[i] <= prepared.corner[i];
      end
      out_u <= prepared.u_first;
      out_v <= prepared.v_first;
      out_x_first <= prepared.x_first;
      out_x_last <= (prepared.u_span == 6'd0) ? prepared.x_last : 4'd15;
      out_y_first <= prepared.y_first;
      out_y_last <= (prepared.v_span == 6'd0) ? prepared.y_last : 4'd15;
      out_pick <= 3'd0;
      out_first <= 1'b1;
    end else begin
      out_value <= value;
      out_pick <= pick;
      out_u <= u_emit;
      out_v <= v;
      out_x_first <= (column_start && pick == 3'd0) ? x_first : 4'd0;
      out_x_last <= (remaining == 6'(pick)) ? x_last : 4'd15;
      out_y_first <= row_start ? y_first : 4'd0;
      out_y_last <= (rows_left == 6'd0) ? y_last : 4'd15;
      out_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      out_valid <= emit;
      record_valid <= step;
    end
  end

  // rate-table read for the tile in the first register
  assign read_en = out_valid;
  assign read_addr = {out_v, out_u[5:4]};

  // step record for the depth
  rast_icg u_record_icg (
    .clk        (clk),
    .enable     (state_load),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_pick <= starting ? 3'd0 : pick;
    record_advance <= advance;
    record_row <= !in_row_move;
  end

  always_comb begin
    depth_multiple[0] = 36'd0;
    depth_multiple[1] = z1;
    depth_multiple[2] = {z1[34:0], 1'b0};
    depth_multiple[3] = z3;
    depth_multiple[4] = {z1[33:0], 2'b0};
    depth_multiple[5] = z5;
    depth_multiple[6] = {z3[34:0], 1'b0};
    depth_multiple[7] = z7;
    depth_multiple[8] = {z1[32:0], 3'b0};
  end

  rast_adder #(.WIDTH(42)) u_depth_emit (
    .a       (depth[47:6]),
    .b       (42'(signed'(depth_multiple[record_pick]))),
    .carry_in(1'b0),
    .sum     (depth_emit[47:6])
  );

  assign depth_emit[5:0] = depth[5:0];

  rast_adder #(.WIDTH(42)) u_depth_step (
    .a       (depth[47:6]),
    .b       (42'(signed'(depth_multiple[record_advance]))),
    .carry_in(1'b0),
    .sum     (depth_step[47:6])
  );

  assign depth_step[5:0] = depth[5:0];

  assign depth_row_base = starting ? prepared.depth : depth_row;
  assign depth_row_step = starting ? prepared.dzy : dzy;

  rast_adder #(.WIDTH(43)) u_depth_row (
    .a       (depth_row_base[47:5]),
    .b       (43'(signed'(depth_row_step))),
    .carry_in(1'b0),
    .sum     (depth_row_next[47:5])
  );

  assign depth_row_next[4:0] = depth_row_base[4:0];
  assign depth_load = load || record_valid;

  rast_icg u_depth_icg (
    .clk        (clk),
    .enable     (depth_load),
    .test_enable(scan_en),
    .gated_clk  (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (starting) begin
      depth <= prepared.depth;
      depth_row <= depth_row_next;
    end else if (record_row) begin
      depth <= depth_row;
      depth_row <= depth_row_next;
    end else begin
      depth <= depth_step;
    end
  end

  // walked tile, second register, beside the table word
  rast_icg u_walked_icg (
    .clk        (clk),
    .enable     (out_valid),
    .test_enable(scan_en),
    .gated_clk  (walked_clk)
  );

  always_comb begin
    for (int bx = 0; bx < 4; bx++) begin
      column_lanes[bx] = (2'(bx) >= out_x_first[3:2]) && (2'(bx) <= out_x_last[3:2]);
      row_lanes[bx] = (2'(bx) >= out_y_first[3:2]) && (2'(bx) <= out_y_last[3:2]);
    end
  end

  // The first register holds the value before the step and the pick, so the
  // picked column is added here, off the walker's loop.
  for (genvar i = 0; i < 3; i++) begin : g_walked
    logic [2:0][35:0] terms;
    logic [35:0]      partial_sum;
    logic [35:0]      partial_carry;

    assign terms[0] = out_value[i][47:12];
    assign terms[1] = 36'(signed'(multiple[i][out_pick])) << 2;
    assign terms[2] = ~{11'd0, reach[i]};

    rast_carry_save #(.TERMS(3), .WIDTH(36)) u_terms (
      .terms(terms),
      .sum  (partial_sum),
      .carry(partial_carry)
    );

    rast_adder #(.WIDTH(36)) u_value (
      .a       (partial_sum),
      .b       (partial_carry),
      .carry_in(1'b1),
      .sum     (walked_value[i][47:12])
    );

    assign walked_value[i][11:0] = out_value[i][11:0];
  end

  always_ff @(posedge walked_clk) begin
    walked.value <= walked_value;
    walked.depth <= depth_emit;
    walked.tx <= {out_u, engine_id[1:0]};
    walked.ty <= {out_v, engine_id[2]};
    walked.x_first <= out_x_first;
    walked.x_last <= out_x_last;
    walked.y_first <= out_y_first;
    walked.y_last <= out_y_last;
    walked.first <= out_first;
    for (int k = 0; k < LANES; k++) begin
      walked.lanes[k] <= column_lanes[k % 4] && row_lanes[k / 4];
    end
    walked.draw_rate <= draw_rate;
    walked.combiner <= combiner;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walked_valid <= 1'b0;
    end else begin
      walked_valid <= out_valid;
    end
  end

endmodule
