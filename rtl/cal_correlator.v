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
    input  wire                      sum_load,
    input  wire                      zero,
    input  wire [NUM_CHANNELS/2-1:0] slot,
    input  wire [NUM_CHANNELS/2-1:0] sum_slot,
    input  wire [2:0]                chips,
    input  wire [NUM_CHANNELS/2-1:0] write,
    input  wire [NUM_CHANNELS/2-1:0] sum_write,
    input  wire                      forward,
    input  wire                      record_load,
    input  wire [2:0]                record_slot,
    input  wire [4:0]                record_seq,
    output reg                       rec_valid,
    output reg  [2:0]                rec_slot,
    output reg  [4:0]                rec_seq,
    output reg  [127:0]              rec_data
);

    // Channel flags {en_all, changed, last gen} and sums {LQ, LI, PQ, PI, EQ, EI}
    localparam SLOTS = NUM_CHANNELS / 2;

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

    wire [3*SLOTS-1:0]   flags;
    wire [120*SLOTS-1:0] sums;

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
    reg [2:0]   read_flags;
    reg [119:0] read_sums;
    integer     index;

    always @* begin
        read_flags = 3'd0;
        read_sums = 120'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            read_flags = read_flags | ({3{slot[index]}} & flags[3*index +: 3]);
            read_sums = read_sums | ({120{sum_slot[index]}} & sums[120*index +: 120]);
        end
        if (zero) begin
            read_flags = {1'b1, 1'b0, sample_gen};
            read_sums = 120'd0;
        end
    end

    // Adder stage inputs
    // The flags load with every counted sample, the terms and sums only with
    // a sample that adds to the sums or reports them.
    wire load_clk;
    wire sum_load_clk;

    cal_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    cal_clock_gate u_sum_load_gate (
        .clk       (clk),
        .enable    (sum_load),
        .scan_en   (scan_en),
        .gated_clk (sum_load_clk)
    );

    reg [2:0]   flags_b;
    reg         gen_b;
    reg         enable_b;
    reg [65:0]  term_b;
    reg         term_on;
    reg [119:0] base_b;

    always @(posedge load_clk) begin
        flags_b <= read_flags;
        gen_b <= sample_gen;
        enable_b <= sample_enable;
    end

    always @(posedge sum_load_clk) begin
        term_b <= terms;
        term_on <= sample_enable;
        base_b <= read_sums;
    end

    // Accumulate and saturate
    // A disabled sample adds nothing. Its term is zeroed here, after the
    // register, so that the term inputs do not follow the enable.
    wire [2:0]   current_flags = forward ? flags[2:0] : flags_b;
    wire [119:0] current_sums = forward ? sums[119:0] : base_b;
    wire [119:0] next_sums;

    genvar sum;
    generate
        for (sum = 0; sum < 6; sum = sum + 1) begin : gen_sum
            wire [19:0] old_sum = current_sums[20*sum +: 20];
            wire [10:0] term = term_b[11*sum +: 11] & {11{term_on}};
            wire [20:0] total = {old_sum[19], old_sum} + {{10{term[10]}}, term};

            assign next_sums[20*sum +: 20] = saturate(total);
        end
    endgenerate

    wire       en_all = current_flags[2] & enable_b;
    wire       changed = current_flags[1] | (current_flags[0] ^ gen_b);
    wire [2:0] next_flags = {en_all, changed, gen_b};

    // Channel states
    genvar channel;
    generate
        for (channel = 0; channel < SLOTS; channel = channel + 1) begin : gen_channel
            wire         flag_clk;
            wire         sum_clk;
            reg  [2:0]   flag_state;
            reg  [119:0] sum_state;

            cal_clock_gate u_flag_gate (
                .clk       (clk),
                .enable    (write[channel]),
                .scan_en   (scan_en),
                .gated_clk (flag_clk)
            );

            cal_clock_gate u_sum_gate (
                .clk       (clk),
                .enable    (sum_write[channel]),
                .scan_en   (scan_en),
                .gated_clk (sum_clk)
            );

            always @(posedge flag_clk) begin
                flag_state <= next_flags;
            end

            always @(posedge sum_clk) begin
                sum_state <= next_sums;
            end

            assign flags[3*channel +: 3] = flag_state;
            assign sums[120*channel +: 120] = sum_state;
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
        rec_data <= {record_seq[3:0], next_sums[119:60], record_seq[4], en_all, changed | ~en_all, gen_b, next_sums[59:0]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= record_load;
        end
    end

endmodule
