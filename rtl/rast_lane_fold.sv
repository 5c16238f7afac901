module rast_lane_fold
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  root_clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  first_valid,
  input  logic                  second_valid,
  input  logic [7:0]            header_x,
  input  logic [6:0]            header_y,
  input  logic [3:0]            header_rate,
  input  logic                  header_first,
  input  logic [TAG_W-1:0]      header_tag,
  input  logic                  header_samples4,
  input  logic [31:0]           coverage_upper,
  input  logic [31:0]           coverage_lower,
  input  logic [7:0][31:0]      ranges_upper,
  input  logic [7:0][31:0]      ranges_lower,
  output logic                  busy,
  output logic                  beat_valid,
  output logic [PACK_W-1:0]     beat_data,
  output logic [1:0]            returned
);

  localparam int RATES = 7;
  localparam logic [RATES-1:0][3:0] RATE_CODES = {RATE_4X4, RATE_4X2, RATE_2X4, RATE_2X2, RATE_2X1, RATE_1X2, RATE_1X1};

  // block pixel that lands in coverage slot q at a rate, raster index 4y + x
  function automatic int fold_source(input int code, input int slot);
    int width;
    int height;
    int coarse;
    int inner;
    width = 1 << (code >> 2);
    height = 1 << (code & 3);
    coarse = slot / (width * height);
    inner = slot % (width * height);
    fold_source = 4 * (height * (coarse / (4 / width)) + inner / width)
                + width * (coarse % (4 / width)) + inner % width;
  endfunction

  logic                       header_clk;
  logic                       extra_clk;
  logic                       result_valid;
  logic                       extra_valid;
  logic [7:0]                 tile_x;
  logic [6:0]                 tile_y;
  logic [3:0]                 rate;
  logic                       first;
  logic [TAG_W-1:0]           tag;
  logic                       samples4;
  logic [63:0]                coverage;
  logic [RATES-1:0][63:0]     folded;
  logic [63:0]                coverage_folded;
  logic                       two_beats;
  logic                       result;
  logic                       extra_enable;
  logic [1:0][31:0]           extra_ranges;
  logic                       extra_full;
  logic [PACK_W-1:0]          beat_first;
  logic [PACK_W-1:0]          beat_second;

  // header, one stage behind the edge stage
  rast_icg u_header_gate (
    .clk        (root_clk),
    .enable     (first_valid),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    tile_x <= header_x;
    tile_y <= header_y;
    rate <= header_rate;
    first <= header_first;
    tag <= header_tag;
    samples4 <= header_samples4;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else begin
      result_valid <= second_valid;
      extra_valid <= extra_enable;
    end
  end

  // coverage in coarse-pixel order
  assign coverage = {coverage_lower, coverage_upper};

  for (genvar code_index = 0; code_index < RATES; code_index++) begin : g_rate
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      localparam int SOURCE = fold_source(int'(RATE_CODES[code_index]), slot);
      assign folded[code_index][4*slot +: 4] = coverage[4*SOURCE +: 4];
    end
  end

  always_comb begin
    coverage_folded = folded[0];
    for (int code_index = 1; code_index < RATES; code_index++) begin
      if (rate == RATE_CODES[code_index]) begin
        coverage_folded = folded[code_index];
      end
    end
  end

  // result decision
  assign two_beats = rate_two_beats(rate);
  assign result = first || (|coverage);
  assign extra_enable = result_valid && result && two_beats;

  always_comb begin
    returned = 2'd0;
    if (result_valid && !result) begin
      returned = two_beats ? 2'd2 : 2'd1;
    end
  end

  // ranges 6 and 7 wait a cycle for the second beat
  rast_icg u_extra_gate (
    .clk        (root_clk),
    .enable     (extra_enable),
    .test_enable(scan_en),
    .gated_clk  (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra_ranges <= ranges_upper[7:6];
    extra_full <= (rate == RATE_1X1);
  end

  // beat packing
  always_comb begin
    beat_first = '0;
    beat_first[RES_TX_LSB +: 8] = tile_x;
    beat_first[RES_TY_LSB +: 7] = tile_y;
    beat_first[RES_RATE_LSB +: 4] = rate;
    beat_first[RES_SAMPLES4] = samples4;
    beat_first[RES_TWO_BEATS] = two_beats;
    beat_first[RES_FIRST] = first;
    beat_first[RES_TAG_LSB +: TAG_W] = tag;
    beat_first[RES_COVERAGE_LSB +: 64] = coverage_folded;
    beat_first[RES_RANGE0_LSB +: 32*RES_RANGES_BEAT0] = ranges_upper[RES_RANGES_BEAT0-1:0];
  end

  always_comb begin
    beat_second = '0;
    beat_second[0 +: 64] = extra_ranges;
    if (extra_full) begin
      beat_second[64 +: 256] = ranges_lower;
    end
  end

  assign beat_valid = (result_valid && result) || extra_valid;
  assign beat_data = extra_valid ? beat_second : beat_first;
  assign busy = result_valid || extra_valid;

endmodule
