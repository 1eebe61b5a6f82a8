// Reset synchronizer

module cal_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg  stage1;
    reg  stage2;
    wire test_mode_n;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // Bypass in test mode
    // The raw reset feeds only stage1 in functional mode. The bypass is built
    // from kit cells so that test_mode tied low cuts the pin's timing arc; as
    // merged logic the arc stayed through a consensus term.
    INVx1_ASAP7_75t_R u_test_n (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_n_in),
        .B1 (test_mode_n),
        .B2 (stage2),
        .Y  (rst_n_out)
    );

endmodule
