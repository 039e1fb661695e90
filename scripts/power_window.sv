`timescale 1ns/1ps

module power_window;

  medora_prp_tb bench ();

  real   from_ns;
  real   to_ns;
  string saif;

  // The bench prints the figures of its window only at the end of the test, so the window comes from a
  // first run and the activity is recorded between its two times alone.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("saif=%s", saif))
      $fatal(1, "power_window needs +window_from_ns, +window_to_ns and +saif");
    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    $display("WINDOW START %0.3f", $realtime);
    #(to_ns - from_ns);
    $display("WINDOW END %0.3f", $realtime);
    $finish;
  end

endmodule
