// Abeam-CAL gating checks

`timescale 1ns / 1ps

// abeam_cal's instance in the bench and its channel count, which the derivative holds as u_cal
`ifndef CAL_INSTANCE
`define CAL_INSTANCE bench.dut
`endif
`ifndef CAL_CHANNELS
`define CAL_CHANNELS 16
`endif
// HISTORY_LANE_MACROS: the history keeps each lane in one macro, u_hist_lane0 and u_hist_lane1

module gating_tb;

  localparam int CHANNELS = `CAL_CHANNELS;
  localparam int SLOTS = CHANNELS / 2;
  localparam int DEPTH = 64;
  localparam int PIPE_CYCLES = 7;
  localparam int QUIET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 32;
  localparam int BUS_MARGIN = 4;
  localparam int CUT_CYCLES = 128;
  localparam int SHOW_LIMIT = 10;
  localparam int NEVER = -1000000;

  abeam_cal_tb bench ();

  // Gates under check
  localparam int G_PIPE = 0;
  localparam int G_LANE0_TAGS = 1;
  localparam int G_LANE1_TAGS = 2;
  localparam int G_LANE0_COUNTS = 3;
  localparam int G_LANE1_COUNTS = 4;
  localparam int G_STAGE = 5;
  localparam int G_FETCH = 6;
  localparam int G_MACRO = 7;
`ifdef HISTORY_LANE_MACROS
  localparam int HISTORY_MACROS = 2;
`else
  localparam int HISTORY_MACROS = 4;
`endif
  localparam int MACROS = HISTORY_MACROS + 2;
  localparam int G_BANK = G_MACRO + MACROS;
  localparam int G_ESTIMATOR = G_BANK + 1;
  localparam int G_HOST = G_BANK + 2;
  localparam int G_NUMBER = G_BANK + 3;
  localparam int G_DUMP = G_BANK + 4;
  localparam int G_ACTIVE = G_DUMP + 1;
  localparam int G_ROUND_TAG = G_ACTIVE + 1;
  localparam int TAG_STAGES = 5;
  localparam int G_RECORD = G_ROUND_TAG + TAG_STAGES;
  localparam int G_SEQUENCER = G_RECORD + 1;
  localparam int G_COUNTERS = G_SEQUENCER + 1;
`ifdef HISTORY_LANE_MACROS
  localparam int G_LANE_WDATA = G_COUNTERS + 1;
  localparam int G_LANE_RDATA = G_LANE_WDATA + 2;
  localparam int GATES = G_LANE_RDATA + 2;
`else
  localparam int GATES = G_COUNTERS + 1;
`endif

  wire [GATES-1:0] gate_clk;
  wire [MACROS-1:0] macro_ce;
  wire [SLOTS-1:0] line_clk [0:1];
  string gate_name [0:GATES-1];

  assign gate_clk[G_PIPE] = `CAL_INSTANCE.u_slot.u_pipe_gate.gated_clk;
  assign gate_clk[G_LANE0_TAGS] = `CAL_INSTANCE.u_lane0.u_pipe_gate.gated_clk;
  assign gate_clk[G_LANE1_TAGS] = `CAL_INSTANCE.u_lane1.u_pipe_gate.gated_clk;
  assign gate_clk[G_LANE0_COUNTS] = `CAL_INSTANCE.u_lane0.u_delay.u_count_gate.gated_clk;
  assign gate_clk[G_LANE1_COUNTS] = `CAL_INSTANCE.u_lane1.u_delay.u_count_gate.gated_clk;
  assign gate_clk[G_STAGE] = `CAL_INSTANCE.u_slot.u_stage_gate.gated_clk;
  assign gate_clk[G_FETCH] = `CAL_INSTANCE.u_est.u_seq.u_fetch_gate.gated_clk;
`ifdef HISTORY_LANE_MACROS
  assign gate_clk[G_MACRO] = `CAL_INSTANCE.u_history.u_hist_lane0.u_macro_gate.gated_clk;
  assign gate_clk[G_MACRO + 1] = `CAL_INSTANCE.u_history.u_hist_lane1.u_macro_gate.gated_clk;
  assign gate_clk[G_BANK] = `CAL_INSTANCE.u_history.u_lane_gate.gated_clk;
  assign gate_clk[G_LANE_WDATA] = `CAL_INSTANCE.u_history.lane_input[0].u_wdata_gate.gated_clk;
  assign gate_clk[G_LANE_WDATA + 1] = `CAL_INSTANCE.u_history.lane_input[1].u_wdata_gate.gated_clk;
  assign gate_clk[G_LANE_RDATA] = `CAL_INSTANCE.u_history.u_hist_lane0.u_rdata_gate.gated_clk;
  assign gate_clk[G_LANE_RDATA + 1] = `CAL_INSTANCE.u_history.u_hist_lane1.u_rdata_gate.gated_clk;
`else
  assign gate_clk[G_MACRO] = `CAL_INSTANCE.u_history.u_hist0.u_macro_gate.gated_clk;
  assign gate_clk[G_MACRO + 1] = `CAL_INSTANCE.u_history.u_hist1.u_macro_gate.gated_clk;
  assign gate_clk[G_MACRO + 2] = `CAL_INSTANCE.u_history.u_hist2.u_macro_gate.gated_clk;
  assign gate_clk[G_MACRO + 3] = `CAL_INSTANCE.u_history.u_hist3.u_macro_gate.gated_clk;
  assign gate_clk[G_BANK] = `CAL_INSTANCE.u_history.u_bank_gate.gated_clk;
`endif
  assign gate_clk[G_MACRO + HISTORY_MACROS] = `CAL_INSTANCE.u_est.u_state.u_macro_gate.gated_clk;
  assign gate_clk[G_MACRO + HISTORY_MACROS + 1] = `CAL_INSTANCE.u_est.u_table.u_macro_gate.gated_clk;
  assign gate_clk[G_ESTIMATOR] = `CAL_INSTANCE.u_history.u_estimator_gate.gated_clk;
  assign gate_clk[G_HOST] = `CAL_INSTANCE.u_history.u_host_gate.gated_clk;
  assign gate_clk[G_NUMBER] = `CAL_INSTANCE.u_history.u_number_gate.gated_clk;
  assign gate_clk[G_DUMP] = `CAL_INSTANCE.u_csr.u_dump_gate.gated_clk;
  assign gate_clk[G_ACTIVE] = `CAL_INSTANCE.u_slot.u_active_gate.gated_clk;
  assign gate_clk[G_RECORD] = `CAL_INSTANCE.u_slot.u_record_gate.gated_clk;
  assign gate_clk[G_SEQUENCER] = `CAL_INSTANCE.u_est.u_seq.u_seq_gate.gated_clk;
  assign gate_clk[G_COUNTERS] = `CAL_INSTANCE.u_est.u_seq.u_count_gate.gated_clk;

  // Take the round tag gates of P1 to P5
  for (genvar stage = 1; stage <= TAG_STAGES; stage++) begin : gen_round_tag
    assign gate_clk[G_ROUND_TAG + stage - 1] = `CAL_INSTANCE.u_slot.gen_tag_stage[stage].u_gate.gated_clk;
  end

`ifdef HISTORY_LANE_MACROS
  wire [1:0] lane_we;

  assign macro_ce[0] = `CAL_INSTANCE.u_history.u_hist_lane0.ce;
  assign macro_ce[1] = `CAL_INSTANCE.u_history.u_hist_lane1.ce;
  assign lane_we[0] = `CAL_INSTANCE.u_history.u_hist_lane0.we;
  assign lane_we[1] = `CAL_INSTANCE.u_history.u_hist_lane1.we;
`else
  assign macro_ce[0] = `CAL_INSTANCE.u_history.u_hist0.ce;
  assign macro_ce[1] = `CAL_INSTANCE.u_history.u_hist1.ce;
  assign macro_ce[2] = `CAL_INSTANCE.u_history.u_hist2.ce;
  assign macro_ce[3] = `CAL_INSTANCE.u_history.u_hist3.ce;
`endif
  assign macro_ce[HISTORY_MACROS] = `CAL_INSTANCE.u_est.u_state.ce;
  assign macro_ce[HISTORY_MACROS + 1] = `CAL_INSTANCE.u_est.u_table.ce;

  // Take the line clocks of every slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_line
    assign line_clk[0][slot] = `CAL_INSTANCE.u_lane0.u_delay.gen_channel[slot].gated_clk;
    assign line_clk[1][slot] = `CAL_INSTANCE.u_lane1.u_delay.gen_channel[slot].gated_clk;
  end

  initial begin
    gate_name[G_PIPE] = "slot pipeline (u_slot.u_pipe_gate)";
    gate_name[G_LANE0_TAGS] = "lane 0 tags (u_lane0.u_pipe_gate)";
    gate_name[G_LANE1_TAGS] = "lane 1 tags (u_lane1.u_pipe_gate)";
    gate_name[G_LANE0_COUNTS] = "lane 0 line counts (u_lane0.u_delay.u_count_gate)";
    gate_name[G_LANE1_COUNTS] = "lane 1 line counts (u_lane1.u_delay.u_count_gate)";
    gate_name[G_STAGE] = "CHAN_EN stage (u_slot.u_stage_gate)";
    gate_name[G_FETCH] = "sequencer fetch (u_est.u_seq.u_fetch_gate)";
`ifdef HISTORY_LANE_MACROS
    gate_name[G_MACRO] = "macro clock u_history.u_hist_lane0";
    gate_name[G_MACRO + 1] = "macro clock u_history.u_hist_lane1";
    gate_name[G_BANK] = "history lanes (u_history.u_lane_gate)";
    for (int lane = 0; lane < 2; lane++) begin
      gate_name[G_LANE_WDATA + lane] = $sformatf("write data %0d (u_history.lane_input[%0d].u_wdata_gate)", lane, lane);
      gate_name[G_LANE_RDATA + lane] = $sformatf("read data %0d (u_history.u_hist_lane%0d.u_rdata_gate)", lane, lane);
    end
`else
    gate_name[G_MACRO] = "macro clock u_history.u_hist0";
    gate_name[G_MACRO + 1] = "macro clock u_history.u_hist1";
    gate_name[G_MACRO + 2] = "macro clock u_history.u_hist2";
    gate_name[G_MACRO + 3] = "macro clock u_history.u_hist3";
    gate_name[G_BANK] = "history banks (u_history.u_bank_gate)";
`endif
    gate_name[G_MACRO + HISTORY_MACROS] = "macro clock u_est.u_state";
    gate_name[G_MACRO + HISTORY_MACROS + 1] = "macro clock u_est.u_table";
    gate_name[G_ESTIMATOR] = "history estimator (u_history.u_estimator_gate)";
    gate_name[G_HOST] = "history host (u_history.u_host_gate)";
    gate_name[G_NUMBER] = "history number (u_history.u_number_gate)";
    gate_name[G_DUMP] = "CSR dump (u_csr.u_dump_gate)";
    gate_name[G_ACTIVE] = "ACTIVE_EN (u_slot.u_active_gate)";
    for (int stage = 1; stage <= TAG_STAGES; stage++)
      gate_name[G_ROUND_TAG + stage - 1] = $sformatf("round tag P%0d (u_slot.gen_tag_stage[%0d].u_gate)", stage,
                                                     stage);
    gate_name[G_RECORD] = "record slot and dump (u_slot.u_record_gate)";
    gate_name[G_SEQUENCER] = "sequencer (u_est.u_seq.u_seq_gate)";
    gate_name[G_COUNTERS] = "counters, not judged (u_est.u_seq.u_count_gate)";
  end

  // Checks and their counts
  localparam int C_P0 = 0;
  localparam int C_LINE = 1;
  localparam int C_COUNT = 2;
  localparam int C_PIPE = 3;
  localparam int C_TAGS = 4;
  localparam int C_STAGE = 5;
  localparam int C_PARKED = 6;
  localparam int C_IDLE = 7;
  localparam int C_WAKE = 8;
  localparam int C_MACRO = 9;
  localparam int C_QUIET = 10;
  localparam int C_ACTIVE = 11;
  localparam int C_ROUND_TAG = 12;
  localparam int C_RECORD = 13;
  localparam int C_SEQUENCER = 14;
`ifdef HISTORY_LANE_MACROS
  localparam int C_LANE_WRITE = 15;
  localparam int C_LANE_READ = 16;
  localparam int CHECKS = 17;
`else
  localparam int CHECKS = 15;
`endif

  string check_name [0:CHECKS-1];
  int made [0:CHECKS-1];
  int failed [0:CHECKS-1];

  initial begin
    check_name[C_P0] = "P0 registers";
    check_name[C_LINE] = "delay line";
    check_name[C_COUNT] = "count gate";
    check_name[C_PIPE] = "pipeline gate";
    check_name[C_TAGS] = "tag gate";
    check_name[C_STAGE] = "stage gate";
    check_name[C_PARKED] = "fetch gate parked";
    check_name[C_IDLE] = "fetch gate idle";
    check_name[C_WAKE] = "sequencer wake";
    check_name[C_MACRO] = "macro clock";
    check_name[C_QUIET] = "quiet gate";
    check_name[C_ACTIVE] = "active gate";
    check_name[C_ROUND_TAG] = "round tag gate";
    check_name[C_RECORD] = "record gate";
    check_name[C_SEQUENCER] = "sequencer gate";
`ifdef HISTORY_LANE_MACROS
    check_name[C_LANE_WRITE] = "write data gate";
    check_name[C_LANE_READ] = "read data gate";
`endif
    for (int check = 0; check < CHECKS; check++) begin
      made[check] = 0;
      failed[check] = 0;
    end
  end

  // Report a failure, the first few of each check in full
  task automatic fail(int check, int line, string text);
    failed[check]++;
    if (failed[check] <= SHOW_LIMIT)
      $error("gating: %s failed in cycle %0d, %s", check_name[check], line, text);
    if (failed[check] == SHOW_LIMIT)
      $display("gating: further failures of %s are counted, not shown", check_name[check]);
  endtask

  // Bus transfers in flight
  int cycle;
  bit in_data_phase;
  logic [15:0] data_addr;
  bit flight_chan_en;
  bit flight_state;
  int bus_end;
  int chan_en_end;
  int state_end;

  initial begin
    cycle = 0;
    in_data_phase = 1'b0;
    data_addr = 16'h0;
    flight_chan_en = 1'b0;
    flight_state = 1'b0;
    bus_end = NEVER;
    chan_en_end = NEVER;
    state_end = NEVER;
  end

  // Follow each transfer from its address phase to the end of its data phase
  // The bus is sampled at the falling edge of hclk, where it holds what the next rising edge takes.
  always @(negedge bench.hclk) begin
    if (bench.hresetn !== 1'b1) begin
      // Keep a cut transfer in flight a while, since the core may still serve it
      if (in_data_phase) begin
        bus_end = cycle + CUT_CYCLES;
        if (flight_chan_en)
          chan_en_end = cycle + CUT_CYCLES;
        if (flight_state)
          state_end = cycle + CUT_CYCLES;
      end
      in_data_phase = 1'b0;
      flight_chan_en = 1'b0;
      flight_state = 1'b0;
    end else begin
      // End the data phase
      if (in_data_phase && bench.ahb_hreadyout === 1'b1) begin
        in_data_phase = 1'b0;
        bus_end = cycle;
        if (flight_chan_en)
          chan_en_end = cycle;
        if (flight_state)
          state_end = cycle;
        flight_chan_en = 1'b0;
        flight_state = 1'b0;
      end

      // Take a new address phase
      if (!in_data_phase && bench.ahb_hsel === 1'b1 && bench.ahb_htrans[1] === 1'b1
          && bench.ahb_hreadyout === 1'b1) begin
        in_data_phase = 1'b1;
        data_addr = bench.ahb_haddr;
        flight_chan_en = bench.ahb_hwrite === 1'b1 && data_addr[15:2] == 14'h0002;
        flight_state = data_addr[15:10] == 6'b001000;
      end
    end
  end

  // Recent cycles, one entry per clk cycle
  int line_of [0:DEPTH-1];
  bit rst_port [0:DEPTH-1];
  bit in_reset [0:DEPTH-1];
  bit accepted [0:DEPTH-1];
  int slot_of [0:DEPTH-1];
  bit chirp_slot0 [0:DEPTH-1];
  bit in_dump [0:DEPTH-1];
  logic [CHANNELS-1:0] chan_en [0:DEPTH-1];
  logic [CHANNELS-1:0] active_en [0:DEPTH-1];
  logic [15:0] rx_i [0:1][0:DEPTH-1];
  logic [15:0] rx_q [0:1][0:DEPTH-1];
  logic [15:0] p0_i [0:1][0:DEPTH-1];
  logic [15:0] p0_q [0:1][0:DEPTH-1];
  logic capture [0:1][0:DEPTH-1];
  logic est_en [0:DEPTH-1];
  logic busy [0:DEPTH-1];
  logic parked [0:DEPTH-1];
  logic dump_done [0:DEPTH-1];
  logic [MACROS-1:0] ce [0:DEPTH-1];
`ifdef HISTORY_LANE_MACROS
  logic [1:0] we [0:DEPTH-1];
`endif
  bit state_busy [0:DEPTH-1];
  bit chan_en_busy [0:DEPTH-1];

  int last_slot;
  int last_round;
  int settle_left;
  bit dump_round;
  int last_accepted;
  int last_reset;
  int last_busy;
  int counted;
  int quiet;
  int open_count [0:GATES-1];
  int line_count [0:1];
  int p0_loads [0:1];

  initial begin
    last_slot = SLOTS - 1;
    last_round = NEVER;
    settle_left = 0;
    dump_round = 1'b0;
    last_accepted = NEVER;
    last_reset = NEVER;
    last_busy = NEVER;
    counted = 0;
    quiet = 0;
    for (int gate = 0; gate < GATES; gate++)
      open_count[gate] = 0;
    for (int lane = 0; lane < 2; lane++) begin
      line_count[lane] = 0;
      p0_loads[lane] = 0;
    end
    for (int entry = 0; entry < DEPTH; entry++)
      line_of[entry] = -1;
  end

  // Find the entry of a cycle
  function automatic int at(int number);
    return ((number % DEPTH) + DEPTH) % DEPTH;
  endfunction

  // Skip gates in reset and in the cycle after it, where every enable is held high
  function automatic bit exempt(int number);
    return in_reset[at(number)] || in_reset[at(number - 1)] || line_of[at(number - 1)] < 0;
  endfunction

  // Record the cycle that started at the last rising edge of clk
  // The cycle is sampled a quarter period after the edge. The bench has driven its ports by then, and a
  // gated clock is still high only when its gate opened at that edge.
  task automatic record_cycle(int number);
    int entry;
    bit settling;
    entry = at(number);
    line_of[entry] = bench.line_index;
    rst_port[entry] = bench.rst_n === 1'b1;

    // Follow the core reset two edges behind the port
    in_reset[entry] = number < 2 || !rst_port[at(number - 2)];
    if (in_reset[entry]) begin
      last_slot = SLOTS - 1;
      last_reset = number;
      last_round = NEVER;
      settle_left = 0;
      dump_round = 1'b0;
    end

    // Number the slot of an accepted sample
    accepted[entry] = bench.rx_valid === 1'b1 && !in_reset[entry];
    slot_of[entry] = -1;
    chirp_slot0[entry] = 1'b0;
    if (accepted[entry]) begin
      slot_of[entry] = bench.rx_first === 1'b1 ? 0 : (last_slot + 1) % SLOTS;
      last_slot = slot_of[entry];
      last_accepted = number;
      chirp_slot0[entry] = bench.rx_first === 1'b1 && bench.rx_chirp === 1'b1;
    end

    // Decide at each round start whether the round belongs to a dump
    // A round after a pause of 2S cycles or a core reset settles, and so do the next CODE_LAG + 1 rounds.
    if (accepted[entry] && bench.rx_first === 1'b1) begin
      settling = number - last_round >= 2 * SLOTS || settle_left > 0;
      if (number - last_round >= 2 * SLOTS)
        settle_left = int'(`CAL_INSTANCE.code_lag) + 1;
      else if (settle_left > 0)
        settle_left--;
      dump_round = `CAL_INSTANCE.corr_en === 1'b1 && !settling;
      last_round = number;
    end
    in_dump[entry] = accepted[entry] && dump_round;

    // Take the registers as the design holds them
    chan_en[entry] = `CAL_INSTANCE.chan_en;
    active_en[entry] = `CAL_INSTANCE.active_en;
    est_en[entry] = `CAL_INSTANCE.est_en;
    busy[entry] = `CAL_INSTANCE.est_busy;
    parked[entry] = `CAL_INSTANCE.est_parked;
    dump_done[entry] = `CAL_INSTANCE.dump_done;
    ce[entry] = macro_ce;
`ifdef HISTORY_LANE_MACROS
    we[entry] = lane_we;
`endif
    rx_i[0][entry] = bench.rx0_i;
    rx_q[0][entry] = bench.rx0_q;
    rx_i[1][entry] = bench.rx1_i;
    rx_q[1][entry] = bench.rx1_q;
    p0_i[0][entry] = `CAL_INSTANCE.u_lane0.sample_i;
    p0_q[0][entry] = `CAL_INSTANCE.u_lane0.sample_q;
    p0_i[1][entry] = `CAL_INSTANCE.u_lane1.sample_i;
    p0_q[1][entry] = `CAL_INSTANCE.u_lane1.sample_q;
    capture[0][entry] = `CAL_INSTANCE.u_lane0.capture;
    capture[1][entry] = `CAL_INSTANCE.u_lane1.capture;
    if (busy[entry] !== 1'b0)
      last_busy = number;

    // Note the transfers in flight
    state_busy[entry] = flight_state || number - state_end <= BUS_MARGIN;
    chan_en_busy[entry] = flight_chan_en || number - chan_en_end <= BUS_MARGIN;
  endtask

  // Decide whether a lane uses a sample
  // A chirp round's slot-0 sample is live and enabled by CHAN_EN of its own cycle. Any other sample is
  // live by ACTIVE_EN or CHAN_EN of its port cycle, and enabled by ACTIVE_EN of its P0 cycle.
  function automatic bit live(int number, int lane);
    int entry;
    int channel;
    entry = at(number);
    if (!accepted[entry])
      return 1'b0;
    channel = 2 * slot_of[entry] + lane;
    if (chirp_slot0[entry])
      return chan_en[entry][channel] === 1'b1;
    return active_en[entry][channel] === 1'b1 || chan_en[entry][channel] === 1'b1;
  endfunction

  function automatic bit enabled(int number, int lane);
    int entry;
    int channel;
    entry = at(number);
    if (!accepted[entry])
      return 1'b0;
    channel = 2 * slot_of[entry] + lane;
    if (chirp_slot0[entry])
      return chan_en[entry][channel] === 1'b1;
    return active_en[at(number + 1)][channel] === 1'b1;
  endfunction

  // Check the P0 registers and their load enable after port cycle number - 1
  task automatic check_p0(int number);
    int port;
    int now;
    bit used;
    port = at(number - 1);
    now = at(number);
    if (line_of[port] < 0 || in_reset[port])
      return;
    for (int lane = 0; lane < 2; lane++) begin
      used = live(number - 1, lane) || enabled(number - 1, lane);
      made[C_P0]++;
      if (capture[lane][port] !== 1'b0)
        p0_loads[lane]++;
      if (capture[lane][port] !== used)
        fail(C_P0, line_of[port], $sformatf("u_lane%0d.capture %b with%s a sample that the lane uses", lane,
                                              capture[lane][port], used ? "" : "out"));
      if (used) begin
        if (p0_i[lane][now] !== rx_i[lane][port] || p0_q[lane][now] !== rx_q[lane][port])
          fail(C_P0, line_of[port], $sformatf("u_lane%0d.sample_i/q missed the sample of slot %0d", lane,
                                                slot_of[port]));
      end else if (p0_i[lane][now] !== p0_i[lane][port] || p0_q[lane][now] !== p0_q[lane][port]) begin
        fail(C_P0, line_of[port], $sformatf("u_lane%0d.sample_i/q loaded without a sample that the lane uses%s",
                                              lane, accepted[port] ? $sformatf(" (slot %0d)", slot_of[port]) :
                                              ""));
      end
    end
  endtask

  // Check the delay lines, which shift at the end of the P0 cycle of a live sample
  task automatic check_lines(int number);
    int port;
    bit expected;
    port = number - 2;
    if (line_of[at(port)] < 0)
      return;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        expected = slot_of[at(port)] == slot && live(port, lane);
        made[C_LINE]++;
        if (line_clk[lane][slot] !== 1'b0 && !exempt(number - 1))
          line_count[lane]++;
        if (line_clk[lane][slot] !== expected)
          fail(C_LINE, line_of[at(port)], $sformatf("u_lane%0d.u_delay.gen_channel[%0d] %s", lane, slot,
                                                      expected ? "missed a live sample" :
                                                      "loaded outside its channel's live slot"));
      end
    end
  endtask

  // Compare a gate with the cycles in which it must be open
  task automatic expect_gate(int check, int gate, bit expected, int line, string reason);
    bit open;
    open = gate_clk[gate] !== 1'b0;
    made[check]++;
    if (open != expected)
      fail(check, line, $sformatf("%s %s %s", gate_name[gate], open ? "open with no" : "closed with a", reason));
  endtask

  // Check the gates that opened at the end of cycle number - 1
  task automatic check_gates(int number);
    int open_cycle;
    int entry;
    int previous;
    bit open [0:GATES-1];
    bit in_p0;
    bit in_pipe;
    bit chan_en_changed;
    bit settled;
    bit between_passes;
    bit quiet_cycle;
    bit in_dump_pipe;
    bit resting;
    open_cycle = number - 1;
    entry = at(open_cycle);
    previous = at(open_cycle - 1);
    if (line_of[entry] < 0)
      return;
    for (int gate = 0; gate < GATES; gate++)
      open[gate] = gate_clk[gate] !== 1'b0;

    // Compare each macro clock with its chip enable, also in reset
    for (int macro = 0; macro < MACROS; macro++) begin
      made[C_MACRO]++;
      if (open[G_MACRO + macro] != (ce[entry][macro] !== 1'b0))
        fail(C_MACRO, line_of[entry], $sformatf("%s %s with chip enable %b", gate_name[G_MACRO + macro],
                                                 open[G_MACRO + macro] ? "pulsed" : "stopped", ce[entry][macro]));
    end

    // Load ACTIVE_EN at the end of P0 of a chirp round's slot-0 sample, and through reset
    if (line_of[previous] >= 0)
      expect_gate(C_ACTIVE, G_ACTIVE, in_reset[previous] || chirp_slot0[previous], line_of[entry],
                  "chirp round's slot-0 sample in P0 or core reset");

    if (exempt(open_cycle))
      return;

    counted++;
    for (int gate = 0; gate < GATES; gate++)
      if (open[gate])
        open_count[gate]++;

    // Look for samples in P0 and in P0 to P6
    in_p0 = accepted[previous];
    in_pipe = 1'b0;
    for (int stage = 1; stage <= PIPE_CYCLES; stage++)
      if (accepted[at(open_cycle - stage)])
        in_pipe = 1'b1;
    expect_gate(C_COUNT, G_LANE0_COUNTS, in_p0, line_of[entry], "sample in P0");
    expect_gate(C_COUNT, G_LANE1_COUNTS, in_p0, line_of[entry], "sample in P0");
    expect_gate(C_PIPE, G_PIPE, in_pipe, line_of[entry], "sample in P0 to P6");
    expect_gate(C_TAGS, G_LANE0_TAGS, in_pipe, line_of[entry], "sample in P0 to P6");
    expect_gate(C_TAGS, G_LANE1_TAGS, in_pipe, line_of[entry], "sample in P0 to P6");

    // Hold the round tag gates to samples in the pipeline, and the record gate to samples of a dump
    in_dump_pipe = 1'b0;
    for (int stage = 1; stage <= PIPE_CYCLES; stage++)
      if (in_dump[at(open_cycle - stage)])
        in_dump_pipe = 1'b1;
    for (int gate = G_ROUND_TAG; gate < G_ROUND_TAG + TAG_STAGES; gate++) begin
      made[C_ROUND_TAG]++;
      if (open[gate] && !in_pipe)
        fail(C_ROUND_TAG, line_of[entry], $sformatf("%s open with no sample in P0 to P6", gate_name[gate]));
    end
    made[C_RECORD]++;
    if (open[G_RECORD] && !in_dump_pipe)
      fail(C_RECORD, line_of[entry], $sformatf("%s open with no sample of a dump's round in P0 to P6",
                                               gate_name[G_RECORD]));

    // Load the CHAN_EN stage after CHAN_EN changes, or while a write to it is in flight
    chan_en_changed = chan_en[entry] !== chan_en[previous];
    made[C_STAGE]++;
    if (chan_en_changed && !open[G_STAGE])
      fail(C_STAGE, line_of[entry], $sformatf("%s closed in the cycle after CHAN_EN changed to %h",
                                              gate_name[G_STAGE], chan_en[entry]));
    if (open[G_STAGE] && !chan_en_changed && !chan_en_busy[entry])
      fail(C_STAGE, line_of[entry], $sformatf("%s open with no CHAN_EN write", gate_name[G_STAGE]));

    // Close the fetch gate when parked for a while and between passes
    settled = 1'b1;
    for (int back = 0; back <= SETTLE_CYCLES; back++)
      if (parked[at(open_cycle - back)] !== 1'b1 || line_of[at(open_cycle - back)] < 0)
        settled = 1'b0;
    between_passes = est_en[entry] === 1'b1 && est_en[previous] === 1'b1 && busy[entry] === 1'b0
                     && dump_done[entry] === 1'b0 && !state_busy[entry];
    if (settled) begin
      made[C_PARKED]++;
      if (open[G_FETCH])
        fail(C_PARKED, line_of[entry], $sformatf("%s open while the estimator is parked", gate_name[G_FETCH]));
    end
    if (between_passes) begin
      made[C_IDLE]++;
      if (open[G_FETCH])
        fail(C_IDLE, line_of[entry], $sformatf("%s open while the estimator is idle between passes",
                                               gate_name[G_FETCH]));
    end

    // Close the sequencer gate once no pass has run for a while
    resting = 1'b1;
    for (int back = 0; back <= SETTLE_CYCLES; back++)
      if (busy[at(open_cycle - back)] !== 1'b0 || in_reset[at(open_cycle - back)]
          || line_of[at(open_cycle - back)] < 0)
        resting = 1'b0;
    if (resting) begin
      made[C_SEQUENCER]++;
      if (open[G_SEQUENCER])
        fail(C_SEQUENCER, line_of[entry], $sformatf("%s open with no pass in this cycle or the %0d before",
                                                    gate_name[G_SEQUENCER], SETTLE_CYCLES));
    end

`ifdef HISTORY_LANE_MACROS
    // Load a lane's write data for each dump write into its macro, and its read data after each read
    for (int lane = 0; lane < 2; lane++) begin
      expect_gate(C_LANE_WRITE, G_LANE_WDATA + lane, ce[at(number)][lane] === 1'b1 && we[at(number)][lane] === 1'b1,
                  line_of[entry], "dump write into the macro");
      expect_gate(C_LANE_READ, G_LANE_RDATA + lane, ce[previous][lane] === 1'b1 && we[previous][lane] === 1'b0,
                  line_of[entry], "macro read in the cycle before");
    end

`endif
    // Close the history and CSR gates with no sample, transfer, pass or reset nearby
    quiet_cycle = open_cycle - last_accepted > QUIET_CYCLES && open_cycle - bus_end > QUIET_CYCLES
                  && !in_data_phase && open_cycle - last_busy > QUIET_CYCLES
                  && open_cycle - last_reset > QUIET_CYCLES;
    if (quiet_cycle) begin
      quiet++;
      for (int gate = G_BANK; gate <= G_DUMP; gate++) begin
        made[C_QUIET]++;
        if (open[gate])
          fail(C_QUIET, line_of[entry], $sformatf("%s open with no sample, transfer or pass", gate_name[gate]));
      end
    end
  endtask

  // Check that the sequencer leaves its off state in the cycle after est_en rises while parked
  task automatic check_wake(int number);
    int rise;
    rise = number - 1;
    if (line_of[at(rise - 1)] < 0 || in_reset[at(rise)] || in_reset[at(rise - 1)])
      return;
    if (est_en[at(rise)] === 1'b1 && est_en[at(rise - 1)] === 1'b0 && parked[at(rise - 1)] === 1'b1
        && !state_busy[at(rise)]) begin
      made[C_WAKE]++;
      if (busy[at(number)] !== 1'b1)
        fail(C_WAKE, line_of[at(number)], $sformatf("u_est busy %b in the cycle after est_en rose in cycle %0d",
                                                   busy[at(number)], line_of[at(rise)]));
    end
  endtask

  // Check the channel count
  initial begin
    if ($bits(`CAL_INSTANCE.chan_en) != CHANNELS) begin
      $error("gating: the checks are written for %0d channels, the design has %0d", CHANNELS,
             $bits(`CAL_INSTANCE.chan_en));
      $finish;
    end
    $display("gating: checking %0d gates, the P0 registers and %0d delay-line slots per lane", GATES, SLOTS);
  end

  // Check every cycle
  always @(posedge bench.clk) begin
    #(bench.clk_period / 4.0);
    record_cycle(cycle);
    if (cycle >= 2) begin
      check_p0(cycle);
      check_lines(cycle);
      check_gates(cycle);
      check_wake(cycle);
    end
    cycle++;
  end

  // Pad a name for the table
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // Print a line of the table
  function automatic void show_count(string name, int count);
    $display("gating:   %s %8d %7.2f%%", pad(name, 52), count,
             counted > 0 ? 100.0 * real'(count) / real'(counted) : 0.0);
  endfunction

  // Print the table and the verdict
  final begin
    int total;
    bit complete;
    total = 0;
    complete = bench.stim_count > 0 && bench.line_index == bench.stim_count - 1;
    $display("gating: cycles open in the %s run, %0d cycles counted, %0d of them quiet", bench.test_name, counted,
             quiet);
    for (int gate = 0; gate < GATES; gate++)
      show_count(gate_name[gate], open_count[gate]);
    for (int lane = 0; lane < 2; lane++)
      show_count($sformatf("lane %0d delay-line slots, all (u_lane%0d.u_delay)", lane, lane), line_count[lane]);
    for (int lane = 0; lane < 2; lane++)
      show_count($sformatf("lane %0d P0 loads (u_lane%0d.capture)", lane, lane), p0_loads[lane]);
    for (int check = 0; check < CHECKS; check++) begin
      $display("gating: %s %9d made, %0d failed", pad(check_name[check], 18), made[check], failed[check]);
      total += failed[check];
    end
    if (!complete)
      $display("gating: the bench stopped at stim line %0d of %0d", bench.line_index, bench.stim_count);
    if (bench.run_failed)
      $display("gating: the bench failed");
    if (counted == 0)
      $display("gating: no cycle was checked");
    if (total == 0 && complete && !bench.run_failed && counted > 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL");
  end

endmodule
