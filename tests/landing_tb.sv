// Abeam-CAL CHAN_EN landings

`timescale 1ns / 1ps

module landing_tb;

  localparam int REACH = 16;

  abeam_cal_tb bench ();

  int chirps [$];
  int change_lines [$];
  logic [15:0] change_values [$];
  logic [15:0] held;
  int printed;

  // Name a landing by the nearest chirp round slot-0 sample k
  function automatic string relative(int line);
    int nearest;
    int offset;
    nearest = -1;
    foreach (chirps[index])
      if (chirps[index] >= line - REACH && chirps[index] <= line + REACH
          && (nearest < 0 || (chirps[index] - line) ** 2 < (nearest - line) ** 2))
        nearest = chirps[index];
    if (nearest < 0)
      return $sformatf("no chirp within %0d cycles", REACH);
    offset = line - nearest;
    if (offset == 0)
      return $sformatf("chirp round slot 0 at line %0d, k", nearest);
    return $sformatf("chirp round slot 0 at line %0d, k%s%0d", nearest, offset > 0 ? "+" : "-",
                     offset > 0 ? offset : -offset);
  endfunction

  function automatic void print_landing();
    $display("landing: CHAN_EN %04h from line %0d, %s", change_values[0], change_lines[0],
             relative(change_lines[0]));
    void'(change_lines.pop_front());
    void'(change_values.pop_front());
    printed++;
  endfunction

  // Sample the core's CHAN_EN in the middle of every port cycle
  // The bench drives stim line i just after a clk edge, so the register then holds its value of cycle i.
  initial begin
    printed = 0;
    wait (bench.checking_fabric);
    wait (bench.line_index == 0);
    held = bench.dut.u_csr.chan_en;
    $display("landing: CHAN_EN %04h at line 0", held);
    forever begin
      @(posedge bench.clk);
      #(bench.clk_period * 0.5);
      if (bench.rx_valid === 1'b1 && bench.rx_first === 1'b1 && bench.rx_chirp === 1'b1)
        chirps.push_back(bench.line_index);
      if (bench.dut.u_csr.chan_en !== held) begin
        held = bench.dut.u_csr.chan_en;
        change_lines.push_back(bench.line_index);
        change_values.push_back(held);
      end

      // print a change once every chirp that can be its nearest is seen
      while (change_lines.size() > 0 && bench.line_index >= change_lines[0] + REACH)
        print_landing();
    end
  end

  // Print the changes of the last cycles, which the bench's end cuts short
  final begin
    while (change_lines.size() > 0)
      print_landing();
    $display("landing: %0d changes of CHAN_EN, %0d chirps", printed, chirps.size());
  end

endmodule
