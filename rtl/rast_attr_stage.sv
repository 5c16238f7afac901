module rast_attr_stage
  import rast_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [ATTR_W-1:0] in_data,
  output logic              out_valid,
  output logic [ATTR_W-1:0] out_data
);

  logic data_clk;

  // cleared by the reset pin itself, so a transfer during reset is dropped
  always_ff @(posedge clk) begin
    out_valid <= rst_n && in_valid;
  end

  rast_icg u_data_icg (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
