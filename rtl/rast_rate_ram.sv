module rast_rate_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro drives its word only in the cycle after an enabled read. The
  // word is used in exactly that cycle, beside the walked tile that asked
  // for it, and is never held.
  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (read_en || write_en),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
