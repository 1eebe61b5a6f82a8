// Netlist with four SLVT cells in ten

module slvt_heavy (
    input  wire a,
    input  wire b,
    input  wire c,
    output wire y
);

    wire [8:0] n;

    NAND2x1_ASAP7_75t_SL u_nand0 (.A(a), .B(b), .Y(n[0]));
    NAND2x1_ASAP7_75t_SL u_nand1 (.A(b), .B(c), .Y(n[1]));
    NOR2x1_ASAP7_75t_SL u_nor0 (.A(n[0]), .B(n[1]), .Y(n[2]));
    INVx1_ASAP7_75t_SL u_inv0 (.A(n[2]), .Y(n[3]));
    INVx1_ASAP7_75t_R u_inv1 (.A(n[3]), .Y(n[4]));
    BUFx2_ASAP7_75t_R u_buf0 (.A(n[4]), .Y(n[5]));
    AND2x2_ASAP7_75t_R u_and0 (.A(n[5]), .B(a), .Y(n[6]));
    OR2x2_ASAP7_75t_L u_or0 (.A(n[6]), .B(c), .Y(n[7]));
    INVx1_ASAP7_75t_L u_inv2 (.A(n[7]), .Y(n[8]));
    BUFx2_ASAP7_75t_L u_buf1 (.A(n[8]), .Y(y));
    TAPCELL_ASAP7_75t_L u_tap0 ();

endmodule
