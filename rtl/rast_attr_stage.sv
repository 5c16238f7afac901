module rast_attr_stage
  import rast_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [ATTR_W-1:0] in_data,
  output logic              out_valid,
  output logic [ATTR_W-1:0] out_data_n
);

  logic              data_clk;
  logic [ATTR_W-1:0] data;

  // the valid is cleared by the reset pin itself, so a transfer made during
  // reset is dropped; the data gate follows the incoming valid alone
  always_ff @(posedge clk) begin
    out_valid <= rst_n && in_valid;
  end

  rast_icg u_data_icg (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // the data is held inverted, as the kit's flops give only QN; the two
  // stages in a row restore it
  always_ff @(posedge data_clk) begin
    data <= in_data;
  end

  assign out_data_n = ~data;

endmodule
