module rast_bcast_copy
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [COPY_LANES-1:0] in_valid,
  input  logic                  in_any_valid,
  input  logic [BCAST_W-1:0]    in_data,
  output logic [COPY_LANES-1:0] out_valid,
  output logic [BCAST_W-1:0]    out_data_n
);

  logic               data_clk;
  logic [BCAST_W-1:0] data;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // a half of the array outside the box sees no change
  rast_icg u_data_icg (
    .clk        (clk),
    .enable     (in_any_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // The beat arrives true and leaves inverted from the flops' own outputs,
  // which is the polarity that the broadcast registers take.
  always_ff @(posedge data_clk) begin
    data <= in_data;
  end

  assign out_data_n = ~data;

endmodule
