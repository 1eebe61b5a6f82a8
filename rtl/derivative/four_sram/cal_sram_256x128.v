// 256x128 SRAM with registered read data
// The four-SRAM derivative keeps a lane's history records in one of these, a record a word.

module cal_sram_256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output reg  [127:0] rdata
);

    wire [127:0] macro_rdata;
    wire         rdata_clk;
    wire         macro_clk;
    reg          read_done;

    // Clock the macro only when it is selected
    // Its chip enable is a flop, and the macro ignores a cycle without it.
    cal_clock_gate u_macro_gate (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    // Macro
    fakeram_256x128 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (ce)
    );

    // Flag a read for the output register
    always @(posedge clk) begin
        read_done <= ce & ~we;
    end

    // Load the output register only after a read
    cal_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata <= macro_rdata;
    end

endmodule
