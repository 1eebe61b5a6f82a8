// Netlist with one flop taken off its clock gate

module ungated_flop (
    input  wire       clk,
    input  wire       enable,
    input  wire       scan_en,
    input  wire [8:0] d,
    output wire [8:0] q
);

    wire gated_clk;
    wire buffered_clk;
    wire inverted_clk;
    wire leaf_clk;

    ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
    BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated_clk), .Y(buffered_clk));
    INVx1_ASAP7_75t_R u_clock_inverter0 (.A(buffered_clk), .Y(inverted_clk));
    INVx1_ASAP7_75t_R u_clock_inverter1 (.A(inverted_clk), .Y(leaf_clk));

    DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
    DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(buffered_clk), .D(d[1]), .QN(q[1]));
    DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(leaf_clk), .D(d[2]), .QN(q[2]));
    DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(leaf_clk), .D(d[3]), .QN(q[3]));
    SDFHx1_ASAP7_75t_R u_flop4 (.CLK(leaf_clk), .D(d[4]), .SE(scan_en), .SI(q[3]), .QN(q[4]));
    SDFHx1_ASAP7_75t_R u_flop5 (.CLK(leaf_clk), .D(d[5]), .SE(scan_en), .SI(q[4]), .QN(q[5]));
    SDFHx1_ASAP7_75t_R u_flop6 (.CLK(leaf_clk), .D(d[6]), .SE(scan_en), .SI(q[5]), .QN(q[6]));
    SDFHx1_ASAP7_75t_R u_flop7 (.CLK(leaf_clk), .D(d[7]), .SE(scan_en), .SI(q[6]), .QN(q[7]));
    SDFHx1_ASAP7_75t_R u_flop8 (.CLK(clk), .D(d[8]), .SE(scan_en), .SI(q[7]), .QN(q[8]));

endmodule
