`timescale 1ns/1ps

module lane_power_replay;

  localparam integer INPUT_W = 241;
  localparam integer OUTPUT_W = 325;

  logic                clk = 1'b0;
  logic [INPUT_W-1:0]  stimulus;
  logic [OUTPUT_W-1:0] expected;
  logic                rst_n;
  logic [3:0]          lane_id;
  logic                bcast_wake;
  logic                bcast_valid;
  logic [229:0]        bcast_data;
  logic                pack_ready;
  logic                scan_en;
  logic [1:0]          scan_in;
  wire  [1:0]          bcast_credit;
  wire                 pack_valid;
  wire  [319:0]        pack_data;
  wire  [1:0]          scan_out;

  assign {rst_n, lane_id, bcast_wake, bcast_valid, bcast_data, pack_ready, scan_en, scan_in} = stimulus;

  rast_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .bcast_wake  (bcast_wake),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .bcast_credit(bcast_credit),
    .pack_valid  (pack_valid),
    .pack_data   (pack_data),
    .pack_ready  (pack_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  int file;
  int cycles = 0;
  int compared = 0;
  int beats = 0;
  int mismatches = 0;
  logic reset_seen = 1'b0;
  string path;
  string vcd;

  // The netlist's scan chains replace the RTL's tied-low scan_out, so only
  // credits and the packer port are compared. Data is compared on valid
  // beats alone, because registers without reset start unlike the RTL's.
  task automatic compare();
    logic [1:0]   want_credit = expected[OUTPUT_W-1 -: 2];
    logic         want_valid = expected[OUTPUT_W-3];
    logic [319:0] want_data = expected[321:2];
    if (!rst_n)
      reset_seen = 1'b1;
    if (!reset_seen || !rst_n)
      return;
    compared++;
    if (want_valid)
      beats++;
    if (bcast_credit !== want_credit || pack_valid !== want_valid || (want_valid && pack_data !== want_data)) begin
      mismatches++;
      if (mismatches <= 5)
        $display("replay: cycle %0d: credit %b valid %b, recorded %b %b, data %0s", cycles, bcast_credit, pack_valid,
                 want_credit, want_valid, want_valid && pack_data !== want_data ? "differs" : "not compared or equal");
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "replay: no +stimulus= given");
    if (!$value$plusargs("vcd=%s", vcd))
      $fatal(1, "replay: no +vcd= given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "replay: cannot read %s", path);
    if ($fscanf(file, "%h %h\n", stimulus, expected) != 2)
      $fatal(1, "replay: %s holds no cycle", path);
    $dumpfile(vcd);
    $dumpvars(0, dut);

    forever begin
      @(posedge clk);
      compare();
      cycles++;
      @(negedge clk);
      if ($fscanf(file, "%h %h\n", stimulus, expected) != 2)
        break;
    end

    $display("replay: %0d cycles, %0d compared, %0d valid beats, %0d mismatches", cycles, compared, beats, mismatches);
    if (mismatches == 0 && compared > 0)
      $display("REPLAY PASS");
    $dumpflush;
    $finish;
  end

endmodule
