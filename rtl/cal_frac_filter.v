// Abeam-CAL fractional-delay filter

module cal_frac_filter (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        operand_load,
    input  wire        product_load,
    input  wire        result_load,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    input  wire [15:0] prev_i,
    input  wire [15:0] prev_q,
    input  wire [15:0] older_i,
    input  wire [15:0] older_q,
    input  wire [29:0] taps,
    input  wire [23:0] gains_in,
    output reg  [15:0] filtered_i,
    output reg  [15:0] filtered_q,
    output reg  [23:0] gains_out
);

    // Clamp a rounded sum to 16 bits
    function [15:0] saturate;
        input [18:0] value;
        begin
            if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
                saturate = value[15:0];
            end else if (value[18]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    // Gates of P1, P2 and P3
    wire operand_clk;
    wire product_clk;
    wire result_clk;

    cal_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (operand_load),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    cal_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (product_load),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    cal_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_load),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // P1 operands
    reg signed [15:0] x0_i;
    reg signed [15:0] x0_q;
    reg signed [15:0] x1_i;
    reg signed [15:0] x1_q;
    reg signed [15:0] x2_i;
    reg signed [15:0] x2_q;
    reg signed [9:0]  h0;
    reg signed [9:0]  h1;
    reg signed [9:0]  h2;
    reg        [23:0] gains_p1;

    always @(posedge operand_clk) begin
        x0_i <= sample_i;
        x0_q <= sample_q;
        x1_i <= prev_i;
        x1_q <= prev_q;
        x2_i <= older_i;
        x2_q <= older_q;
        h0 <= taps[9:0];
        h1 <= taps[19:10];
        h2 <= taps[29:20];
        gains_p1 <= gains_in;
    end

    // P2 products
    reg signed [25:0] product0_i;
    reg signed [25:0] product1_i;
    reg signed [25:0] product2_i;
    reg signed [25:0] product0_q;
    reg signed [25:0] product1_q;
    reg signed [25:0] product2_q;
    reg        [23:0] gains_p2;

    always @(posedge product_clk) begin
        product0_i <= x0_i * h0;
        product1_i <= x1_i * h1;
        product2_i <= x2_i * h2;
        product0_q <= x0_q * h0;
        product1_q <= x1_q * h1;
        product2_q <= x2_q * h2;
        gains_p2 <= gains_p1;
    end

    // P3 sum, round and saturate
    wire signed [26:0] sum_i = product0_i + product1_i + product2_i + 27'sd128;
    wire signed [26:0] sum_q = product0_q + product1_q + product2_q + 27'sd128;

    // Bits dropped by rounding
    wire unused_round = ^{sum_i[7:0], sum_q[7:0]};

    always @(posedge result_clk) begin
        filtered_i <= saturate(sum_i[26:8]);
        filtered_q <= saturate(sum_q[26:8]);
        gains_out <= gains_p2;
    end

endmodule
