// Abeam-CAL delay line

module cal_delay_line #(
    parameter NUM_CHANNELS = 16
) (
    input  wire                      clk,
    input  wire                      scan_en,
    input  wire                      operand_load,
    input  wire [NUM_CHANNELS/2-1:0] shift,
    input  wire [NUM_CHANNELS/2-1:0] select,
    input  wire [15:0]               operand_i,
    input  wire [15:0]               operand_q,
    output wire [15:0]               prev_i,
    output wire [15:0]               prev_q,
    output wire [15:0]               older_i,
    output wire [15:0]               older_q
);

    localparam SLOTS = NUM_CHANNELS / 2;

    wire [64*SLOTS-1:0] taps;

    // Two past samples per channel
    // A sample enters its channel's delay line from the P1 operand register,
    // one cycle after its P0 cycle, so the read muxes stay still over the
    // samples that load nothing.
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
                prev <= {operand_i, operand_q};
                older <= prev;
            end

            assign taps[64*slot +: 64] = {older, prev};
        end
    endgenerate

    // Select the channel in P0
    reg     [15:0] tap_prev_i;
    reg     [15:0] tap_prev_q;
    reg     [15:0] tap_older_i;
    reg     [15:0] tap_older_q;
    integer        index;

    always @* begin
        tap_prev_i = 16'd0;
        tap_prev_q = 16'd0;
        tap_older_i = 16'd0;
        tap_older_q = 16'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            tap_prev_q = tap_prev_q | ({16{select[index]}} & taps[64*index +: 16]);
            tap_prev_i = tap_prev_i | ({16{select[index]}} & taps[64*index+16 +: 16]);
            tap_older_q = tap_older_q | ({16{select[index]}} & taps[64*index+32 +: 16]);
            tap_older_i = tap_older_i | ({16{select[index]}} & taps[64*index+48 +: 16]);
        end
    end

    // Forward the P1 sample to a sample of the same channel right behind it,
    // since its shift into the delay line lands only at the end of this cycle.
    wire forward = operand_load & |(shift & select);

    assign prev_i = forward ? operand_i : tap_prev_i;
    assign prev_q = forward ? operand_q : tap_prev_q;
    assign older_i = forward ? tap_prev_i : tap_older_i;
    assign older_q = forward ? tap_prev_q : tap_older_q;

endmodule
