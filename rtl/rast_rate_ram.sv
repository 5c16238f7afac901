module rast_rate_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_done;
  logic        data_clk;

  fakeram_256x64 u_macro (
    .clk   (clk),
    .ce_in (read_en || write_en),
    .we_in (write_en),
    .addr_in(addr),
    .wd_in (write_data),
    .rd_out(macro_data)
  );

  // The macro drives its word only in the cycle after an enabled read, so
  // the word is kept here, loaded exactly then.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_en;
    end
  end

  rast_icg u_data_icg (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
