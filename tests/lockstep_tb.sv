// Abeam-CAL lockstep run

`timescale 1ns / 1ps

// The lockstep wrapper stands in the place of abeam_cal, which the derivative holds as u_cal.
`ifndef CAL_INSTANCE
`define CAL_INSTANCE bench.dut
`endif

module lockstep_tb;

  abeam_cal_tb bench ();

  // Print the counts and the verdict
  final begin
    bit complete;
    complete = bench.stim_count > 0 && bench.line_index == bench.stim_count - 1;
    $display("lockstep: %s run, %0d cycles, %0d comparisons, %0d mismatches", bench.test_name, `CAL_INSTANCE.cycle,
             `CAL_INSTANCE.compared, `CAL_INSTANCE.mismatches);
    if (!complete)
      $display("lockstep: the bench stopped at stim line %0d of %0d", bench.line_index, bench.stim_count);
    if (bench.run_failed)
      $display("lockstep: the bench failed");
    if (`CAL_INSTANCE.mismatches == 0 && `CAL_INSTANCE.compared > 0 && complete && !bench.run_failed)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
  end

endmodule
