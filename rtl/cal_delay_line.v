// Abeam-CAL delay line

module cal_delay_line #(
    parameter NUM_CHANNELS = 16
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire [NUM_CHANNELS/2-1:0] accept,
    input  wire [NUM_CHANNELS/2-1:0] shift,
    input  wire                      p0_load,
    input  wire [NUM_CHANNELS/2-1:0] select,
    input  wire [15:0]               sample_i,
    input  wire [15:0]               sample_q,
    output reg  [15:0]               prev_i,
    output reg  [15:0]               prev_q,
    output reg  [15:0]               older_i,
    output reg  [15:0]               older_q,
    output wire [NUM_CHANNELS/2-1:0] full
);

    localparam SLOTS = NUM_CHANNELS / 2;

    wire [64*SLOTS-1:0] taps;

    // Gate of the counts
    // A count changes only with an accepted sample, so its gate follows the
    // valid strobe of P0 and stays open through reset.
    wire count_clk;

    cal_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (p0_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // Two past samples per channel
    // A sample of a live channel enters its channel's line from the P0 input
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

            // Count loaded samples in a row
            // The count saturates at two and is kept as a thermometer code,
            // bit 0 for x1 and bit 1 for x2. A sample that skips the line clears it.
            reg [1:0] count;

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    count <= 2'b00;
                end else if (accept[slot]) begin
                    count <= {count[0] & shift[slot], shift[slot]};
                end
            end

            // Take missing samples as zero
            assign taps[64*slot +: 64] = {older & {32{count[1]}}, prev & {32{count[0]}}};
            assign full[slot] = count[1];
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
