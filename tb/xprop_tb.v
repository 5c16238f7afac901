`timescale 1ns/1ps

module xprop_tb;

  localparam integer RESET_CYCLES = 8;
  localparam integer CHECK_CYCLES = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  integer cycle;
  integer checked = 0;
  integer unknown_cycles = 0;
  integer data_unknown_cycles = 0;
  reg start_unknown = 1'b0;

  always #0.5 clk = ~clk;

`ifdef LANE_LEVEL
  wire [1:0] bcast_credit;
  wire pack_valid;
  wire [319:0] pack_data;
  wire [1:0] scan_out;

  rast_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (4'd5),
    .bcast_wake  (1'b0),
    .bcast_valid (1'b0),
    .bcast_data  (230'd0),
    .bcast_credit(bcast_credit),
    .pack_valid  (pack_valid),
    .pack_data   (pack_data),
    .pack_ready  (1'b1),
    .scan_en     (scan_en),
    .scan_in     (2'd0),
    .scan_out    (scan_out)
  );

  wire [2:0] control = {pack_valid, bcast_credit};
  wire [319:0] data = pack_data;
  localparam CONTROL_NAMES = "{pack_valid, bcast_credit[1:0]}";
`else
  wire setup_ready;
  wire [15:0] pack_valid;
  wire [5119:0] pack_data;
  wire attr_out_valid;
  wire [255:0] attr_out_data;
  wire [31:0] scan_out;

  rast_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .engine_id     (3'd0),
    .setup_valid   (1'b0),
    .setup_data    (512'd0),
    .setup_ready   (setup_ready),
    .pack_valid    (pack_valid),
    .pack_data     (pack_data),
    .pack_ready    (16'hffff),
    .attr_in_valid (1'b0),
    .attr_in_data  (256'd0),
    .attr_out_valid(attr_out_valid),
    .attr_out_data (attr_out_data),
    .scan_en       (scan_en),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  wire [17:0] control = {setup_ready, attr_out_valid, pack_valid};
  wire [5375:0] data = {attr_out_data, pack_data};
  localparam CONTROL_NAMES = "{setup_ready, attr_out_valid, pack_valid[15:0]}";
`endif

  initial begin
    // registers must start unknown, or the run proves nothing
    @(negedge clk);
    start_unknown = ^control === 1'bx;
    $display("xprop: control outputs in the first cycle of reset %0s = %b", CONTROL_NAMES, control);

    for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1)
      @(posedge clk);
    #0.2 rst_n = 1'b1;

    // sample in the middle of each cycle, after the registers have settled
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      checked = checked + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        $display("cycle %0d after reset: control outputs %0s = %b", cycle, CONTROL_NAMES, control);
      end
      if (^data === 1'bx)
        data_unknown_cycles = data_unknown_cycles + 1;
    end

    $display("xprop: %0d cycles after %0d of reset, %0d control bits, %0d cycles with an unknown control bit",
             checked, RESET_CYCLES, $bits(control), unknown_cycles);
    $display("xprop: data outputs held an unknown bit in %0d of %0d cycles (not judged)",
             data_unknown_cycles, checked);
    if (!start_unknown)
      $display("xprop: no control output started unknown, so the registers were initialised");
    if (start_unknown && checked == CHECK_CYCLES && unknown_cycles == 0)
      $display("xprop: passed");
    else
      $display("xprop: FAILED");
    $finish;
  end

endmodule
