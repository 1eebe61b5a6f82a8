// Abeam-CAL correlator

module cal_correlator #(
    parameter NUM_CHANNELS = 16
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire [9:0]                sample_i,
    input  wire [9:0]                sample_q,
    input  wire                      sample_gen,
    input  wire                      sample_enable,
    input  wire                      load,
    input  wire                      zero,
    input  wire [NUM_CHANNELS/2-1:0] slot,
    input  wire [2:0]                chips,
    input  wire [NUM_CHANNELS/2-1:0] write,
    input  wire                      forward,
    input  wire                      record_load,
    input  wire [2:0]                record_slot,
    input  wire [4:0]                record_seq,
    output reg                       rec_valid,
    output reg  [2:0]                rec_slot,
    output reg  [4:0]                rec_seq,
    output reg  [127:0]              rec_data
);

    // Channel state: {en_all, changed, last gen, LQ, LI, PQ, PI, EQ, EI}
    localparam SLOTS = NUM_CHANNELS / 2;
    localparam STATE_WIDTH = 123;

    // Clamp a 21-bit sum to 20 bits
    function [19:0] saturate;
        input [20:0] value;
        begin
            if (value[20] == value[19]) begin
                saturate = value[19:0];
            end else if (value[20]) begin
                saturate = 20'h80000;
            end else begin
                saturate = 20'h7ffff;
            end
        end
    endfunction

    wire [STATE_WIDTH*SLOTS-1:0] states;

    // Form the terms
    // Chip 1 negates the sample, chip 0 passes it.
    wire [10:0] plus_i = {sample_i[9], sample_i};
    wire [10:0] plus_q = {sample_q[9], sample_q};
    wire [10:0] minus_i = 11'd0 - plus_i;
    wire [10:0] minus_q = 11'd0 - plus_q;

    wire [65:0] terms = {
        chips[0] ? minus_q : plus_q,
        chips[0] ? minus_i : plus_i,
        chips[1] ? minus_q : plus_q,
        chips[1] ? minus_i : plus_i,
        chips[2] ? minus_q : plus_q,
        chips[2] ? minus_i : plus_i
    };

    // Read the channel state, or start a dump
    reg [STATE_WIDTH-1:0] read_state;
    integer               index;

    always @* begin
        read_state = {STATE_WIDTH{1'b0}};
        for (index = 0; index < SLOTS; index = index + 1) begin
            read_state = read_state | ({STATE_WIDTH{slot[index]}} & states[STATE_WIDTH*index +: STATE_WIDTH]);
        end
        if (zero) begin
            read_state = {1'b1, 1'b0, sample_gen, 120'd0};
        end
    end

    // Adder stage inputs
    wire load_clk;

    cal_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    reg [65:0]            term_b;
    reg [STATE_WIDTH-1:0] base_b;
    reg                   gen_b;
    reg                   enable_b;

    always @(posedge load_clk) begin
        term_b <= terms;
        base_b <= read_state;
        gen_b <= sample_gen;
        enable_b <= sample_enable;
    end

    // Accumulate and saturate
    wire [STATE_WIDTH-1:0] current = forward ? states[STATE_WIDTH-1:0] : base_b;
    wire [119:0]           sums;

    genvar sum;
    generate
        for (sum = 0; sum < 6; sum = sum + 1) begin : gen_sum
            wire [19:0] old_sum = current[20*sum +: 20];
            wire [10:0] term = term_b[11*sum +: 11];
            wire [20:0] total = {old_sum[19], old_sum} + {{10{term[10]}}, term};

            assign sums[20*sum +: 20] = saturate(total);
        end
    endgenerate

    wire                   en_all = current[122] & enable_b;
    wire                   changed = current[121] | (current[120] ^ gen_b);
    wire [STATE_WIDTH-1:0] next_state = {en_all, changed, gen_b, sums};

    // Channel states
    genvar channel;
    generate
        for (channel = 0; channel < SLOTS; channel = channel + 1) begin : gen_channel
            wire                   gated_clk;
            reg  [STATE_WIDTH-1:0] state;

            cal_clock_gate u_gate (
                .clk       (clk),
                .enable    (write[channel]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                state <= next_state;
            end

            assign states[STATE_WIDTH*channel +: STATE_WIDTH] = state;
        end
    endgenerate

    // Records
    wire record_clk;

    cal_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_load),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        rec_slot <= record_slot;
        rec_seq <= record_seq;
        rec_data <= {record_seq[3:0], sums[119:60], record_seq[4], en_all, changed | ~en_all, gen_b, sums[59:0]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= record_load;
        end
    end

endmodule
