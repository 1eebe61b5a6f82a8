// Abeam-CAL operand hold run

`timescale 1ns / 1ps

module power_hold_tb;

  abeam_cal_tb bench ();

  initial
    $display("power-hold: checking the correlators' adder inputs and the delay lines' reads of both lanes");

  // Print the counts and the verdict
  final begin
    bit complete;
    complete = bench.stim_count > 0 && bench.line_index == bench.stim_count - 1;
    $display("power-hold: %s run, %0d adds after a skip, %0d held line reads, %0d writes and %0d operand loads checked",
             bench.test_name, power_hold_counts::sum_holds, power_hold_counts::line_holds,
             power_hold_counts::writes, power_hold_counts::loads);
    $display("power-hold: %0d assertions failed", power_hold_counts::failures);
    if (!complete)
      $display("power-hold: the bench stopped at stim line %0d of %0d", bench.line_index, bench.stim_count);
    if (bench.run_failed)
      $display("power-hold: the bench failed");
    if (power_hold_counts::failures == 0 && complete && !bench.run_failed)
      $display("HOLD PASS");
    else
      $display("HOLD FAIL");
  end

endmodule
