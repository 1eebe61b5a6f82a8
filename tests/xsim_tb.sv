// Abeam-CAL four-state reset check

`timescale 1ns / 1ps
// The level's design file names the design's module in BENCH_DESIGN, as for the bench.
`ifndef BENCH_DESIGN
  `BENCH_DESIGN_is_not_defined
`endif

module xsim_tb;

  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_PHASE = 0.3;
  localparam real SETTLE = 0.001;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_ROUNDS = 40;
  localparam int SLOTS = 8;
  localparam int TAIL_CYCLES = 200;
  localparam int FORCE_CYCLES = 3;
  localparam int SHOW_LIMIT = 10;
  localparam real TIME_LIMIT = 20000.0;

  // ports
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [15:0] rx0_i;
  logic [15:0] rx0_q;
  logic [15:0] rx1_i;
  logic [15:0] rx1_q;
  logic rx_valid;
  logic rx_first;
  logic rx_chirp;
  wire [15:0] cx0_i;
  wire [15:0] cx0_q;
  wire [15:0] cx1_i;
  wire [15:0] cx1_q;
  wire cx_valid;
  wire cx_first;
  wire cx_chirp;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire pn_chip;
  wire pn_strobe;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  `BENCH_DESIGN dut (
    .rx0_i(rx0_i),
    .rx0_q(rx0_q),
    .cx0_i(cx0_i),
    .cx0_q(cx0_q),
    .rx1_i(rx1_i),
    .rx1_q(rx1_q),
    .cx1_i(cx1_i),
    .cx1_q(cx1_q),
    .rx_valid(rx_valid),
    .rx_first(rx_first),
    .rx_chirp(rx_chirp),
    .cx_valid(cx_valid),
    .cx_first(cx_first),
    .cx_chirp(cx_chirp),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .pn_chip(pn_chip),
    .pn_strobe(pn_strobe),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs by clock
  // Chain 15 shifts on hclk, so its scan output is judged with the fabric side.
  wire [19:0] core_controls = {cx_valid, cx_first, cx_chirp, pn_chip, pn_strobe, scan_out[14:0]};
  wire [3:0] fabric_controls = {ahb_hreadyout, ahb_hresp, irq, scan_out[15]};

  // core outputs with a reset value of zero
  wire [68:0] core_resets = {cx_valid, cx_first, cx_chirp, cx0_i, cx0_q, cx1_i, cx1_q, pn_chip, pn_strobe};

  // Control registers of the register block and the estimator's parked output
  // The netlist has no parked net, so there it is formed from the sequencer's mode flops and CTRL bit 2,
  // as the sequencer forms it.
`ifdef XSIM_NETLIST_REGISTERS
  `include "xsim_registers.svh"
  wire netlist_parked = netlist_mode == 2'd0 && netlist_control[2] == 1'b0;
  `define XSIM_REGISTER(name) netlist_``name
  `define XSIM_PARKED netlist_parked
  localparam string REGISTER_SOURCE = "their flops in the netlist, parked from the mode flops and CTRL bit 2";
`else
  `ifndef XSIM_CAL
    `XSIM_CAL_is_not_defined
  `endif
  `define XSIM_REGISTER(name) `XSIM_CAL.u_csr.name
  `define XSIM_PARKED `XSIM_CAL.u_est.parked
  localparam string REGISTER_SOURCE = "the RTL";
`endif

  bit core_armed;
  bit fabric_armed;
  bit core_scan_armed;
  bit fabric_scan_armed;
  int core_edges;
  int fabric_edges;
  int checks;
  int unknowns;
  bit core_in_reset;
  int reset_cycle;
  realtime reset_checked_at;
  int reset_checks;
  int reset_misses;
  int register_checks;
  int register_misses;
  bit reset_only;
  string forced_name;

  function automatic string unknown_names();
    string names;
    names = "";
    if (core_armed) begin
      if ($isunknown(cx_valid)) names = {names, " cx_valid"};
      if ($isunknown(cx_first)) names = {names, " cx_first"};
      if ($isunknown(cx_chirp)) names = {names, " cx_chirp"};
      if ($isunknown(pn_chip)) names = {names, " pn_chip"};
      if ($isunknown(pn_strobe)) names = {names, " pn_strobe"};
    end
    if (core_scan_armed)
      if ($isunknown(scan_out[14:0])) names = {names, $sformatf(" scan_out[14:0]=%b", scan_out[14:0])};
    if (fabric_armed) begin
      if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
      if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
      if ($isunknown(irq)) names = {names, " irq"};
    end
    if (fabric_scan_armed)
      if ($isunknown(scan_out[15])) names = {names, " scan_out[15]"};
    return names;
  endfunction

  task automatic check_controls();
    string names;
    if (!core_armed && !fabric_armed)
      return;
    checks++;
    names = unknown_names();
    if (names != "") begin
      unknowns++;
      if (unknowns <= SHOW_LIMIT)
        $error("xsim: unknown control output at %0.3f ns:%s", $realtime, names);
    end
  endtask

  function automatic string nonzero_names();
    string names;
    names = "";
    if (cx_valid !== 1'b0) names = {names, $sformatf(" cx_valid=%b", cx_valid)};
    if (cx_first !== 1'b0) names = {names, $sformatf(" cx_first=%b", cx_first)};
    if (cx_chirp !== 1'b0) names = {names, $sformatf(" cx_chirp=%b", cx_chirp)};
    if (cx0_i !== 16'h0) names = {names, $sformatf(" cx0_i=%h", cx0_i)};
    if (cx0_q !== 16'h0) names = {names, $sformatf(" cx0_q=%h", cx0_q)};
    if (cx1_i !== 16'h0) names = {names, $sformatf(" cx1_i=%h", cx1_i)};
    if (cx1_q !== 16'h0) names = {names, $sformatf(" cx1_q=%h", cx1_q)};
    if (pn_chip !== 1'b0) names = {names, $sformatf(" pn_chip=%b", pn_chip)};
    if (pn_strobe !== 1'b0) names = {names, $sformatf(" pn_strobe=%b", pn_strobe)};
    return names;
  endfunction

  // control registers off their reset values
  function automatic string register_names();
    string names;
    names = "";
    if (`XSIM_REGISTER(control) !== 3'd0)
      names = {names, $sformatf(" u_csr.control=%b", `XSIM_REGISTER(control))};
    if (`XSIM_REGISTER(chan_en) !== '1)
      names = {names, $sformatf(" u_csr.chan_en=%h", `XSIM_REGISTER(chan_en))};
    if (`XSIM_REGISTER(code_lag) !== 8'd0)
      names = {names, $sformatf(" u_csr.code_lag=%h", `XSIM_REGISTER(code_lag))};
    if (`XSIM_REGISTER(irq_enable) !== 4'd0)
      names = {names, $sformatf(" u_csr.irq_enable=%b", `XSIM_REGISTER(irq_enable))};
    if (`XSIM_REGISTER(coef_set0) !== 32'd0)
      names = {names, $sformatf(" u_csr.coef_set0=%h", `XSIM_REGISTER(coef_set0))};
    if (`XSIM_REGISTER(coef_set1) !== 30'd0)
      names = {names, $sformatf(" u_csr.coef_set1=%h", `XSIM_REGISTER(coef_set1))};
    if (`XSIM_REGISTER(man_cw_chan) !== 4'd0)
      names = {names, $sformatf(" u_csr.man_cw_chan=%h", `XSIM_REGISTER(man_cw_chan))};
    return names;
  endfunction

  // Check the core reset values once a time step
  task automatic check_reset_values();
    string names;
    bit missed;
    if (!core_in_reset || $realtime == reset_checked_at)
      return;
    reset_checked_at = $realtime;
    reset_checks++;
    names = nonzero_names();
    if (names != "") begin
      reset_misses++;
      if (reset_misses <= SHOW_LIMIT)
        $error("xsim: core output not low in reset at %0.3f ns, in the clk cycle after E%0d:%s", $realtime,
               reset_cycle + 3, names);
    end

    register_checks++;
    missed = 1'b0;
    names = register_names();
    if (names != "") begin
      missed = 1'b1;
      if (register_misses < SHOW_LIMIT)
        $error("xsim: control register not at its reset value at %0.3f ns, in the clk cycle after E%0d:%s",
               $realtime, reset_cycle + 3, names);
    end
    if (`XSIM_PARKED !== 1'b1) begin
      missed = 1'b1;
      if (register_misses < SHOW_LIMIT)
        $error("xsim: estimator not parked in reset at %0.3f ns, in the clk cycle after E%0d: parked=%b", $realtime,
               reset_cycle + 3, `XSIM_PARKED);
    end
    if (missed)
      register_misses++;
  endtask

  task automatic check_after_settle();
    #(SETTLE);
    check_controls();
    check_reset_values();
  endtask

  // Check every change of an output once it has settled
  always @(core_controls or fabric_controls or core_resets)
    fork
      check_after_settle();
    join_none

  // Check at every clock edge too, for values that never change
  always @(clk or hclk)
    fork
      check_after_settle();
    join_none

  // Count the clk cycles after E3
  always @(posedge clk)
    if (core_in_reset)
      reset_cycle++;

  // Arm the checks where the resets have acted
  // Both synchronizers pass the reset on at the second edge, and the core
  // registers take it at the third. rst_n is low from time 0, before the
  // first clk edge, so that edge is E1 and the third is E3.
  always @(posedge clk)
    if (!rst_n && !core_armed) begin
      core_edges++;
      if (core_edges == 3) begin
        #(SETTLE);
        core_armed = 1'b1;
        core_in_reset = 1'b1;
        $display("xsim: core outputs judged from %0.3f ns, the third clk edge of the reset (E3)", $realtime);
        $display("xsim: control registers and parked judged from E3 on %s", REGISTER_SOURCE);
        check_reset_values();
      end
    end

  // End the reset value checks where rst_n rises
  always @(posedge rst_n)
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      $display("xsim: reset values judged in %0d clk cycles after E3, up to %0.3f ns", reset_cycle, $realtime);
    end

  always @(posedge hclk)
    if (!hresetn && !fabric_armed) begin
      fabric_edges++;
      if (fabric_edges == 2) begin
        #(SETTLE);
        fabric_armed = 1'b1;
        $display("xsim: fabric outputs judged from %0.3f ns, the second hclk edge of the reset", $realtime);
      end
    end

  // Arm the scan outputs where the resets end
  // A chain's last register may sit behind a clock gate whose enable register
  // takes the reset only at the same edge, so it clears one gated edge later.
  always @(posedge rst_n)
    if (core_armed && !core_scan_armed) begin
      #(SETTLE);
      core_scan_armed = 1'b1;
      $display("xsim: core scan outputs judged from %0.3f ns, the end of the reset", $realtime);
    end

  always @(posedge hresetn)
    if (fabric_armed && !fabric_scan_armed) begin
      #(SETTLE);
      fabric_scan_armed = 1'b1;
      $display("xsim: fabric scan output judged from %0.3f ns, the end of the reset", $realtime);
    end

  // clocks
  // Take the level's clk period before the first edge, 1 ns when no +period_ns is given
  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!(clk_period > 0.0)) begin
      $error("xsim: no usable clk period in +period_ns");
      $display("XSIM FAIL");
      $finish;
    end
    $display("xsim: clk period %0.3f ns, hclk period %0.3f ns", clk_period, HCLK_PERIOD);
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // watchdog
  initial begin
    #(TIME_LIMIT);
    $error("xsim: watchdog, run still going at %0.1f ns", $realtime);
    $display("XSIM FAIL");
    $finish;
  end

  // AHB-Lite manager
  task automatic bus_idle();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'h0000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0000_0000;
  endtask

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.1);
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
      #(HCLK_PERIOD * 0.1);
    end while (ahb_hreadyout !== 1'b1);
    bus_idle();
    ahb_hwdata = write ? wdata : 32'h0000_0000;
    do begin
      @(posedge hclk);
      response = ahb_hresp;
      rdata = ahb_hrdata;
      #(HCLK_PERIOD * 0.1);
    end while (ahb_hreadyout !== 1'b1);
    ahb_hwdata = 32'h0000_0000;
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [2:0] size, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic response;
    transfer(write, addr, size, wdata, rdata, response);
    $display("xsim: %s of %04h, size %0d, ended %s with %h", write ? "write" : "read", addr, size,
             response === 1'b0 ? "OKAY" : (response === 1'b1 ? "ERROR" : "unknown"), write ? wdata : rdata);
  endtask

  // Report the checks and end the run
  task automatic finish_run();
    $display("xsim: %0d checks of 9 control outputs up to %0.3f ns, %0d found one unknown", checks, $realtime,
             unknowns);
    $display("xsim: %0d checks of 69 core output bits in reset, %0d found one not low", reset_checks, reset_misses);
    $display("xsim: %0d checks of the control registers and parked in reset, %0d found one off", register_checks,
             register_misses);
    if (unknowns > 0 || checks == 0 || reset_misses > 0 || reset_checks == 0 || register_misses > 0
        || register_checks == 0)
      $display("XSIM FAIL");
    else
      $display("XSIM PASS");
    $finish;
  endtask

  // Force one control output unknown, to see the check fail
  task automatic force_unknown(string name);
    case (name)
      "cx_valid": force cx_valid = 1'bx;
      "cx_first": force cx_first = 1'bx;
      "cx_chirp": force cx_chirp = 1'bx;
      "pn_chip": force pn_chip = 1'bx;
      "pn_strobe": force pn_strobe = 1'bx;
      "ahb_hreadyout": force ahb_hreadyout = 1'bx;
      "ahb_hresp": force ahb_hresp = 1'bx;
      "irq": force irq = 1'bx;
      "scan_out": force scan_out[0] = 1'bx;
      default: begin
        $error("xsim: no control output named %s to force", name);
        return;
      end
    endcase
    $display("xsim: %s forced unknown for %0d clk cycles", name, FORCE_CYCLES);
    repeat (FORCE_CYCLES) @(posedge clk);
    case (name)
      "cx_valid": release cx_valid;
      "cx_first": release cx_first;
      "cx_chirp": release cx_chirp;
      "pn_chip": release pn_chip;
      "pn_strobe": release pn_strobe;
      "ahb_hreadyout": release ahb_hreadyout;
      "ahb_hresp": release ahb_hresp;
      "irq": release irq;
      "scan_out": release scan_out[0];
      default: ;
    endcase
  endtask

  // Drive samples, eight slots a round
  task automatic drive_samples(int rounds);
    logic [31:0] pattern;
    pattern = 32'h1F2E_3D4C;
    for (int round = 0; round < rounds; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        @(posedge clk);
        #(clk_period * 0.1);
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        rx_valid = 1'b1;
        rx_first = slot == 0;
        rx_chirp = slot == 0 && round == 0;
        rx0_i = pattern[15:0];
        rx0_q = pattern[31:16];
        rx1_i = ~pattern[15:0];
        rx1_q = pattern[23:8];
      end
    end
    @(posedge clk);
    #(clk_period * 0.1);
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_chirp = 1'b0;
    rx0_i = 16'h0;
    rx0_q = 16'h0;
    rx1_i = 16'h0;
    rx1_q = 16'h0;
  endtask

  // main sequence
  initial begin
    core_armed = 1'b0;
    fabric_armed = 1'b0;
    core_edges = 0;
    fabric_edges = 0;
    checks = 0;
    unknowns = 0;
    core_in_reset = 1'b0;
    reset_cycle = 0;
    reset_checked_at = -1.0;
    reset_checks = 0;
    reset_misses = 0;
    register_checks = 0;
    register_misses = 0;
    reset_only = $test$plusargs("reset_only");
    if (!$value$plusargs("force_unknown=%s", forced_name))
      forced_name = "";

    // Hold both resets from time 0, with the inputs known and the state unknown
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_chirp = 1'b0;
    rx0_i = 16'h0;
    rx0_q = 16'h0;
    rx1_i = 16'h0;
    rx1_q = 16'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    bus_idle();
    $display("xsim: both resets asserted at time 0, rst_n for %0d clk cycles and hresetn for %0d hclk cycles",
             CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);

    // Release each reset after its minimum length
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(HCLK_PERIOD * 0.1);
        hresetn = 1'b1;
        $display("xsim: hresetn released at %0.3f ns", $realtime);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(clk_period * 0.1);
        rst_n = 1'b1;
        $display("xsim: rst_n released at %0.3f ns", $realtime);
      end
    join
    if (!core_armed || !fabric_armed) begin
      $error("xsim: the checks were not armed during the resets");
      $display("XSIM FAIL");
      $finish;
    end

    // Stop after the reset in the runs from random start states
    if (reset_only) begin
      repeat (4) @(posedge clk);
      finish_run();
    end

    // Idle with the clocks running
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xsim: %0d idle cycles done at %0.3f ns", IDLE_CYCLES, $realtime);

    // Set up over the bus, with one refused transfer
    access(1'b0, 16'h0000, 3'b010, 32'h0);
    access(1'b1, 16'h001C, 3'b010, 32'h0000_000F);
    access(1'b1, 16'h0004, 3'b010, 32'h0000_0003);
    access(1'b0, 16'h0004, 3'b001, 32'h0);

    // Send a little traffic
    if (forced_name != "")
      fork
        force_unknown(forced_name);
      join_none
    drive_samples(TRAFFIC_ROUNDS);
    $display("xsim: %0d samples sent in %0d rounds", 2 * SLOTS * TRAFFIC_ROUNDS, TRAFFIC_ROUNDS);
    repeat (TAIL_CYCLES) @(posedge clk);
    access(1'b0, 16'h0010, 3'b010, 32'h0);
    access(1'b0, 16'h0018, 3'b010, 32'h0);
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
