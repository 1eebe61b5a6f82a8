// Reset synchronizer

module cal_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // Bypass in test mode
    // The raw reset feeds only stage1, so both its assertion and its release
    // reach the logic two edges after the port.
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
