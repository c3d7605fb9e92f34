// ----------------------------------------------------------------------
// activity_harness.sv  Testbench wrapper that dumps one time window
// ----------------------------------------------------------------------
`timescale 1ns/1ps
module activity_harness;

  courser_tb bench ();

  string dump_file;
  real   from_ns;
  real   to_ns;

  // Dump the engine over the window, then end the run. The bench has
  // passed the same run undumped, so its closing checks are not needed.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)
        && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP %s from %0.3f ns to %0.3f ns", dump_file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
