// Runs the top-level bench and dumps the design's port signals
`timescale 1ns/1ps

module trace_top;

  bsd_tb bench ();

  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "trace.vcd";
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end

endmodule
