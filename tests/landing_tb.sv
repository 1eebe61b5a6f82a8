// Abeam-CAL bus write landings

`timescale 1ns / 1ps

// register block of the design, which the derivative holds in its instance u_cal
`ifndef LANDING_CSR
`define LANDING_CSR bench.dut.u_csr
`endif

module landing_tb;

  localparam int REACH = 16;

  abeam_cal_tb bench ();

  int chirps [$];
  int marks [$];
  int change_lines [$];
  logic [15:0] change_values [$];
  int clear_lines [$];
  string clear_names [$];
  logic [15:0] held;
  int printed;
  int cleared;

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

  // Name a clear by the nearest fill mark m, both given as the line at whose end they act
  function automatic string mark_relative(int line);
    int nearest;
    int offset;
    nearest = -1;
    foreach (marks[index])
      if (marks[index] >= line - REACH && marks[index] <= line + REACH
          && (nearest < 0 || (marks[index] - line) ** 2 < (nearest - line) ** 2))
        nearest = marks[index];
    if (nearest < 0)
      return $sformatf("no fill mark within %0d cycles", REACH);
    offset = line - nearest;
    if (offset == 0)
      return $sformatf("fill mark at line %0d, m", nearest);
    return $sformatf("fill mark at line %0d, m%s%0d", nearest, offset > 0 ? "+" : "-",
                     offset > 0 ? offset : -offset);
  endfunction

  function automatic void print_landing();
    $display("landing: CHAN_EN %04h from line %0d, %s", change_values[0], change_lines[0],
             relative(change_lines[0]));
    void'(change_lines.pop_front());
    void'(change_values.pop_front());
    printed++;
  endfunction

  function automatic void print_clear();
    $display("landing: %s write from line %0d, %s", clear_names[0], clear_lines[0] + 1,
             mark_relative(clear_lines[0]));
    void'(clear_lines.pop_front());
    void'(clear_names.pop_front());
    cleared++;
  endfunction

  // Sample the core's registers in the middle of every port cycle
  // The bench drives stim line i just after a clk edge, so the registers then hold their values of cycle i.
  // A write strobe of IRQ_STATUS or ZERO_FILL in line i clears the register at the end of i, and a fill mark
  // in line i sets it there.
  initial begin
    printed = 0;
    cleared = 0;
    wait (bench.checking_fabric);
    wait (bench.line_index == 0);
    held = `LANDING_CSR.chan_en;
    $display("landing: CHAN_EN %04h at line 0", held);
    forever begin
      @(posedge bench.clk);
      #(bench.clk_period * 0.5);
      if (bench.rx_valid === 1'b1 && bench.rx_first === 1'b1 && bench.rx_chirp === 1'b1)
        chirps.push_back(bench.line_index);
      if (`LANDING_CSR.ev_zero_fill !== '0)
        marks.push_back(bench.line_index);
      if (`LANDING_CSR.chan_en !== held) begin
        held = `LANDING_CSR.chan_en;
        change_lines.push_back(bench.line_index);
        change_values.push_back(held);
      end
      if (`LANDING_CSR.write_irq_status !== 1'b0) begin
        clear_lines.push_back(bench.line_index);
        clear_names.push_back("IRQ_STATUS");
      end
      if (`LANDING_CSR.write_zero_fill !== 1'b0) begin
        clear_lines.push_back(bench.line_index);
        clear_names.push_back("ZERO_FILL");
      end

      // print a landing once every chirp or mark that can be its nearest is seen
      while (change_lines.size() > 0 && bench.line_index >= change_lines[0] + REACH)
        print_landing();
      while (clear_lines.size() > 0 && bench.line_index >= clear_lines[0] + REACH)
        print_clear();
    end
  end

  // Print the landings of the last cycles, which the bench's end cuts short
  final begin
    while (change_lines.size() > 0)
      print_landing();
    while (clear_lines.size() > 0)
      print_clear();
    $display("landing: %0d changes of CHAN_EN, %0d chirps", printed, chirps.size());
    $display("landing: %0d writes of IRQ_STATUS and ZERO_FILL, %0d fill marks", cleared, marks.size());
  end

endmodule
