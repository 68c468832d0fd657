// Port activity dump of the tile bench
module bru_tile_port_activity;
  string file;
  real start_ns;
  real length_ns;

  // Dump the tile's ports over a window of the run
  initial begin
    if ($value$plusargs("port_vcd=%s", file)) begin
      if (!$value$plusargs("port_vcd_start_ns=%f", start_ns)) start_ns = 0.0;
      if (!$value$plusargs("port_vcd_length_ns=%f", length_ns)) length_ns = 2000.0;
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, bru_tile_tb.dut);
      #(length_ns);
      $dumpoff;
      $dumpflush;
    end
  end
endmodule
