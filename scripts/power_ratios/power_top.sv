// -----------------------------------------------------------------------------
// power_top.sv : testbench wrapper that dumps dut activity
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module power_top;

  pertuis_nuc_tb bench ();

  // With +dump_file, the activity of dut is written from the start up to
  // +dump_end_ns, where the run ends. Without it the bench runs to its end.
  initial begin : dump
    real   end_ns;
    string dump_file;
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_end_ns=%f", end_ns)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns);
      $display("DUMP %0.1f ns written to %s", end_ns, dump_file);
      $finish;
    end
  end

endmodule
