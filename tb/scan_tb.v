`timescale 1ns/1ps

module scan_tb;

  parameter integer CYCLES = 1;

`ifdef LANE_LEVEL
  localparam integer CHAINS = 2;
`else
  localparam integer CHAINS = 32;
`endif

  reg clk;
  reg scan_en;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] stimulus [0:CYCLES-1];
  reg [8*1024-1:0] stimulus_file;
  reg [8*1024-1:0] response_file;
  integer response;
  integer cycle;

`ifdef LANE_LEVEL
  wire [1:0] bcast_credit;
  wire pack_valid;
  wire [319:0] pack_data;

  rast_lane dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .lane_id     (4'd0),
    .bcast_wake  (1'b0),
    .bcast_valid (1'b0),
    .bcast_data  (230'd0),
    .bcast_credit(bcast_credit),
    .pack_valid  (pack_valid),
    .pack_data   (pack_data),
    .pack_ready  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire setup_ready;
  wire [15:0] pack_valid;
  wire [5119:0] pack_data;
  wire attr_out_valid;
  wire [255:0] attr_out_data;

  rast_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .engine_id     (3'd0),
    .setup_valid   (1'b0),
    .setup_data    (512'd0),
    .setup_ready   (setup_ready),
    .pack_valid    (pack_valid),
    .pack_data     (pack_data),
    .pack_ready    (16'h0000),
    .attr_in_valid (1'b0),
    .attr_in_data  (256'd0),
    .attr_out_valid(attr_out_valid),
    .attr_out_data (attr_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // scan_in changes 1 ns into the low phase and scan_out is sampled 1 ns
  // before the rising edge, a 10 ns shift clock
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_tb: give +stimulus=FILE and +response=FILE");
      $finish(1);
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_tb: cannot write the response file");
      $finish(1);
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'bx}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #1;
      scan_in = stimulus[cycle];
      #3;
      $fdisplay(response, "%b", scan_out);
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(response);
    $display("scan_tb: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
