// Abeam-CAL complex gain

module cal_complex_gain (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        product_load,
    input  wire        result_load,
    input  wire [15:0] filtered_i,
    input  wire [15:0] filtered_q,
    input  wire [23:0] gains,
    output reg  [15:0] corrected_i,
    output reg  [15:0] corrected_q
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

    // Gates of P4 and P5
    wire product_clk;
    wire result_clk;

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

    wire signed [15:0] y_i = filtered_i;
    wire signed [15:0] y_q = filtered_q;
    wire signed [11:0] g_re = gains[11:0];
    wire signed [11:0] g_im = gains[23:12];

    // P4 products
    reg signed [27:0] real_by_real;
    reg signed [27:0] imag_by_imag;
    reg signed [27:0] real_by_imag;
    reg signed [27:0] imag_by_real;

    always @(posedge product_clk) begin
        real_by_real <= y_i * g_re;
        imag_by_imag <= y_q * g_im;
        real_by_imag <= y_i * g_im;
        imag_by_real <= y_q * g_re;
    end

    // P5 complex sum, round and saturate
    wire signed [28:0] sum_i = real_by_real - imag_by_imag + 29'sd512;
    wire signed [28:0] sum_q = real_by_imag + imag_by_real + 29'sd512;

    // Bits dropped by rounding
    wire unused_round = ^{sum_i[9:0], sum_q[9:0]};

    always @(posedge result_clk) begin
        corrected_i <= saturate(sum_i[28:10]);
        corrected_q <= saturate(sum_q[28:10]);
    end

endmodule
