`timescale 1ns/1ps

module power_dump_tb;

  real   from_ns;
  real   to_ns;
  string dump_file;

  txd_tb bench ();

  // dump the block's nets over one window of the run, then end it
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns))
      $fatal(1, "power_dump_tb needs +dump_file=FILE, +dump_from_ns=T and +dump_to_ns=T");
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("DUMP %0.1f %0.1f", from_ns, to_ns);
    $finish;
  end

endmodule
