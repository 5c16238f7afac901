module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      // In this simulation model of the rate-table macro a write replaces the
      // word, where the kit's model ORs it into the old one.
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
