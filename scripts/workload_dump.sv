// Runs the top-level testbench and dumps the activity of its design for power analysis.
module workload_dump;

  aalborg_fmt_tb bench ();

  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
