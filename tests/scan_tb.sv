// Abeam-CAL scan shift check

`timescale 1ns / 1ps
// The level's design file names the design's module in BENCH_DESIGN, as for the bench.
`ifndef BENCH_DESIGN
  `BENCH_DESIGN_is_not_defined
`endif

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;
  localparam int SHOW_LIMIT = 10;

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
  logic ahb_hready;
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

  string chain_file;
  int lengths [0:CHAINS-1];
  string clocks [0:CHAINS-1];
  int longest;
  int cycles;
  logic sent [0:CHAINS-1][0:2*MAX_LENGTH+16];
  int compared [0:CHAINS-1];
  int wrong [0:CHAINS-1];
  int inverted [0:CHAINS-1];
  int unknown [0:CHAINS-1];
  int total_wrong;

  // Read the chain list: a header, then chain, order, flop and clock on each line
  task automatic read_chains(output bit ok);
    int handle;
    int chain;
    int order;
    string flop;
    string clock_name;
    string header;
    ok = 1'b0;
    for (int index = 0; index < CHAINS; index++) begin
      lengths[index] = 0;
      clocks[index] = "";
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $error("scan: cannot open the chain list %s", chain_file);
      return;
    end
    void'($fgets(header, handle));
    while ($fscanf(handle, "%d %d %s %s\n", chain, order, flop, clock_name) == 4) begin
      if (chain < 0 || chain >= CHAINS || order != lengths[chain] || order >= MAX_LENGTH) begin
        $error("scan: chain list line chain %0d order %0d (%s) is out of order", chain, order, flop);
        $fclose(handle);
        return;
      end
      lengths[chain]++;
      clocks[chain] = clock_name;
    end
    $fclose(handle);
    ok = 1'b1;
    for (int index = 0; index < CHAINS; index++) begin
      if (lengths[index] == 0) begin
        $error("scan: chain %0d is not in the chain list", index);
        ok = 1'b0;
      end
    end
  endtask

  // Both clocks shift at the same rate, each chain on its own clock
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  initial begin
    bit ok;
    logic [31:0] pattern;
    logic expected;

    // Hold the functional inputs and enter scan shift
    rst_n = 1'b1;
    hresetn = 1'b1;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_chirp = 1'b0;
    rx0_i = 16'h0;
    rx0_q = 16'h0;
    rx1_i = 16'h0;
    rx1_q = 16'h0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    ahb_hready = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 16'h0;
    total_wrong = 0;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("scan: no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    read_chains(ok);
    if (!ok) begin
      $display("SCAN FAIL");
      $finish;
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan: chain %0d on %s, %0d flops", index, clocks[index], lengths[index]);
      if (lengths[index] > longest)
        longest = lengths[index];
      compared[index] = 0;
      wrong[index] = 0;
      inverted[index] = 0;
      unknown[index] = 0;
    end

    // Shift a pattern in and on through every chain, twice the longest chain
    // Each scan flop passes on QN, so a chain of odd length inverts.
    cycles = 2 * longest + 16;
    pattern = 32'hACE1_2B67;
    $display("scan: shifting %0d cycles at %0.1f ns with scan_en and test_mode high", cycles, PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD * 0.2);
      for (int index = 0; index < CHAINS; index++) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        sent[index][cycle] = pattern[0];
        scan_in[index] = pattern[0];
      end

      // Compare each scan output with the bit sent as many cycles ago as the chain is long
      // The bit sent in a cycle is taken at the next edge, so the output seen here left at this cycle's edge.
      #(PERIOD * 0.7);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= lengths[index]) begin
          expected = sent[index][cycle - lengths[index]] ^ lengths[index][0];
          compared[index]++;
          if ($isunknown(scan_out[index])) begin
            unknown[index]++;
            wrong[index]++;
          end else if (scan_out[index] !== expected) begin
            wrong[index]++;
            if (scan_out[index] === !expected)
              inverted[index]++;
          end
          if (wrong[index] > 0 && wrong[index] <= SHOW_LIMIT && scan_out[index] !== expected)
            $error("scan: chain %0d, cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
        end
      end
    end

    // Sum up by chain
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan: chain %0d, %0d bits compared, %0d wrong (%0d inverted, %0d unknown)", index, compared[index],
               wrong[index], inverted[index], unknown[index]);
      total_wrong += wrong[index];
      if (compared[index] < lengths[index]) begin
        $error("scan: chain %0d compared fewer bits than it holds", index);
        total_wrong++;
      end
    end
    if (total_wrong > 0)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
