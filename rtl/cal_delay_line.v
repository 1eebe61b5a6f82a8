// Abeam-CAL delay line

module cal_delay_line #(
    parameter NUM_CHANNELS = 16
) (
    input  wire                      clk,
    input  wire                      scan_en,
    input  wire [NUM_CHANNELS/2-1:0] shift,
    input  wire [NUM_CHANNELS/2-1:0] select,
    input  wire [15:0]               sample_i,
    input  wire [15:0]               sample_q,
    output reg  [15:0]               prev_i,
    output reg  [15:0]               prev_q,
    output reg  [15:0]               older_i,
    output reg  [15:0]               older_q
);

    localparam SLOTS = NUM_CHANNELS / 2;

    wire [64*SLOTS-1:0] taps;

    // Two past samples per channel
    // Every accepted sample enters its channel's line from the P0 input
    // register at the edge that loads the P1 operands, so the operands still
    // take the old taps and need no forwarding.
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_channel
            wire        gated_clk;
            reg  [31:0] prev;
            reg  [31:0] older;

            cal_clock_gate u_gate (
                .clk       (clk),
                .enable    (shift[slot]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                prev <= {sample_i, sample_q};
                older <= prev;
            end

            assign taps[64*slot +: 64] = {older, prev};
        end
    endgenerate

    // Select the channel in P0
    integer index;

    always @* begin
        prev_i = 16'd0;
        prev_q = 16'd0;
        older_i = 16'd0;
        older_q = 16'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            prev_q = prev_q | ({16{select[index]}} & taps[64*index +: 16]);
            prev_i = prev_i | ({16{select[index]}} & taps[64*index+16 +: 16]);
            older_q = older_q | ({16{select[index]}} & taps[64*index+32 +: 16]);
            older_i = older_i | ({16{select[index]}} & taps[64*index+48 +: 16]);
        end
    end

endmodule
