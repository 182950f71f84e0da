// ============================================================================
// released_bench_harness.sv
// Top of the released testbench's runs
// ============================================================================

module released_bench_harness;

  timeunit 1ns;
  timeprecision 1ps;

  dwc_engine_tb bench ();

  // The released bench stops a run at its 20th error. With
  // +no_error_limit its error count is held at zero, so that the run goes
  // on to its end and every difference is printed. Its closing verdict then
  // means nothing, and only the ERROR lines are judged.
  initial begin
    if ($test$plusargs("no_error_limit")) begin
      force bench.error_count = 0;
    end
  end

  final begin
    $display("harness: run ended at %0t ps", $realtime);
  end

endmodule
