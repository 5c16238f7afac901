module lane_power_probe
  import rast_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [3:0]         lane_id,
  input logic               bcast_wake,
  input logic               bcast_valid,
  input logic [BCAST_W-1:0] bcast_data,
  input logic [1:0]         bcast_credit,
  input logic               pack_valid,
  input logic [PACK_W-1:0]  pack_data,
  input logic               pack_ready,
  input logic               scan_en,
  input logic [1:0]         scan_in,
  input logic [1:0]         scan_out
);

  int file;
  string folder;

  initial begin
    file = 0;
    if ($value$plusargs("record=%s", folder)) begin
      file = $fopen($sformatf("%s/%m.hex", folder), "w");
      if (file == 0)
        $fatal(1, "lane_power_probe: cannot write in %s", folder);
      $fdisplay(file, "// %m");
    end
  end

  // Sample on the rising edge, before the edge's own updates, so that each
  // line holds what the lane's registers take at that edge.
  always @(posedge clk)
    if (file != 0)
      $fdisplay(file, "%h %h",
                {rst_n, lane_id, bcast_wake, bcast_valid, bcast_data, pack_ready, scan_en, scan_in},
                {bcast_credit, pack_valid, pack_data, scan_out});

  final
    if (file != 0)
      $fclose(file);

endmodule
