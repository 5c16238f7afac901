module rast_rate_table
  import rast_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         read_en,
  input  logic [7:0]   read_addr,
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,

  input  logic         walked_valid,
  input  rast_walked_t walked,

  output logic         tile_valid,
  output rast_tile_t   tile
);

  logic [63:0] word;
  logic [3:0]  table_rate;
  logic [3:0]  draw_rate;
  logic [3:0]  last_rate;
  logic [3:0]  rate;
  logic        change;

  rast_rate_ram u_ram (
    .clk       (clk),
    .read_en   (read_en),
    .write_en  (write_en),
    .addr      (write_en ? write_addr : read_addr),
    .write_data(write_data),
    .read_data (word)
  );

  // nibble of local column u = tx div 4
  assign table_rate = rate_legal(word[{walked.tx[5:2], 2'b00} +: 4]);
  assign draw_rate = rate_legal(walked.draw_rate);

  // combiner
  always_comb begin
    case (walked.combiner)
      COMB_KEEP: rate = draw_rate;
      COMB_REPLACE: rate = table_rate;
      COMB_MIN: begin
        rate[3:2] = (draw_rate[3:2] < table_rate[3:2]) ? draw_rate[3:2] : table_rate[3:2];
        rate[1:0] = (draw_rate[1:0] < table_rate[1:0]) ? draw_rate[1:0] : table_rate[1:0];
      end
      default: begin
        rate[3:2] = (draw_rate[3:2] > table_rate[3:2]) ? draw_rate[3:2] : table_rate[3:2];
        rate[1:0] = (draw_rate[1:0] > table_rate[1:0]) ? draw_rate[1:0] : table_rate[1:0];
      end
    endcase
  end

  // rate change against the tile walked before, in issue order
  assign change = rate != last_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_rate <= RATE_1X1;
    end else if (walked_valid) begin
      last_rate <= rate;
    end
  end

  // queued tile
  assign tile_valid = walked_valid;
  assign tile.value = walked.value;
  assign tile.depth = walked.depth;
  assign tile.tx = walked.tx;
  assign tile.ty = walked.ty;
  assign tile.x_first = walked.x_first;
  assign tile.x_last = walked.x_last;
  assign tile.y_first = walked.y_first;
  assign tile.y_last = walked.y_last;
  assign tile.first = walked.first;
  assign tile.lanes = walked.lanes;
  assign tile.rate = rate;
  assign tile.change = change;

endmodule
