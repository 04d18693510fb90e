// Activity window of the workload run

module power_activity;

  timeunit 1ns;
  timeprecision 1ps;

  cde_tb bench ();

  real   start_ns;
  real   end_ns;
  string file;

  // Dump from the window's start and end the run at its close. Verilator's
  // SAIF writer ignores $dumpoff, so the run must stop where the window ends.
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)
        || !$value$plusargs("saif=%s", file)) begin
      $display("power_activity: +window_start_ns, +window_end_ns and +saif are needed");
      $finish;
    end
    #(start_ns);
    $display("power_activity: dumping from %0.0f ns", $realtime);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $display("power_activity: window closed at %0.0f ns", $realtime);
    $finish;
  end

endmodule
