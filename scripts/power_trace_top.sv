// Activity trace of the chip testbench

module power_trace_top;
  butterwort_tb bench ();

  // Dump the chip's nets when a file is named
  string trace_file;
  initial begin
    if ($value$plusargs("vcd=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
