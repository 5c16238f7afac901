module rast_bcast_stage
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [BCAST_W-1:0] in_data_n,
  output logic               out_valid,
  output logic [BCAST_W-1:0] out_data,
  output logic               lane_rst_n
);

  logic               data_clk;
  logic [BCAST_W-1:0] data_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The lane's reset is registered here, beside its pin, because the top's
  // reset register is too far from the far lanes for one cycle.
  always_ff @(posedge clk) begin
    lane_rst_n <= !reset;
  end

  // a lane outside the box sees no change at its pins
  rast_icg u_data_icg (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // The beat arrives and is held inverted, so the inverting output of the
  // kit's flops drives the lane pins without an inverter.
  always_ff @(posedge data_clk) begin
    data_n <= in_data_n;
  end

  assign out_data = ~data_n;

endmodule
