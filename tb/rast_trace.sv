module rast_trace;

  // the bench itself writes no file, so the dump for toggle counts is added here
  rast_tb tb ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "rast_trace.vcd";
    $dumpfile(path);
    $dumpvars(0, tb);
  end

endmodule
