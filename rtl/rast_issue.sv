module rast_issue
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  lanes_reset,
  input  logic                  scan_en,

  input  logic                  emit,
  input  logic                  load,
  input  logic [BCAST_W-1:0]    new_triangle_beat,
  input  logic [LANES-1:0]      new_triangle_lanes,

  input  logic                  tile_valid,
  input  rast_tile_t            tile,

  input  logic [LANES-1:0][1:0] credit,

  output logic                  hold,
  output logic                  triangle_space,
  output logic                  work_low,

  output logic [LANES-1:0]      issue_valid,
  output logic [BCAST_COPIES-1:0] issue_any_valid,
  output logic [BCAST_W-1:0]    issue_data
);

  localparam int QUEUE_INDEX_W = $clog2(TILE_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(TILE_QUEUE_DEPTH + 1);
  localparam int TRIANGLE_INDEX_W = $clog2(TRIANGLE_QUEUE_DEPTH);
  localparam int TRIANGLE_COUNT_W = $clog2(TRIANGLE_QUEUE_DEPTH + 1);

  // tile queue
  rast_tile_t                 queue [TILE_QUEUE_DEPTH];
  logic [QUEUE_INDEX_W-1:0]   queue_write;
  logic [QUEUE_INDEX_W-1:0]   queue_read;
  logic [QUEUE_COUNT_W-1:0]   queue_count;
  rast_tile_t                 head;
  logic                       head_valid;
  logic                       head_two_beats;

  // triangle beats waiting for their first tile
  logic [BCAST_W-1:0]         triangle_beat [TRIANGLE_QUEUE_DEPTH];
  logic [LANES-1:0]           triangle_lanes [TRIANGLE_QUEUE_DEPTH];
  logic [TRIANGLE_INDEX_W-1:0] triangle_write;
  logic [TRIANGLE_INDEX_W-1:0] triangle_read;
  logic [TRIANGLE_COUNT_W-1:0] triangle_count;
  logic                       triangle_sent;

  // walked tiles not yet issued, and those that may still change the rate
  logic [QUEUE_COUNT_W-1:0]   outstanding;
  logic [QUEUE_COUNT_W-1:0]   changes;
  logic                       unchanged;
  logic [5:0]                 work;

  // credits and lane triangle buffers
  logic [LANES-1:0][3:0]      credit_count;
  logic [LANES-1:0][1:0]      credit_return;
  logic [LANES-1:0][2:0]      recent_tiles;
  logic [LANES-1:0][2:0]      older_tiles;
  logic [LANES-1:0]           credit_ok;
  logic [LANES-1:0]           buffer_ok;
  logic [1:0]                 since_tile;
  logic                       spacing_ok;

  logic                       tile_fire;
  logic                       triangle_fire;
  logic                       triangle_next;
  logic [BCAST_W-1:0]         tile_beat;
  logic                       issue_clk;
  logic [BCAST_W-1:0]         issue_data_n;

  // tile queue entries
  for (genvar n = 0; n < TILE_QUEUE_DEPTH; n++) begin : g_queue
    logic       entry_load;
    logic       entry_clk;
    logic [$bits(rast_tile_t)-1:0] entry_n;

    assign entry_load = tile_valid && (queue_write == QUEUE_INDEX_W'(n));

    rast_icg u_entry_icg (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    // held inverted, for the same reason as the issue register
    always_ff @(posedge entry_clk) begin
      entry_n <= ~tile;
    end

    assign queue[n] = ~entry_n;
  end

  assign head = queue[queue_read];
  assign head_valid = queue_count != '0;
  assign head_two_beats = rate_two_beats(head.rate);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (tile_valid) begin
        queue_write <= (queue_write == QUEUE_INDEX_W'(TILE_QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (tile_fire) begin
        queue_read <= (queue_read == QUEUE_INDEX_W'(TILE_QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT_W'(tile_valid) - QUEUE_COUNT_W'(tile_fire);
    end
  end

  // triangle beat entries
  for (genvar n = 0; n < TRIANGLE_QUEUE_DEPTH; n++) begin : g_triangle
    logic               entry_load;
    logic               entry_clk;
    logic [BCAST_W-1:0] entry_beat_n;
    logic [LANES-1:0]   entry_lanes;

    assign entry_load = load && (triangle_write == TRIANGLE_INDEX_W'(n));

    rast_icg u_entry_icg (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat_n <= ~new_triangle_beat;
      entry_lanes <= new_triangle_lanes;
    end

    assign triangle_beat[n] = ~entry_beat_n;
    assign triangle_lanes[n] = entry_lanes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      triangle_write <= '0;
      triangle_read <= '0;
      triangle_count <= '0;
      triangle_sent <= 1'b0;
    end else begin
      if (load) begin
        triangle_write <= triangle_write + 1'b1;
      end
      if (triangle_fire) begin
        triangle_read <= triangle_read + 1'b1;
      end
      triangle_count <= triangle_count + TRIANGLE_COUNT_W'(load) - TRIANGLE_COUNT_W'(triangle_fire);
      if (triangle_fire) begin
        triangle_sent <= 1'b1;
      end else if (tile_fire && head.first) begin
        triangle_sent <= 1'b0;
      end
    end
  end

  // work ahead of a new triangle
  // A queued tile without a rate change leaves the count a cycle after it
  // is written, which keeps the table read off the counter's path. The count
  // is only ever high for that cycle, never low.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      changes <= '0;
      unchanged <= 1'b0;
    end else begin
      outstanding <= outstanding + QUEUE_COUNT_W'(emit) - QUEUE_COUNT_W'(tile_fire);
      changes <= changes + QUEUE_COUNT_W'(emit) - QUEUE_COUNT_W'(unchanged) -
                 QUEUE_COUNT_W'(tile_fire && head.change);
      unchanged <= tile_valid && !tile.change;
    end
  end

  assign hold = outstanding >= QUEUE_COUNT_W'(TILE_QUEUE_DEPTH);
  assign triangle_space = triangle_count < TRIANGLE_COUNT_W'(TRIANGLE_QUEUE_DEPTH);
  assign work = 6'({outstanding, 1'b0}) + 6'(changes) + 6'(triangle_count);
  assign work_low = work <= 6'(ISSUE_WORK_LIMIT);

  // spacing between tiles
  assign spacing_ok = head.change ? (since_tile == 2'd3) : (since_tile >= 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      since_tile <= 2'd3;
    end else if (tile_fire) begin
      since_tile <= 2'd1;
    end else if (since_tile != 2'd3) begin
      since_tile <= since_tile + 2'd1;
    end
  end

  // lane checks
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      credit_ok[k] = !head.lanes[k] || (credit_count[k] >= (head_two_beats ? 4'd2 : 4'd1));
      buffer_ok[k] = !triangle_lanes[triangle_read][k] || (older_tiles[k] == 3'd0);
    end
  end

  // The two fires exclude each other, so the beat select needs only the
  // registered part of the triangle condition.
  assign triangle_next = head.first && !triangle_sent;

  assign tile_fire = head_valid && (!head.first || triangle_sent) && spacing_ok && (&credit_ok);
  assign triangle_fire = head_valid && head.first && !triangle_sent && (triangle_count != '0) && (&buffer_ok);

  // credits, held at reset value until the lanes leave reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (reset || lanes_reset) begin
        credit_return[k] <= 2'd0;
        credit_count[k] <= 4'(LANE_BUFFER_BEATS);
      end else begin
        credit_return[k] <= credit[k];
        credit_count[k] <= credit_count[k] + 4'(credit_return[k]) -
                           ((tile_fire && head.lanes[k]) ? (head_two_beats ? 4'd2 : 4'd1) : 4'd0);
      end
    end
  end

  // A triangle beat overwrites the lane buffer of the triangle two beats
  // back, so that triangle's tiles of the last three cycles are tracked.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (reset) begin
        recent_tiles[k] <= 3'd0;
        older_tiles[k] <= 3'd0;
      end else if (triangle_fire && triangle_lanes[triangle_read][k]) begin
        older_tiles[k] <= {recent_tiles[k][1:0], 1'b0};
        recent_tiles[k] <= 3'd0;
      end else begin
        older_tiles[k] <= {older_tiles[k][1:0], 1'b0};
        recent_tiles[k] <= {recent_tiles[k][1:0], tile_fire && head.lanes[k]};
      end
    end
  end

  // tile beat
  always_comb begin
    tile_beat = '0;
    tile_beat[BC_KIND] = 1'b0;
    tile_beat[BC_E0_LSB +: 48] = head.value[0];
    tile_beat[BC_E1_LSB +: 48] = head.value[1];
    tile_beat[BC_E2_LSB +: 48] = head.value[2];
    tile_beat[BC_Z_LSB +: 48] = head.depth;
    tile_beat[BC_TX_LSB +: 8] = head.tx;
    tile_beat[BC_TY_LSB +: 7] = head.ty;
    tile_beat[BC_RATE_LSB +: 4] = head.rate;
    tile_beat[BC_XLO_LSB +: 4] = head.x_first;
    tile_beat[BC_XHI_LSB +: 4] = head.x_last;
    tile_beat[BC_YLO_LSB +: 4] = head.y_first;
    tile_beat[BC_YHI_LSB +: 4] = head.y_last;
    tile_beat[BC_FIRST] = head.first;
  end

  // issue register
  rast_icg u_issue_icg (
    .clk        (clk),
    .enable     (tile_fire || triangle_fire),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  // The beat is held inverted, so that the copies take it true, straight
  // from the flops. The kit's flops have only an inverting output, so
  // registers that data only passes through alternate in polarity to need
  // no inverters.
  always_ff @(posedge issue_clk) begin
    issue_data_n <= ~(triangle_next ? triangle_beat[triangle_read] : tile_beat);
  end

  assign issue_data = ~issue_data_n;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (reset) begin
        issue_valid[k] <= 1'b0;
      end else begin
        issue_valid[k] <= (tile_fire && head.lanes[k]) || (triangle_fire && triangle_lanes[triangle_read][k]);
      end
    end
  end

  // The OR over each half's lanes is taken before the flop, so that each
  // copy's gate enable is one registered bit and not a late OR of eight
  // valids that arrive from across the die.
  always_ff @(posedge clk) begin
    for (int g = 0; g < BCAST_COPIES; g++) begin
      if (reset) begin
        issue_any_valid[g] <= 1'b0;
      end else begin
        issue_any_valid[g] <= (tile_fire && |head.lanes[COPY_LANES*g +: COPY_LANES]) ||
                              (triangle_fire && |triangle_lanes[triangle_read][COPY_LANES*g +: COPY_LANES]);
      end
    end
  end

endmodule
