module rast_lane_out
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  root_clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  beat_valid,
  input  logic [PACK_W-1:0]     beat_data,
  input  logic [1:0]            returned,
  input  logic                  pack_ready,
  output logic                  pack_valid,
  output logic [PACK_W-1:0]     pack_data,
  output logic [1:0]            bcast_credit,
  output logic                  busy
);

  // the output register holds the last of the credited beats
  localparam int ENTRIES = LANE_BUFFER_BEATS - 1;
  localparam int INDEX_W = 4;

  logic [PACK_W-1:0]    entry [ENTRIES];
  logic [ENTRIES-1:0]   entry_clk;
  logic                 output_clk;
  logic [INDEX_W-1:0]   write_index;
  logic                 write_wrap;
  logic [INDEX_W-1:0]   read_index;
  logic                 read_wrap;
  logic                 filled;
  logic                 available;
  logic                 store;
  logic                 taken;
  logic                 load;
  logic                 advance;
  logic [PACK_W-1:0]    next_data;

  // a beat is stored whenever the output register is occupied, because
  // whether it leaves this cycle is known only from pack_ready
  assign filled = (write_index != read_index) || (write_wrap != read_wrap);
  assign available = filled || beat_valid;
  assign store = beat_valid && pack_valid;
  assign taken = pack_valid && pack_ready;
  assign load = !pack_valid || pack_ready;
  assign advance = taken && available;
  assign next_data = filled ? entry[read_index] : beat_data;

  // buffer entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    rast_icg u_gate (
      .clk        (root_clk),
      .enable     (store && (write_index == INDEX_W'(index))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    logic [PACK_W-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= beat_data;
    end

    assign entry[index] = stored;
  end

  // pointers
  always_ff @(posedge root_clk) begin
    if (reset) begin
      write_index <= '0;
      write_wrap <= 1'b0;
    end else if (store) begin
      if (write_index == INDEX_W'(ENTRIES - 1)) begin
        write_index <= '0;
        write_wrap <= !write_wrap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge root_clk) begin
    if (reset) begin
      read_index <= '0;
      read_wrap <= 1'b0;
    end else if (advance) begin
      if (read_index == INDEX_W'(ENTRIES - 1)) begin
        read_index <= '0;
        read_wrap <= !read_wrap;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      pack_valid <= 1'b0;
    end else if (load) begin
      pack_valid <= available;
    end
  end

  rast_icg u_output_gate (
    .clk        (root_clk),
    .enable     (pack_valid || beat_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      pack_data <= next_data;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (port_reset) begin
      bcast_credit <= 2'd0;
    end else begin
      bcast_credit <= {1'b0, taken} + returned;
    end
  end

  assign busy = pack_valid || filled || (bcast_credit != 2'd0);

endmodule
