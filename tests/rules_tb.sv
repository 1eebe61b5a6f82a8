// Abeam-CAL bank order and load rules run

`timescale 1ns / 1ps

module rules_tb;

  abeam_cal_tb bench ();

`ifdef HISTORY_LANE_MACROS
  initial
    $display("rules: checking the history's lane order, the ZERO_FILL and ACTIVE_EN gates, the held write data and the CORDIC at a channel's end");
`else
  initial
    $display("rules: checking the history's bank order, the ZERO_FILL and ACTIVE_EN gates, the held write data and the CORDIC at a channel's end");
`endif

  // Print the counts and the verdict
  final begin
    bit complete;
    complete = bench.stim_count > 0 && bench.line_index == bench.stim_count - 1;
    $display("rules: %s run, %0d host reads behind the other lane's estimator read, %0d ZERO_FILL loads, %0d ACTIVE_EN loads, %0d read launches and %0d channel ends checked",
             bench.test_name, rules_counts::host_waits, rules_counts::fill_loads,
             rules_counts::active_loads, rules_counts::read_launches, rules_counts::channel_ends);
`ifdef HISTORY_LANE_MACROS
    $display("rules: %s run, lane order of %0d dump writes, %0d estimator reads, %0d host reads of a low half and %0d of a high half checked",
             bench.test_name, rules_counts::lane_writes, rules_counts::lane_estimator_reads,
             rules_counts::lane_host_reads[0], rules_counts::lane_host_reads[1]);
`endif
    $display("rules: %0d checks failed", rules_counts::failures);
    if (!complete)
      $display("rules: the bench stopped at stim line %0d of %0d", bench.line_index, bench.stim_count);
    if (bench.run_failed)
      $display("rules: the bench failed");
    if (rules_counts::failures == 0 && complete && !bench.run_failed)
      $display("RULES PASS");
    else
      $display("RULES FAIL");
  end

endmodule
