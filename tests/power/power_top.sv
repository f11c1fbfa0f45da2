`timescale 1ns/1ps
// Testbench wrapper that dumps the activity of one window: +dump_file=NAME +dump_start_ns=T0 +dump_end_ns=T1.
module power_top;
  qam_tb u_bench ();

  string file_name;
  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file_name) && $value$plusargs("dump_start_ns=%f", start_ns)
        && $value$plusargs("dump_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars;
      #(end_ns - start_ns);
      $display("dump %s from %0.1f to %0.1f ns", file_name, start_ns, end_ns);
      $finish;
    end
  end
endmodule
