// Power runs of the slice testbench, with the activity dump that the bench itself may not write
module power_dump_top;

  npe_slice_tb bench ();

  real start_ns;
  string file_name;

  // Nothing is dumped unless both plusargs are given.
  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_file=%s", file_name)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
