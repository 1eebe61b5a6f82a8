// Abeam-CAL pipeline register

module cal_pipe #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data
);

    // Valid bit
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Data, loaded only with valid
    wire gated_clk;

    cal_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        out_data <= in_data;
    end

endmodule
