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

  // walked tile, first register
  logic [2:0][47:0] out_value;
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
  logic             depth_load;
  logic             depth_clk;

  logic             walked_clk;
  logic [3:0]       column_lanes;
  logic [3:0]       row_lanes;

  assign load = !busy && prepared_valid && !hold && triangle_space;
  assign step = busy && !hold;

  // triangle registers, loaded with the triangle
  rast_icg u_triangle_icg (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    for (int i = 0; i < 3; i++) begin
      a1[i] <= {{3{prepared.a[i][23]}}, prepared.a[i]};
      a3[i] <= {{3{prepared.a[i][23]}}, prepared.a[i]} + {{2{prepared.a[i][23]}}, prepared.a[i], 1'b0};
      a5[i] <= {{3{prepared.a[i][23]}}, prepared.a[i]} + {prepared.a[i][23], prepared.a[i], 2'b0};
      a7[i] <= {prepared.a[i], 3'b0} - {{3{prepared.a[i][23]}}, prepared.a[i]};
      b[i] <= prepared.b[i];
      reach[i] <= prepared.reach[i];
    end
    z1 <= {{4{prepared.dzx[31]}}, prepared.dzx};
    z3 <= {{4{prepared.dzx[31]}}, prepared.dzx} + {{3{prepared.dzx[31]}}, prepared.dzx, 1'b0};
    z5 <= {{4{prepared.dzx[31]}}, prepared.dzx} + {{2{prepared.dzx[31]}}, prepared.dzx, 2'b0};
    z7 <= {prepared.dzx[31], prepared.dzx, 3'b0} - {{4{prepared.dzx[31]}}, prepared.dzx};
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
      for (int j = 0; j < 9; j++) begin
        sum[i][j] = {value[i][47:14] + {{7{multiple[i][j][26]}}, multiple[i][j]}, value[i][13:0]};
      end
    end
    for (int j = 0; j < 9; j++) begin
      pass[j] = !sum[0][j][47] && !sum[1][j][47] && !sum[2][j][47];
      in_row[j] = remaining >= 6'(j);
    end
  end

  assign good = pass & in_row;
  assign eligible = good[7:0] & {7'h7f, !skip_first};
  assign found = |eligible;

  always_comb begin
    pick = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (eligible[j]) begin
        pick = 3'(j);
      end
    end
  end

  // After the forced first tile, a passing first tile with a failing
  // neighbour closes row 0 at once instead of searching the rest of it.
  assign stop = skip_first && good[0] && !good[1];
  assign continue_row = good[4'(pick) + 4'd1];
  assign advance = found ? 4'(pick) + 4'd1 : 4'd8;
  assign in_row_move = !stop && (found ? continue_row : in_row[8]);
  assign emit_step = step && !stop && found;
  assign emit = load || emit_step;
  assign u_emit = u + 6'(pick);

  // rate-table read for the tile walked this cycle
  assign read_en = emit;
  assign read_addr = load ? {prepared.v_first, prepared.u_first[5:4]} : {v, u_emit[5:4]};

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
      row_base[i] = load ? prepared.corner[i] : next_row[i];
      row_step[i] = load ? prepared.b[i] : b[i];
    end
  end

  always_ff @(posedge state_clk) begin
    if (load) begin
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
      for (int i = 0; i < 3; i++) begin
        value[i] <= sum[i][advance];
      end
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
    if (load || !in_row_move) begin
      for (int i = 0; i < 3; i++) begin
        next_row[i] <= {row_base[i][47:13] + {{11{row_step[i][23]}}, row_step[i]}, row_base[i][12:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (step && !in_row_move && rows_left == 6'd0) begin
      busy <= 1'b0;
    end
  end

  // walked tile
  rast_icg u_out_icg (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      for (int i = 0; i < 3; i++) begin
        out_value[i] <= prepared.corner[i];
      end
      out_u <= prepared.u_first;
      out_v <= prepared.v_first;
      out_x_first <= prepared.x_first;
      out_x_last <= (prepared.u_span == 6'd0) ? prepared.x_last : 4'd15;
      out_y_first <= prepared.y_first;
      out_y_last <= (prepared.v_span == 6'd0) ? prepared.y_last : 4'd15;
      out_first <= 1'b1;
    end else begin
      for (int i = 0; i < 3; i++) begin
        out_value[i] <= sum[i][pick];
      end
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

  // step record for the depth
  rast_icg u_record_icg (
    .clk        (clk),
    .enable     (state_load),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_pick <= load ? 3'd0 : pick;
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

  assign depth_emit = {depth[47:6] + {{6{depth_multiple[record_pick][35]}}, depth_multiple[record_pick]}, depth[5:0]};
  assign depth_load = load || record_valid;

  rast_icg u_depth_icg (
    .clk        (clk),
    .enable     (depth_load),
    .test_enable(scan_en),
    .gated_clk  (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (load) begin
      depth <= prepared.depth;
      depth_row <= {prepared.depth[47:5] + {{11{prepared.dzy[31]}}, prepared.dzy}, prepared.depth[4:0]};
    end else if (record_row) begin
      depth <= depth_row;
      depth_row <= {depth_row[47:5] + {{11{dzy[31]}}, dzy}, depth_row[4:0]};
    end else begin
      depth <= {depth[47:6] + {{6{depth_multiple[record_advance][35]}}, depth_multiple[record_advance]}, depth[5:0]};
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

  always_ff @(posedge walked_clk) begin
    for (int i = 0; i < 3; i++) begin
      walked.value[i] <= out_value[i] - {11'd0, reach[i], 12'd0};
    end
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
