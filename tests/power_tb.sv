// Abeam-CAL activity window for power

`timescale 1ns / 1ps

module power_tb;

  abeam_cal_tb bench ();

  int first_line;
  int last_line;
  string activity;
  realtime opened;
  realtime closed;

  // Dump the nets of the block from stim line first_line up to the end of last_line
  // The bench changes line_index just after each clk edge, so the window is a whole number of cycles.
  initial begin
    if (!$value$plusargs("window_first=%d", first_line) || !$value$plusargs("window_last=%d", last_line)
        || !$value$plusargs("activity=%s", activity) || last_line < first_line) begin
      $error("power window: +window_first, +window_last and +activity are needed, in order");
      $finish;
    end
    $display("power window: dumping stim lines %0d to %0d into %s", first_line, last_line, activity);

    wait (bench.line_index == first_line);
    opened = $realtime;
    $dumpfile(activity);
    $dumpvars(1, bench.dut);

    // Stop the dump a cycle after the window, so the reader's end time falls clear of it
    wait (bench.line_index == last_line + 1);
    closed = $realtime;
    $display("power window: stim lines %0d to %0d, %0d cycles, from %0.0f ps to %0.0f ps", first_line, last_line,
             last_line - first_line + 1, opened * 1000.0, closed * 1000.0);
    @(posedge bench.clk);
    $dumpoff;
  end

endmodule
