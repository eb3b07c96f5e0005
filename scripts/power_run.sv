// Testbench run cut to a power window, for activity of the netlists
module power_run;

  timeunit 1ns;
  timeprecision 1ps;

  rgu_tb bench ();

  longint from_cycle;
  longint to_cycle;

  // the time of one edge, from which the windows are placed
  initial begin
    wait (bench.cycle == 100);
    $display("POWER cycle 100 at %0.3f ns", $realtime);
  end

  initial begin
    if ($value$plusargs("power_from_cycle=%d", from_cycle) && $value$plusargs("power_to_cycle=%d", to_cycle)) begin
      wait (bench.cycle == from_cycle);
      $display("POWER window from cycle %0d at %0.3f ns", from_cycle, $realtime);
      wait (bench.cycle == to_cycle);
      $display("POWER window to cycle %0d at %0.3f ns", to_cycle, $realtime);
      $finish;
    end
  end

endmodule
