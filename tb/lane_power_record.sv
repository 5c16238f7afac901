module lane_power_record;

  rast_tb tb ();

  bind rast_lane lane_power_probe probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .bcast_wake  (bcast_wake),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .bcast_credit(bcast_credit),
    .pack_valid  (pack_valid),
    .pack_data   (pack_data),
    .pack_ready  (pack_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
