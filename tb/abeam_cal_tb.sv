// Abeam-CAL testbench

`timescale 1ns / 1ps

// The design file names the design's module in BENCH_DESIGN and its case folder in BENCH_CASES, a path
// without quotes. Either one missing stops the build at the undefined macro below.
`ifndef BENCH_DESIGN
  `BENCH_DESIGN_is_not_defined
`endif
`ifndef BENCH_CASES
  `BENCH_CASES_is_not_defined
`endif
`define BENCH_STRING(text) `"text`"

module abeam_cal_tb;

  localparam int STIM_MAX = 1 << 19;
  localparam int OPS_MAX = 1 << 14;
  localparam int CX_MAX = 1 << 19;
  localparam int PN_MAX = 1 << 16;
  localparam int LATENCY = 7;
  localparam int WAIT_LIMIT = 4000;
  localparam int POLL_LIMIT = 2000;
  localparam int SHOW_LIMIT = 10;
  localparam int MIN_CHANNELS = 12;
  localparam int MAX_CHANNELS = 16;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h03;
  localparam logic [7:0] OP_READ_ERROR = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h06;
  localparam logic [7:0] OP_BOTH_RESETS = 8'h07;
  localparam logic [7:0] OP_CUT_WRITE = 8'h08;
  localparam logic [7:0] OP_WRITE_EITHER = 8'h09;
  localparam logic [7:0] OP_READ_EITHER = 8'h0A;
  localparam logic [7:0] OP_POLL = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0C;
  localparam logic [7:0] OP_SERVED_CUT = 8'h0D;
  localparam logic [7:0] OP_IRQ = 8'h0E;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;
  localparam int STUCK = 3;

  // check groups
  localparam int CHK_CX = 0;
  localparam int CHK_PN = 1;
  localparam int CHK_OPS = 2;
  localparam int CHK_FOLLOW = 3;
  localparam int CHK_STROBE = 4;
  localparam int CHK_UNKNOWN = 5;
  localparam int CHK_PROTOCOL = 6;
  localparam int CHK_IRQ = 7;
  localparam int CHK_FIGURE = 8;
  localparam int CHK_GROUPS = 9;

  typedef string names_t [$];

  // run settings
  string test_name;
  string test_kind;
  string case_dir;
  string findings;
  int seed;
  real clk_period;
  real hclk_period;
  real hclk_phase;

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

  // The bench is the only manager on the bus, so hready is the subordinate's hreadyout.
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

  // case files
  logic [31:0] meta [0:10];
  logic [67:0] stim [0:STIM_MAX-1];
  logic [127:0] ops [0:OPS_MAX-1];
  logic [99:0] expect_cx [0:CX_MAX-1];
  logic [35:0] expect_pn [0:PN_MAX-1];
  int stim_count;
  int op_count;
  int op_total;
  int cx_count;
  int pn_count;
  int case_channels;
  int design_channels;
  int expect_update_cycles;
  int window_first;
  int window_last;
  int part_start;
  int fill_from;
  int short_from;
  int served_from;

  // core reset schedule, by stim line
  bit raw_reset [0:STIM_MAX-1];
  bit fabric_with_core [0:STIM_MAX-1];
  int fabric_length [0:STIM_MAX-1];
  bit accepted [0:STIM_MAX-1];

  // bench state
  int line_index;
  int line_at_edge;
  int hcycle;
  bit checking_fabric;
  bit data_phase;
  bit hresetn_at_edge;
  int fabric_low_edges;
  int fabric_high_edges;
  logic sample_hreadyout;
  logic sample_hresp;
  logic [31:0] sample_hrdata;
  logic sample_irq;
  bit sample_releasing;
  int release_stalls;
  logic last_hreadyout;
  logic last_hresp;
  int ops_done_index;
  bit ops_finished;
  bit ops_stuck;
  bit run_failed;

  // results
  int checked [0:CHK_GROUPS-1];
  int failed [0:CHK_GROUPS-1];
  int finding_checks [string];
  int finding_fails [string];
  int cx_index;
  int pn_index;
  int latency_seen;
  int first_accepted;
  int strobe_cycles [0:PN_MAX-1];
  int strobe_total;
  int window_samples;
  int update_cycles_read;
  bit update_cycles_valid;
  logic last_pn_chip;
  int meas_read;
  int pred_read;
  int channel_count [0:MAX_CHANNELS-1];

  // irq tracking
  int irq_enable;
  int irq_settle_until;
  bit irq_expected;
  bit irq_seen;
  int irq_deadline;

  // messages
  function automatic string group_name(int group);
    case (group)
      CHK_CX: return "corrected samples";
      CHK_PN: return "code strobes and chips";
      CHK_OPS: return "AHB operations";
      CHK_FOLLOW: return "cx strobes follow rx strobes";
      CHK_STROBE: return "pn_strobe and pn_chip rules";
      CHK_UNKNOWN: return "no X on control outputs";
      CHK_PROTOCOL: return "AHB-Lite responses";
      CHK_IRQ: return "irq against IRQ_ENABLE";
      CHK_FIGURE: return "figures and counts";
      default: return "other";
    endcase
  endfunction

  // Name the findings that a check covers, from the stim line that it belongs to. The
  // second part of a case (from meta line 8) covers a finding of its own, and so do the
  // zero fill checks at its end (from meta line 9), every access to ZERO_FILL and every
  // read of ID. The fill_irq run covers DR-18 in every check, irq included.
  function automatic string finding_of(string what, logic [15:0] addr, logic [7:0] kind, bit chirp_start,
                                       int cycle);
    bit history;
    bit state;
    bit table_word;
    bit op;
    bit second;
    history = addr >= 16'h4000 && addr <= 16'h5FFC;
    state = addr >= 16'h2000 && addr <= 16'h23FC;
    table_word = addr >= 16'h1000 && addr <= 16'h13FC;
    op = what == "op";
    second = part_start > 0 && cycle >= part_start && what != "pn";
    if (test_kind == "fill_irq")
      return "DR-18";
    if (what == "irq")
      return "";
    if (short_from > 0 && cycle >= short_from && what != "pn")
      return "DR-21";
    if ((fill_from > 0 && cycle >= fill_from && what != "pn") || (op && addr == 16'h0040)
        || (op && addr == 16'h0000 && (kind == OP_READ || kind == OP_READ_EITHER)))
      return "DR-16";
    if (test_name == "workload" && op && (state || addr == 16'h0024 || addr == 16'h0028))
      return "DR-6";
    if (test_name == "chirp" && second)
      return "DR-12";
    if (test_name == "enable" && second)
      return "DR-14";
    if (test_name == "gaps" && second)
      return "DR-11";
    if (test_name == "chirp" && what == "cx" && chirp_start)
      return "DR-7";
    if (test_name == "chirp" && op && (history || addr == 16'h0038 || addr == 16'h003C))
      return "DR-5";
    if (test_name == "enable" && (what == "cx" || (op && (history || state || addr == 16'h0014))))
      return "DR-3";
    if (test_name == "gaps" && what == "pn")
      return "DR-2";
    if (test_name == "gaps" && op && history)
      return "DR-2 DR-9";
    if (test_name == "limits" && (what == "cx" || (op && (history || state))))
      return "DR-1";
    if (test_name == "reset_fabric" && op && cycle >= served_from)
      return table_word ? "DR-4 DR-13" : "DR-13";
    if (test_name == "reset_fabric" && op && table_word)
      return "DR-4";
    if (test_name == "history" && op && (kind == OP_SERVED_CUT || table_word))
      return "DR-13";
    if (test_name == "history" && op && (history || addr == 16'h0010))
      return "DR-15";
    return "";
  endfunction

  function automatic string finding_text(string name);
    if (name == "workload")
      return "DR-6 (clean dumps are measured, at least one in two)";
    if (name == "chirp")
      return {"DR-5 (generation of a dump's last records), DR-7 (slot 0 of a chirp takes the new set) and ",
              "DR-12 (a restarted estimator and a re-enabled channel measure against the live set)"};
    if (name == "enable")
      return {"DR-3 (channel enables change mid-dump and during a pass), DR-14 (a channel enabled ",
              "again filters with the samples that arrived while it was disabled) and DR-16 (a channel ",
              "enabled less than two samples before its chirp filters with zeros)"};
    if (name == "gaps")
      return {"DR-2 (code steps on rounds), DR-9 (early chip at CODE_LAG 0, late at 255), DR-11 ",
              "(settling rounds after a stream pause), DR-16 (enables written in a pause) and DR-21 ",
              "(dumps shortened by rx_first out of turn)"};
    if (name == "ahb")
      return "DR-16 (ZERO_FILL and the register map revision)";
    if (name == "reset_both")
      return "DR-16 (zero fill after a core reset and with an enable waiting)";
    if (name == "fill_irq")
      return {"DR-18 (IRQ_STATUS bit 4 set by fill marks over W1C clears, its enable on irq through ",
              "both resets, and register map revision 03)"};
    if (name == "limits")
      return "DR-1 (phase wraps, never saturates)";
    if (name == "reset_fabric")
      return "DR-4 (a fabric reset keeps the held request) and DR-13 (a fabric reset during a served transfer)";
    if (name == "history")
      return "DR-13 (a fabric reset during a served transfer) and DR-15 (the record tag shows an overwrite)";
    return "";
  endfunction

  function automatic string findings_of(string name);
    if (name == "workload")
      return "DR-6";
    if (name == "chirp")
      return "DR-5 DR-7 DR-12";
    if (name == "enable")
      return "DR-3 DR-14 DR-16";
    if (name == "gaps")
      return "DR-2 DR-9 DR-11 DR-16 DR-21";
    if (name == "ahb" || name == "reset_both")
      return "DR-16";
    if (name == "fill_irq")
      return "DR-18";
    if (name == "limits")
      return "DR-1";
    if (name == "reset_fabric")
      return "DR-4 DR-13";
    if (name == "history")
      return "DR-13 DR-15";
    return "";
  endfunction

  // Take the run's kind from a case made for one hclk phase, named NAME_seedN for the seed of its run
  function automatic string kind_of(string name, output int case_seed);
    case_seed = -1;
    for (int index = name.len() - 1; index > 4; index--)
      if (name[index] < "0" || name[index] > "9") begin
        if (index < name.len() - 1 && name.substr(index - 4, index) == "_seed") begin
          case_seed = name.substr(index + 1, name.len() - 1).atoi();
          return name.substr(0, index - 5);
        end
        break;
      end
    return name;
  endfunction

  // split a list of findings at its spaces
  function automatic names_t finding_names(string finding);
    names_t names;
    int first;
    first = 0;
    for (int index = 0; index <= finding.len(); index++)
      if (index == finding.len() || finding[index] == " ") begin
        if (index > first)
          names.push_back(finding.substr(first, index - 1));
        first = index + 1;
      end
    return names;
  endfunction

  function automatic string finding_tag(string finding);
    if (finding == "")
      return "";
    return {" [", finding, "]"};
  endfunction

  function automatic int finding_count(string name, bit fails);
    if (fails)
      return finding_fails.exists(name) ? finding_fails[name] : 0;
    return finding_checks.exists(name) ? finding_checks[name] : 0;
  endfunction

  // Show the first mismatch of each finding even past the limit of its group, so that
  // a case whose first part already fails still shows where its second part fails.
  task automatic report(int group, string text, string finding);
    names_t names;
    bit first_of_finding;
    failed[group]++;
    names = finding_names(finding);
    first_of_finding = 1'b0;
    foreach (names[index]) begin
      if (finding_count(names[index], 1'b1) == 0)
        first_of_finding = 1'b1;
      finding_fails[names[index]] = finding_count(names[index], 1'b1) + 1;
    end
    if (failed[group] <= SHOW_LIMIT || first_of_finding) begin
      if (finding != "")
        $display("MISMATCH %s: %s [%s]", group_name(group), text, finding);
      else
        $display("MISMATCH %s: %s", group_name(group), text);
    end
    if (failed[group] == SHOW_LIMIT)
      $display("  further mismatches of %s are counted, not shown", group_name(group));
  endtask

  task automatic count_check(int group, string finding);
    names_t names;
    checked[group]++;
    names = finding_names(finding);
    foreach (names[index])
      finding_checks[names[index]] = finding_count(names[index], 1'b0) + 1;
  endtask

  // clock timing
  function automatic real drive_delay();
    return clk_period * 0.1;
  endfunction

  function automatic real hdrive_delay();
    return hclk_period * 0.1;
  endfunction

  task automatic hclk_step();
    @(posedge hclk);
    line_at_edge = line_index;
    #(hdrive_delay());
  endtask

  // AHB manager
  // Keep hsel high with IDLE between transfers, which must get a zero-wait OKAY.
  task automatic bus_idle();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'h0000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0000_0000;
    data_phase = 1'b0;
  endtask

  task automatic release_fabric_after(int cycles);
    repeat (cycles) @(posedge hclk);
    #(hdrive_delay());
    hresetn = 1'b1;
  endtask

  task automatic start_fabric_cut();
    hresetn = 1'b0;
    fork
      release_fabric_after(4);
    join_none
  endtask

  // Start the transfer just after an hclk edge. A cut_after of 0 or more asserts hresetn
  // that many hclk cycles after the address phase, for four cycles.
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, input int cut_after, output logic [31:0] rdata,
                              output int outcome, output int edges);
    int waits;
    int stalls;
    bit taken;
    logic [31:0] error_rdata;
    rdata = 32'h0000_0000;
    error_rdata = 32'h0000_0000;
    outcome = STUCK;
    edges = 0;
    waits = 0;
    stalls = 0;
    taken = 1'b0;

    // drive the address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    if (cut_after == 0)
      start_fabric_cut();

    while (1) begin
      hclk_step();
      edges++;
      if (!hresetn_at_edge) begin
        bus_idle();
        outcome = CUT;
        break;
      end
      if (cut_after > 0 && edges == cut_after)
        start_fabric_cut();
      if (!taken && sample_releasing)
        stalls++;
      if (!taken) begin
        if (sample_hreadyout === 1'b1) begin
          taken = 1'b1;
          data_phase = 1'b1;
          ahb_htrans = 2'b00;
          ahb_haddr = 16'h0000;
          ahb_hwrite = 1'b0;
          ahb_hsize = 3'b010;
          ahb_hwdata = write ? wdata : 32'h0000_0000;
        end
      end else if (sample_hreadyout === 1'b1) begin
        data_phase = 1'b0;
        rdata = sample_hrdata;
        outcome = sample_hresp === 1'b0 ? OKAY : ERROR;
        if (outcome == ERROR && !write)
          rdata = rdata | error_rdata;
        ahb_hwdata = 32'h0000_0000;
        if (stalls > 0) begin
          release_stalls++;
          $display("note: %s of %04h stalled %0d hclk cycles after hresetn rose, then ended %s",
                   direction_name(write), addr, stalls, outcome_name(outcome));
        end
        break;
      end else if (sample_hresp === 1'b1) begin
        // keep the data of the first ERROR cycle, which must be zero as well
        error_rdata = sample_hrdata;
      end
      if (++waits > WAIT_LIMIT) begin
        bus_idle();
        outcome = STUCK;
        break;
      end
    end
  endtask

  function automatic string direction_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      CUT: return "cut by fabric reset";
      default: return "no response";
    endcase
  endfunction

  // track IRQ_ENABLE and IRQ_STATUS after a transfer
  task automatic note_irq_registers(bit write, logic [15:0] addr, logic [31:0] value, int outcome,
                                    int start_cycle);
    if (addr == 16'h001C) begin
      if (outcome == OKAY) begin
        irq_enable = int'(value[4:0]);
        irq_settle_until = hcycle + 6;
      end else if (write) begin
        irq_enable = -1;
      end
    end else if (addr == 16'h0018 && !write && outcome == OKAY && irq_enable > 0
                 && start_cycle > irq_settle_until && (value[4:0] & irq_enable[4:0]) != 5'h00) begin
      irq_expected = 1'b1;
      irq_deadline = hcycle + 5;
    end
  endtask

  // Keep UPDATE_CYC, MEAS_COUNT, PRED_COUNT and the count in state word 8c, bits [63:48].
  task automatic note_counts(logic [15:0] addr, logic [31:0] rdata);
    if (addr == 16'h0020) begin
      update_cycles_read = int'(rdata[15:0]);
      update_cycles_valid = 1'b1;
    end
    if (addr == 16'h0024)
      meas_read = int'(rdata[15:0]);
    if (addr == 16'h0028)
      pred_read = int'(rdata[15:0]);
    if (addr >= 16'h2000 && addr <= 16'h23FC && addr[5:0] == 6'h04)
      channel_count[addr[9:6]] = int'(rdata[31:16]);
  endtask

  // Every channel must be measured at least every second dump.
  task automatic check_measured_share();
    int passes;
    bit complete;
    complete = meas_read >= 0 && pred_read >= 0;
    for (int channel = 0; channel < design_channels; channel++)
      if (channel_count[channel] < 0)
        complete = 1'b0;
    count_check(CHK_FIGURE, "DR-6");
    if (!complete) begin
      report(CHK_FIGURE, {"measured share cannot be judged, since MEAS_COUNT, PRED_COUNT or a channel's ",
                          "state count was not read"}, "DR-6");
      return;
    end
    if ((meas_read + pred_read) % design_channels != 0) begin
      report(CHK_FIGURE, $sformatf("MEAS_COUNT %0d and PRED_COUNT %0d make no whole number of passes", meas_read,
                                   pred_read), "DR-6");
      return;
    end
    passes = (meas_read + pred_read) / design_channels;
    $display("measured share: %0d passes, %0d measurement and %0d predict-only updates", passes, meas_read,
             pred_read);
    for (int channel = 0; channel < design_channels; channel++) begin
      count_check(CHK_FIGURE, "DR-6");
      if (2 * channel_count[channel] < passes - 1)
        report(CHK_FIGURE, $sformatf("channel %0d measured in %0d of %0d passes, fewer than one in two", channel,
                                     channel_count[channel], passes), "DR-6");
    end
  endtask

  // operations
  task automatic run_op(int index);
    logic [31:0] cycle;
    logic [7:0] kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    int outcome;
    int start_cycle;
    int edges;
    int reads;
    int errors;
    bit matched;
    string finding;
    string where;
    outcome = OKAY;

    {cycle, kind, addr, data, mask} = {ops[index][127:96], ops[index][95:88], ops[index][87:72],
                                       ops[index][63:32], ops[index][31:0]};

    // wait out core resets, which follow the stim lines
    if (kind == OP_CORE_RESET || kind == OP_BOTH_RESETS) begin
      while (line_at_edge < int'(cycle + data) || hresetn !== 1'b1)
        hclk_step();
      return;
    end

    // The manager is held while hresetn is low, as the fabric's own reset would hold it.
    while (line_at_edge < int'(cycle) || hresetn_at_edge !== 1'b1)
      hclk_step();
    start_cycle = hcycle;
    where = $sformatf("op %0d (kind %02h, addr %04h) started at line %0d", index, kind, addr, line_at_edge);
    finding = finding_of("op", addr, kind, 1'b0, int'(cycle));

    case (kind)
      OP_WRITE, OP_WRITE_ERROR, OP_WRITE_EITHER: begin
        // Hold the irq checks while an IRQ_ENABLE write is in flight, since the core
        // takes it some cycles before the response ends.
        if (addr == 16'h001C)
          irq_settle_until = hcycle + WAIT_LIMIT;
        ahb_transfer(1'b1, addr, 3'b010, data, -1, rdata, outcome, edges);
        note_irq_registers(1'b1, addr, data, outcome, start_cycle);
        if (kind == OP_WRITE_EITHER) begin
          $display("note: %s, write of %08h ended %s", where, data, outcome_name(outcome));
          if (outcome == STUCK) begin
            count_check(CHK_OPS, finding);
            report(CHK_OPS, $sformatf("%s: no response", where), finding);
          end
        end else begin
          count_check(CHK_OPS, finding);
          if (outcome != (kind == OP_WRITE ? OKAY : ERROR))
            report(CHK_OPS, $sformatf("%s: write of %08h expected %s, got %s", where, data,
                                      outcome_name(kind == OP_WRITE ? OKAY : ERROR), outcome_name(outcome)), finding);
        end
      end

      OP_READ, OP_READ_ERROR, OP_READ_EITHER: begin
        ahb_transfer(1'b0, addr, 3'b010, 32'h0, -1, rdata, outcome, edges);
        note_irq_registers(1'b0, addr, rdata, outcome, start_cycle);
        count_check(CHK_OPS, finding);
        if (kind == OP_READ_EITHER && (outcome == OKAY || outcome == ERROR || outcome == CUT))
          $display("note: %s, read ended %s", where, outcome_name(outcome));
        if (outcome == OKAY)
          note_counts(addr, rdata);
        if (kind == OP_READ && outcome != OKAY)
          report(CHK_OPS, $sformatf("%s: read expected OKAY, got %s", where, outcome_name(outcome)), finding);
        else if (kind == OP_READ_ERROR && outcome != ERROR)
          report(CHK_OPS, $sformatf("%s: read expected ERROR, got %s", where, outcome_name(outcome)), finding);
        else if (kind == OP_READ_EITHER && outcome == STUCK)
          report(CHK_OPS, $sformatf("%s: no response", where), finding);
        else if (outcome == OKAY && (rdata & mask) !== (data & mask))
          report(CHK_OPS, $sformatf("%s: read %08h, expected %08h under mask %08h", where, rdata, data, mask),
                 finding);
        else if (outcome == ERROR && rdata !== 32'h0)
          report(CHK_OPS, $sformatf("%s: ERROR response with read data %08h, expected zero", where, rdata),
                 finding);
      end

      OP_FABRIC_RESET: begin
        hresetn = 1'b0;
        repeat (int'(data)) hclk_step();
        hresetn = 1'b1;
      end

      OP_CUT_WRITE: begin
        ahb_transfer(1'b1, addr, 3'b010, data, int'(mask[15:0]), rdata, outcome, edges);

        // A write that ends before its cut still gets the fabric reset at the same time.
        if (outcome != CUT && outcome != STUCK && int'(mask[15:0]) > edges) begin
          repeat (int'(mask[15:0]) - edges) hclk_step();
          start_fabric_cut();
        end
        if (addr == 16'h001C)
          irq_enable = -1;
        $display("note: %s, write cut %0d cycles after its address phase ended %s%s", where, mask[15:0],
                 outcome_name(outcome), finding_tag(finding));
        if (outcome == STUCK) begin
          count_check(CHK_OPS, finding);
          report(CHK_OPS, $sformatf("%s: no response", where), finding);
        end
        while (hresetn !== 1'b1)
          hclk_step();
        repeat (2) hclk_step();
      end

      // The next op starts at the first hclk edge that sees hresetn high, while the
      // core may still be finishing this transfer.
      OP_SERVED_CUT: begin
        ahb_transfer(!mask[16], addr, 3'b010, data, int'(mask[15:0]), rdata, outcome, edges);
        if (outcome != CUT && outcome != STUCK && int'(mask[15:0]) > edges) begin
          repeat (int'(mask[15:0]) - edges) hclk_step();
          start_fabric_cut();
        end
        $display("note: %s, %s cut %0d cycles after its address phase ended %s%s", where,
                 direction_name(!mask[16]), mask[15:0], outcome_name(outcome), finding_tag(finding));
        if (outcome == STUCK) begin
          count_check(CHK_OPS, finding);
          report(CHK_OPS, $sformatf("%s: no response", where), finding);
        end
        while (hresetn !== 1'b1)
          hclk_step();
      end

      OP_POLL: begin
        reads = 0;
        errors = 0;
        matched = 1'b0;
        count_check(CHK_OPS, finding);
        while (!matched && reads < POLL_LIMIT) begin
          ahb_transfer(1'b0, addr, 3'b010, 32'h0, -1, rdata, outcome, edges);
          reads++;
          if (outcome == OKAY && (rdata & mask) === (data & mask))
            matched = 1'b1;
          else if (outcome == ERROR)
            errors++;
          else if (outcome != OKAY)
            break;
          if (!matched)
            hclk_step();
        end
        if (!matched)
          report(CHK_OPS, $sformatf("%s: poll for %08h under mask %08h gave up after %0d reads, last %08h (%s)",
                                    where, data, mask, reads, rdata, outcome_name(outcome)), finding);
        else if (errors > 0)
          $display("note: %s, poll matched after %0d reads, %0d of them ERROR", where, reads, errors);
      end

      // compare irq as the monitor sampled it in the last hclk cycle
      OP_IRQ: begin
        count_check(CHK_IRQ, finding);
        if (sample_irq !== data[0])
          report(CHK_IRQ, $sformatf("%s: irq %b, expected %b", where, sample_irq, data[0]), finding);
      end

      default: begin
        count_check(CHK_OPS, "");
        report(CHK_OPS, $sformatf("%s: unknown kind", where), "");
      end
    endcase

    if (outcome == STUCK)
      ops_stuck = 1'b1;
  endtask

  task automatic run_ops();
    int index;
    hclk_step();
    for (index = 0; index < op_count; index++) begin
      if (ops[index][95:88] == OP_END)
        break;
      run_op(index);
      ops_done_index = index + 1;
      if (ops_stuck) begin
        $display("MISMATCH AHB operations: bus stuck, op %0d and later not run", index);
        return;
      end
    end
    ops_finished = 1'b1;
  endtask

  // hclk side monitor
  // Judge hreadyout by the hresetn pin as sampled, since it follows the pin. The other outputs
  // follow the synchronized reset, so they may keep their values until the second hclk edge that
  // sees the pin low. After the pin rises, hreadyout stays low until the second hclk edge has
  // carried the release through the synchronizer.
  task automatic fabric_monitor();
    bit fabric_low;
    bit release_window;
    string irq_finding;
    forever begin
      @(posedge hclk);
      hresetn_at_edge = hresetn;
      if (hresetn === 1'b1) begin
        if (fabric_high_edges < 2)
          fabric_high_edges++;
        fabric_low_edges = 0;
      end else begin
        if (fabric_low_edges < 2)
          fabric_low_edges++;
        fabric_high_edges = 0;
      end
      #(hclk_period * 0.8);
      hcycle++;
      sample_hreadyout = ahb_hreadyout;
      sample_hresp = ahb_hresp;
      sample_hrdata = ahb_hrdata;
      sample_irq = irq;
      fabric_low = hresetn !== 1'b1;
      release_window = !fabric_low && fabric_high_edges < 2;
      sample_releasing = release_window;

      if (checking_fabric) begin
        count_check(CHK_UNKNOWN, "");
        if ((^{sample_hreadyout, sample_hresp, sample_irq}) === 1'bx)
          report(CHK_UNKNOWN, $sformatf("hclk cycle %0d: hreadyout %b hresp %b irq %b", hcycle,
                                        sample_hreadyout, sample_hresp, sample_irq), "");
      end

      if (checking_fabric && fabric_low) begin
        // expect hreadyout high while the pin is low
        count_check(CHK_PROTOCOL, "");
        if (sample_hreadyout !== 1'b1)
          report(CHK_PROTOCOL, $sformatf("hclk cycle %0d (line %0d): hresetn low, hreadyout %b", hcycle, line_index,
                                         sample_hreadyout), "");

        // expect idle outputs once the synchronized reset acts
        if (fabric_low_edges >= 2) begin
          count_check(CHK_PROTOCOL, "");
          if (sample_hresp !== 1'b0 || sample_irq !== 1'b0 || sample_hrdata !== 32'h0)
            report(CHK_PROTOCOL, $sformatf("hclk cycle %0d (line %0d): in fabric reset, hresp %b irq %b data %h",
                                           hcycle, line_index, sample_hresp, sample_irq, sample_hrdata), "");
        end
        irq_expected = 1'b0;
      end else if (checking_fabric && release_window) begin
        // expect a stall until the synchronized reset releases
        count_check(CHK_PROTOCOL, "");
        if (sample_hreadyout !== 1'b0 || sample_hresp !== 1'b0 || sample_irq !== 1'b0 || sample_hrdata !== 32'h0)
          report(CHK_PROTOCOL, $sformatf("hclk cycle %0d (line %0d): releasing, hreadyout %b hresp %b irq %b data %h",
                                         hcycle, line_index, sample_hreadyout, sample_hresp, sample_irq,
                                         sample_hrdata), "");
        irq_expected = 1'b0;
      end else if (checking_fabric) begin
        // allow responses only to transfers
        count_check(CHK_PROTOCOL, "");
        if (!data_phase && (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0))
          report(CHK_PROTOCOL, $sformatf("hclk cycle %0d (line %0d): no transfer, hreadyout %b hresp %b",
                                         hcycle, line_index, sample_hreadyout, sample_hresp), "");

        // check the two-cycle ERROR
        if (last_hresp === 1'b1 && last_hreadyout === 1'b0) begin
          count_check(CHK_PROTOCOL, "");
          if (sample_hresp !== 1'b1 || sample_hreadyout !== 1'b1)
            report(CHK_PROTOCOL, $sformatf("hclk cycle %0d (line %0d): second ERROR cycle shows hreadyout %b hresp %b",
                                           hcycle, line_index, sample_hreadyout, sample_hresp), "");
        end
        if (sample_hresp === 1'b1 && sample_hreadyout === 1'b1) begin
          count_check(CHK_PROTOCOL, "");
          if (!(last_hresp === 1'b1 && last_hreadyout === 1'b0))
            report(CHK_PROTOCOL, $sformatf("hclk cycle %0d (line %0d): ERROR ends without its first cycle",
                                           hcycle, line_index), "");
        end

        // compare irq with the enables
        irq_finding = finding_of("irq", 16'h0, 8'h00, 1'b0, line_index);
        if (irq_enable == 0 && hcycle > irq_settle_until) begin
          count_check(CHK_IRQ, irq_finding);
          if (sample_irq !== 1'b0)
            report(CHK_IRQ, $sformatf("hclk cycle %0d (line %0d): irq high while IRQ_ENABLE is zero",
                                      hcycle, line_index), irq_finding);
        end
        if (sample_irq === 1'b1)
          irq_seen = 1'b1;
        if (irq_expected && hcycle >= irq_deadline) begin
          irq_expected = 1'b0;
          count_check(CHK_IRQ, irq_finding);
          if (!irq_seen)
            report(CHK_IRQ, $sformatf("hclk cycle %0d (line %0d): IRQ_STATUS read shows an enabled bit, irq stayed low",
                                      hcycle, line_index), irq_finding);
        end
        if (!irq_expected)
          irq_seen = sample_irq === 1'b1;
      end

      if (fabric_low || release_window || !checking_fabric) begin
        last_hreadyout = 1'b1;
        last_hresp = 1'b0;
      end else begin
        last_hreadyout = sample_hreadyout;
        last_hresp = sample_hresp;
      end
    end
  endtask

  // core side
  // Count the reset from the edge that samples the second line after rst_n falls, because the
  // synchronizer is two plain flops with no path around them.
  function automatic bit sync_reset_low(int line);
    if (line < 0)
      return 1'b1;
    return line >= 2 && raw_reset[line-2];
  endfunction

  task automatic drive_line(int line);
    logic [67:0] word;
    if (line < stim_count)
      word = stim[line];
    else
      word = 68'h0;
    rx_valid = word[66];
    rx_first = word[65];
    rx_chirp = word[64];
    rx0_i = word[63:48];
    rx0_q = word[47:32];
    rx1_i = word[31:16];
    rx1_q = word[15:0];
    accepted[line] = word[66] && !sync_reset_low(line);
  endtask

  function automatic string cx_text(logic first, logic chirp, logic [15:0] i0, logic [15:0] q0,
                                    logic [15:0] i1, logic [15:0] q1);
    return $sformatf("first %b chirp %b cx0 %04h/%04h cx1 %04h/%04h", first, chirp, i0, q0, i1, q1);
  endfunction

  task automatic check_cx(int line);
    logic [99:0] word;
    int in_cycle;
    string finding;
    bit data_zero;
    data_zero = {cx0_i, cx0_q, cx1_i, cx1_q} === 64'h0;

    // skip lines that can no longer appear
    while (cx_index < cx_count && int'(expect_cx[cx_index][99:68]) + LATENCY < line) begin
      word = expect_cx[cx_index];
      finding = finding_of("cx", 16'h0, 8'h00, word[65] && word[64], int'(word[99:68]));
      count_check(CHK_CX, finding);
      report(CHK_CX, $sformatf("cycle %0d: sample of cycle %0d missing, expected %s", int'(word[99:68]) + LATENCY,
                               int'(word[99:68]), cx_text(word[65], word[64], word[63:48], word[47:32],
                                                          word[31:16], word[15:0])), finding);
      cx_index++;
    end

    if (cx_valid === 1'b1) begin
      if (cx_index < cx_count) begin
        word = expect_cx[cx_index];
        in_cycle = int'(word[99:68]);
        finding = finding_of("cx", 16'h0, 8'h00, word[65] && word[64], int'(word[99:68]));
        if (in_cycle + LATENCY == line) begin
          count_check(CHK_CX, finding);
          if ({cx_first, cx_chirp, cx0_i, cx0_q, cx1_i, cx1_q} !== word[65:0])
            report(CHK_CX, $sformatf("cycle %0d (sample of cycle %0d): expected %s, got %s", line, in_cycle,
                                     cx_text(word[65], word[64], word[63:48], word[47:32], word[31:16], word[15:0]),
                                     cx_text(cx_first, cx_chirp, cx0_i, cx0_q, cx1_i, cx1_q)), finding);
          cx_index++;
        end else begin
          count_check(CHK_CX, "");
          report(CHK_CX, $sformatf("cycle %0d: cx_valid without a sample due, next expected in cycle %0d, got %s",
                                   line, in_cycle + LATENCY, cx_text(cx_first, cx_chirp, cx0_i, cx0_q, cx1_i, cx1_q)),
                 "");
        end
      end else begin
        count_check(CHK_CX, "");
        report(CHK_CX, $sformatf("cycle %0d: cx_valid after the last expected sample", line), "");
      end
    end else begin
      count_check(CHK_CX, "");
      if (!data_zero || cx_first !== 1'b0 || cx_chirp !== 1'b0)
        report(CHK_CX, $sformatf("cycle %0d: cx_valid %b but %s", line, cx_valid,
                                 cx_text(cx_first, cx_chirp, cx0_i, cx0_q, cx1_i, cx1_q)), "");
      if (cx_index < cx_count && int'(expect_cx[cx_index][99:68]) + LATENCY == line) begin
        word = expect_cx[cx_index];
        finding = finding_of("cx", 16'h0, 8'h00, word[65] && word[64], int'(word[99:68]));
        count_check(CHK_CX, finding);
        report(CHK_CX, $sformatf("cycle %0d: sample of cycle %0d missing, expected %s", line, int'(word[99:68]),
                                 cx_text(word[65], word[64], word[63:48], word[47:32], word[31:16], word[15:0])),
               finding);
        cx_index++;
      end
    end
  endtask

  // cx strobes against the accepted input, at the latency seen first
  task automatic check_follow(int line);
    int source;
    bit killed;
    bit want_valid;
    bit want_first;
    bit want_chirp;
    logic [67:0] word;

    if (latency_seen < 0) begin
      if (cx_valid === 1'b1 && first_accepted >= 0) begin
        latency_seen = line - first_accepted;
        $display("latency: first corrected sample in cycle %0d, %0d cycles after its input", line, latency_seen);
      end else begin
        count_check(CHK_FOLLOW, "");
        if (cx_valid === 1'b1)
          report(CHK_FOLLOW, $sformatf("cycle %0d: cx_valid before any sample was accepted", line), "");
        return;
      end
    end

    source = line - latency_seen;
    want_valid = 1'b0;
    want_first = 1'b0;
    want_chirp = 1'b0;
    if (source >= 0 && accepted[source]) begin
      killed = 1'b0;
      for (int step = source + 1; step < line; step++)
        if (sync_reset_low(step))
          killed = 1'b1;
      if (!killed) begin
        word = source < stim_count ? stim[source] : 68'h0;
        want_valid = 1'b1;
        want_first = word[65];
        want_chirp = word[65] && word[64];
      end
    end
    count_check(CHK_FOLLOW, "");
    if ({cx_valid, cx_first, cx_chirp} !== {want_valid, want_first, want_chirp})
      report(CHK_FOLLOW, $sformatf("cycle %0d: valid/first/chirp %b%b%b, the input of cycle %0d gives %b%b%b",
                                   line, cx_valid, cx_first, cx_chirp, source, want_valid, want_first, want_chirp), "");

    count_check(CHK_FOLLOW, "");
    if ((cx_first === 1'b1 && cx_valid !== 1'b1) || (cx_chirp === 1'b1 && cx_first !== 1'b1))
      report(CHK_FOLLOW, $sformatf("cycle %0d: cx_first %b or cx_chirp %b without its qualifier", line, cx_first,
                                   cx_chirp), "");
  endtask

  task automatic check_pn(int line);
    logic [35:0] word;
    string finding;
    finding = finding_of("pn", 16'h0, 8'h00, 1'b0, line);

    // skip strobes that can no longer appear
    while (pn_index < pn_count && int'(expect_pn[pn_index][31:0]) < line) begin
      count_check(CHK_PN, finding);
      report(CHK_PN, $sformatf("cycle %0d: no pn_strobe, expected chip %b", int'(expect_pn[pn_index][31:0]),
                               expect_pn[pn_index][32]), finding);
      pn_index++;
    end

    if (pn_strobe === 1'b1) begin
      if (strobe_total < PN_MAX)
        strobe_cycles[strobe_total] = line;
      strobe_total++;
      count_check(CHK_PN, finding);
      if (pn_index < pn_count && int'(expect_pn[pn_index][31:0]) == line) begin
        word = expect_pn[pn_index];
        if (pn_chip !== word[32])
          report(CHK_PN, $sformatf("cycle %0d: chip %b, expected %b (strobe %0d)", line, pn_chip, word[32],
                                   pn_index), finding);
        pn_index++;
      end else if (pn_index < pn_count) begin
        report(CHK_PN, $sformatf("cycle %0d: pn_strobe without an expected strobe, next due in cycle %0d", line,
                                 int'(expect_pn[pn_index][31:0])), finding);
      end else begin
        report(CHK_PN, $sformatf("cycle %0d: pn_strobe after the last expected strobe", line), finding);
      end
    end else if (pn_index < pn_count && int'(expect_pn[pn_index][31:0]) == line) begin
      count_check(CHK_PN, finding);
      report(CHK_PN, $sformatf("cycle %0d: no pn_strobe, expected chip %b", line, expect_pn[pn_index][32]), finding);
      pn_index++;
    end

    // check the model-free rules
    count_check(CHK_STROBE, "");
    if (pn_strobe === 1'b1 && !(line >= 1 && accepted[line-1] && stim_first(line - 1)))
      report(CHK_STROBE, $sformatf("cycle %0d: pn_strobe without an accepted rx_first in the cycle before", line), "");
    count_check(CHK_STROBE, "");
    if (pn_strobe !== 1'b1 && pn_chip !== last_pn_chip && pn_chip !== 1'b0)
      report(CHK_STROBE, $sformatf("cycle %0d: pn_chip rose without pn_strobe", line), "");
    if (sync_reset_low(line - 1)) begin
      count_check(CHK_STROBE, "");
      if (pn_strobe !== 1'b0 || pn_chip !== 1'b0)
        report(CHK_STROBE, $sformatf("cycle %0d: pn_strobe %b pn_chip %b in core reset", line, pn_strobe, pn_chip),
               "");
    end
    last_pn_chip = pn_chip;
  endtask

  function automatic bit stim_first(int line);
    if (line < 0 || line >= stim_count)
      return 1'b0;
    return stim[line][65];
  endfunction

  task automatic check_core(int line);
    count_check(CHK_UNKNOWN, "");
    if ((^{cx_valid, cx_first, cx_chirp, pn_strobe, pn_chip}) === 1'bx)
      report(CHK_UNKNOWN, $sformatf("cycle %0d: cx_valid %b cx_first %b cx_chirp %b pn_strobe %b pn_chip %b", line,
                                    cx_valid, cx_first, cx_chirp, pn_strobe, pn_chip), "");
    if (sync_reset_low(line - 1)) begin
      count_check(CHK_CX, "");
      if (cx_valid !== 1'b0 || {cx0_i, cx0_q, cx1_i, cx1_q} !== 64'h0)
        report(CHK_CX, $sformatf("cycle %0d: cx_valid %b or cx data nonzero in core reset", line, cx_valid), "");
    end
    check_cx(line);
    check_follow(line);
    check_pn(line);
    if (cx_valid === 1'b1 && latency_seen >= 0 && line - latency_seen >= window_first
        && line - latency_seen <= window_last)
      window_samples++;
  endtask

  // resets
  task automatic assert_both_resets();
    rst_n = 1'b0;
    hresetn = 1'b0;
  endtask

  // Hold both resets past their minimum lengths, release hresetn first, then rst_n just
  // after a clk edge, which becomes edge E0 of the case.
  task automatic power_on_reset();
    assert_both_resets();
    fork
      begin
        repeat (10) @(posedge hclk);
        #(hdrive_delay());
        hresetn = 1'b1;
      end
      repeat (48) @(posedge clk);
    join
    @(posedge clk);
    #(drive_delay());
    rst_n = 1'b1;
  endtask

  // Read ID before the case to learn NUM_CHANNELS, since the bench cannot look inside the design.
  task automatic identify(output bit ok);
    logic [31:0] rdata;
    int outcome;
    int edges;
    ok = 1'b0;
    power_on_reset();
    checking_fabric = 1'b1;
    repeat (12) hclk_step();
    ahb_transfer(1'b0, 16'h0000, 3'b010, 32'h0, -1, rdata, outcome, edges);
    if (outcome != OKAY) begin
      $display("MISMATCH identify: ID read ended %s", outcome_name(outcome));
      return;
    end
    // Take every register map revision here, since only the cases check the revision.
    if (rdata[31:8] !== 24'hCA1B01 && rdata[31:8] !== 24'hCA1B02 && rdata[31:8] !== 24'hCA1B03) begin
      $display("MISMATCH identify: ID reads %08h, expected CA1B01nn, CA1B02nn or CA1B03nn", rdata);
      return;
    end
    design_channels = int'(rdata[7:0]);
    $display("design: ID %08h, NUM_CHANNELS %0d", rdata, design_channels);
    if (design_channels < MIN_CHANNELS || design_channels > MAX_CHANNELS || design_channels % 2 != 0) begin
      $display("MISMATCH identify: NUM_CHANNELS %0d in ID, expected an even count from %0d to %0d", design_channels,
               MIN_CHANNELS, MAX_CHANNELS);
      return;
    end
    ok = 1'b1;

    // check size errors here, where the reset that follows undoes a wrong write
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      hclk_step();
      ahb_transfer(size[0], size[0] ? 16'h0004 : 16'h0000, size[2:0], 32'h0000_0007, -1, rdata, outcome, edges);
      count_check(CHK_OPS, "");
      if (outcome != ERROR || rdata !== 32'h0)
        report(CHK_OPS, $sformatf("%s of size %0d to %04h ended %s with data %08h, expected ERROR and zero",
                                  size[0] ? "write" : "read", size, size[0] ? 16'h0004 : 16'h0000,
                                  outcome_name(outcome), rdata), "");
    end
  endtask

  // case loading
  task automatic load_case(output bit ok);
    int handle;
    ok = 1'b0;
    case_dir = {`BENCH_STRING(`BENCH_CASES), "/", test_name};
    handle = $fopen({case_dir, "/meta.hex"}, "r");
    if (handle == 0) begin
      $display("MISMATCH case files: %s/meta.hex not found", case_dir);
      return;
    end
    $fclose(handle);
    foreach (meta[index])
      meta[index] = 32'h0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    stim_count = int'(meta[0]);
    op_count = int'(meta[1]);
    cx_count = int'(meta[2]);
    pn_count = int'(meta[3]);
    case_channels = int'(meta[4]);
    expect_update_cycles = int'(meta[5]);
    window_first = int'(meta[6]);
    window_last = int'(meta[7]);
    part_start = int'(meta[8]);
    fill_from = int'(meta[9]);
    short_from = int'(meta[10]);
    if (stim_count > STIM_MAX || op_count > OPS_MAX || cx_count > CX_MAX || pn_count > PN_MAX || stim_count < 1) begin
      $display("MISMATCH case files: counts %0d stim, %0d ops, %0d cx, %0d pn exceed the bench's %0d/%0d/%0d/%0d",
               stim_count, op_count, cx_count, pn_count, STIM_MAX, OPS_MAX, CX_MAX, PN_MAX);
      return;
    end
    $readmemh({case_dir, "/stim.hex"}, stim, 0, stim_count - 1);
    if (op_count > 0)
      $readmemh({case_dir, "/ops.hex"}, ops, 0, op_count - 1);
    op_total = op_count;
    for (int index = op_count - 1; index >= 0; index--)
      if (ops[index][95:88] == OP_END)
        op_total = index;
    if (cx_count > 0)
      $readmemh({case_dir, "/expect_cx.hex"}, expect_cx, 0, cx_count - 1);
    if (pn_count > 0)
      $readmemh({case_dir, "/expect_pn.hex"}, expect_pn, 0, pn_count - 1);
    $display("case %s: %0d stim lines, %0d ops, %0d corrected samples, %0d code strobes, made for %0d channels",
             test_name, stim_count, op_count, cx_count, pn_count, case_channels);
    if (part_start > 0)
      $display("case %s: second part from line %0d", test_name, part_start);
    if (fill_from > 0)
      $display("case %s: zero fill checks from line %0d", test_name, fill_from);
    if (short_from > 0)
      $display("case %s: short dumps from line %0d", test_name, short_from);
    ok = 1'b1;
  endtask

  task automatic schedule_resets();
    logic [31:0] cycle;
    logic [7:0] kind;
    logic [31:0] data;
    logic [31:0] mask;
    for (int index = 0; index < op_count; index++) begin
      cycle = ops[index][127:96];
      kind = ops[index][95:88];
      data = ops[index][63:32];
      mask = ops[index][31:0];
      if (kind == OP_SERVED_CUT && int'(cycle) < served_from)
        served_from = int'(cycle);
      if (kind == OP_CORE_RESET || kind == OP_BOTH_RESETS) begin
        for (int line = int'(cycle); line < int'(cycle + data) && line < STIM_MAX; line++)
          raw_reset[line] = 1'b1;
        if (kind == OP_BOTH_RESETS && int'(cycle) < STIM_MAX) begin
          fabric_with_core[cycle] = 1'b1;
          fabric_length[cycle] = int'(mask);
        end
      end
    end
  endtask

  // figures and summary
  task automatic print_figures();
    int first_strobe;
    bit found;
    string label;
    bit workload;
    workload = test_name == "workload";
    label = "measured";
    if (workload)
      label = "FIGURE";
    if (latency_seen >= 0)
      $display("%s latency_cycles %0d", label, latency_seen);
    else if (workload) begin
      count_check(CHK_FIGURE, "");
      report(CHK_FIGURE, "latency_cycles: no corrected sample seen", "");
    end

    if (window_last > window_first) begin
      count_check(CHK_FIGURE, "");
      $display("%s samples_per_cycle %0.3f", label,
               real'(window_samples) * 2.0 / real'(window_last - window_first + 1));

      found = 1'b0;
      for (int index = 0; index < strobe_total && index < PN_MAX; index++)
        if (!found && strobe_cycles[index] > window_first) begin
          found = 1'b1;
          first_strobe = index;
        end
      if (found && first_strobe + 1024 < strobe_total && first_strobe + 1024 < PN_MAX
          && strobe_cycles[first_strobe + 1024] <= window_last + 1) begin
        $display("%s dump_cycles %0d", label,
                 strobe_cycles[first_strobe + 1024] - strobe_cycles[first_strobe]);
      end else if (workload) begin
        count_check(CHK_FIGURE, "");
        report(CHK_FIGURE, "dump_cycles: fewer than 1,025 strobes in the steady-state window", "");
      end
    end else if (workload) begin
      count_check(CHK_FIGURE, "");
      report(CHK_FIGURE, "samples_per_cycle and dump_cycles: the case gives no steady-state window", "");
    end

    if (update_cycles_valid) begin
      $display("%s update_cycles %0d", label, update_cycles_read);
      if (expect_update_cycles != 0) begin
        count_check(CHK_FIGURE, "");
        if (update_cycles_read != expect_update_cycles)
          report(CHK_FIGURE, $sformatf("UPDATE_CYC read %0d, expected %0d", update_cycles_read,
                                       expect_update_cycles), "");
      end
    end else if (workload || expect_update_cycles != 0) begin
      count_check(CHK_FIGURE, "");
      report(CHK_FIGURE, "update_cycles: no OKAY read of UPDATE_CYC in the case", "");
    end
    $display("FIGURE cycles %0d", stim_count);
  endtask

  task automatic print_summary();
    int total_checked;
    int total_failed;
    names_t names;
    total_checked = 0;
    total_failed = 0;
    $display("summary of case %s (hclk phase %0.3f ns, clk period %0.3f ns):", test_name, hclk_phase, clk_period);
    for (int group = 0; group < CHK_GROUPS; group++) begin
      $display("  %s: %0d made, %0d failed", group_name(group), checked[group], failed[group]);
      total_checked += checked[group];
      total_failed += failed[group];
    end
    $display("  corrected samples seen %0d of %0d, code strobes %0d of %0d, ops done %0d of %0d", cx_index,
             cx_count, pn_index, pn_count, ops_done_index, op_total);
    $display("  transfers stalled after a fabric reset %0d", release_stalls);
    names = finding_names(findings);
    foreach (names[index])
      $display("  %s: %0d checks, %0d failed", names[index], finding_count(names[index], 1'b0),
               finding_count(names[index], 1'b1));
    if (total_failed > 0)
      run_failed = 1'b1;
  endtask

  task automatic finish_run();
    if (run_failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // watchdog
  task automatic watchdog(real limit);
    #(limit);
    $display("MISMATCH watchdog: run still going at %0.1f ns, line %0d, op %0d", $realtime, line_index,
             ops_done_index);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Set every variable at time 0, since gate-level runs fill uninitialised ones at random.
  task automatic initialize_state();
    for (int line = 0; line < STIM_MAX; line++) begin
      raw_reset[line] = 1'b0;
      fabric_with_core[line] = 1'b0;
      fabric_length[line] = 0;
      accepted[line] = 1'b0;
    end
    for (int group = 0; group < CHK_GROUPS; group++) begin
      checked[group] = 0;
      failed[group] = 0;
    end
    stim_count = 0;
    op_count = 0;
    op_total = 0;
    cx_count = 0;
    pn_count = 0;
    design_channels = 0;
    line_index = -1;
    line_at_edge = -1;
    hcycle = 0;
    data_phase = 1'b0;
    hresetn_at_edge = 1'b0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    sample_hreadyout = 1'b1;
    sample_hresp = 1'b0;
    sample_hrdata = 32'h0;
    sample_irq = 1'b0;
    sample_releasing = 1'b0;
    release_stalls = 0;
    last_hreadyout = 1'b1;
    last_hresp = 1'b0;
    ops_done_index = 0;
    ops_finished = 1'b0;
    ops_stuck = 1'b0;
    run_failed = 1'b0;
    part_start = 0;
    fill_from = 0;
    short_from = 0;
    served_from = 32'h7FFF_FFFF;
    cx_index = 0;
    pn_index = 0;
    latency_seen = -1;
    first_accepted = -1;
    strobe_total = 0;
    window_samples = 0;
    update_cycles_read = 0;
    update_cycles_valid = 1'b0;
    last_pn_chip = 1'b0;
    meas_read = -1;
    pred_read = -1;
    for (int channel = 0; channel < MAX_CHANNELS; channel++)
      channel_count[channel] = -1;
    irq_enable = 0;
    irq_settle_until = 0;
    irq_expected = 1'b0;
    irq_seen = 1'b0;
    irq_deadline = 0;
  endtask

  // main sequence
  initial begin
    bit ok;
    int limit_lines;
    int case_seed;
    clk = 1'b0;
    hclk = 1'b0;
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
    initialize_state();

    // read the settings and start the clocks
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    hclk_period = 4.0;
    hclk_phase = 0.25 + 0.001 * real'((seed * 1733) % 3500);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("MISMATCH setup: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $display("run: test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns at phase %0.3f ns", test_name, seed,
             clk_period, hclk_period, hclk_phase);
    test_kind = kind_of(test_name, case_seed);
    if (case_seed >= 0 && case_seed != seed) begin
      $display("MISMATCH setup: case %s was made for seed %0d, the run has seed %0d", test_name, case_seed, seed);
      $display("BENCH FAIL");
      $finish;
    end
    findings = findings_of(test_kind);
    if (findings != "")
      $display("case %s covers %s", test_name, finding_text(test_kind));

    load_case(ok);
    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end
    limit_lines = stim_count + 400;
    fork
      watchdog(real'(limit_lines) * clk_period + 50.0 * hclk_period * real'(op_count + 200) + 2000.0);
      fabric_monitor();
    join_none

    identify(ok);
    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end
    if (design_channels != case_channels) begin
      $display("MISMATCH setup: case %s was made for %0d channels, the design has %0d; case skipped", test_name,
               case_channels, design_channels);
      $display("BENCH FAIL");
      $finish;
    end

    schedule_resets();

    // apply the reset before line 0
    hclk_step();
    power_on_reset();
    checking_fabric = 1'b1;
    @(posedge clk);
    fork
      run_ops();
    join_none

    // drive one stim line per clk cycle
    for (int line = 0; line < stim_count; line++) begin
      @(posedge clk);
      #(drive_delay());
      line_index = line;
      if (raw_reset[line]) begin
        if (rst_n) begin
          irq_enable = 0;
          irq_settle_until = hcycle + 6;
          irq_expected = 1'b0;
        end
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
      end
      if (fabric_with_core[line]) begin
        hresetn = 1'b0;
        fork
          release_fabric_after(fabric_length[line]);
        join_none
      end
      drive_line(line);
      if (accepted[line] && first_accepted < 0)
        first_accepted = line;
      #(clk_period * 0.7);
      check_core(line);
      if (line % 4096 == 0 && line > 0)
        $display("progress: line %0d of %0d, %0d samples and %0d strobes checked, op %0d of %0d", line, stim_count,
                 cx_index, pn_index, ops_done_index, op_total);
    end

    // check that every line was seen
    count_check(CHK_CX, "");
    if (cx_index < cx_count)
      report(CHK_CX, $sformatf("%0d expected samples never appeared, first of cycle %0d", cx_count - cx_index,
                               int'(expect_cx[cx_index][99:68])), "");
    count_check(CHK_PN, "");
    if (pn_index < pn_count)
      report(CHK_PN, $sformatf("%0d expected strobes never appeared, first in cycle %0d", pn_count - pn_index,
                               int'(expect_pn[pn_index][31:0])), "");
    count_check(CHK_OPS, "");
    if (!ops_finished)
      report(CHK_OPS, $sformatf("ops unfinished after the last stim line: %0d of %0d done", ops_done_index, op_total),
             "");

    print_figures();
    if (test_name == "workload")
      check_measured_share();
    print_summary();
    finish_run();
  end

endmodule
