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
    input  wire                      sample_copied,
    input  wire                      sample_stale,
    input  wire                      sample_fill,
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
    input  wire [9:0]                record_dump,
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
    integer     index;

    always @* begin
        read_flags = 3'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            read_flags = read_flags | ({3{slot[index]}} & flags[3*index +: 3]);
        end
        if (zero) begin
            read_flags = {1'b1, 1'b0, sample_gen};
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
    reg         fill_b;
    reg         enable_b;
    reg [65:0]  term_b;
    reg         term_on;
    reg [SLOTS-1:0] add_slot;
    reg         add_zero;
    reg         sum_loaded;

    // The term counts only in the cycle of its add, so that the adder's
    // result stays still when the sums it reads are written and the next
    // counted sample adds nothing. sum_loaded marks the cycle after sum_load.
    // It loads with the flags, since every sum_load comes with load.
    wire term_on_next = sum_load & sample_enable;

    always @(posedge load_clk) begin
        flags_b <= read_flags;
        gen_b <= sample_gen;
        fill_b <= sample_fill;
        enable_b <= sample_enable;
        term_on <= term_on_next;
        sum_loaded <= sum_load;
    end

    always @(posedge sum_load_clk) begin
        term_b <= terms;
        add_slot <= sum_slot;
        add_zero <= zero;
    end

    // Select the adder's operands
    // In a cycle without a loaded sample the adder already takes the operands
    // that load next, so that it stays still into their add instead of
    // following the write-back of the sums that it has just summed. Only the
    // cycle after sum_load writes or records the result.
    wire [SLOTS-1:0] read_slot = sum_loaded ? add_slot : sum_slot;
    wire             read_zero = sum_loaded ? add_zero : zero;
    wire [65:0]      add_term = sum_loaded ? term_b & {66{term_on}} : terms & {66{term_on_next}};

    // Read the channel's sums in the adder stage
    // A sample reads its sums in the cycle in which it adds to them, so a sample
    // right behind another one of its channel reads the sums that the other has
    // just written, and the sums need no forwarding.
    reg [119:0] current_sums;

    always @* begin
        current_sums = 120'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            current_sums = current_sums | ({120{read_slot[index]}} & sums[120*index +: 120]);
        end
        if (read_zero) begin
            current_sums = 120'd0;
        end
    end

    // Accumulate and saturate
    // A disabled sample adds nothing. Its term is zeroed after the register,
    // so that the term inputs do not follow the enable.
    wire [2:0]   current_flags = forward ? flags[2:0] : flags_b;
    wire [119:0] next_sums;

    genvar sum;
    generate
        for (sum = 0; sum < 6; sum = sum + 1) begin : gen_sum
            wire [19:0] old_sum = current_sums[20*sum +: 20];
            wire [10:0] term = add_term[11*sum +: 11];
            wire [20:0] total = {old_sum[19], old_sum} + {{10{term[10]}}, term};

            assign next_sums[20*sum +: 20] = saturate(total);
        end
    endgenerate

    // Copy and read-back marks of the loaded sample
    // The channel's first sample of the dump ignores copies before it. The
    // read-back mark counts only in the record: it is set when the channel's
    // set was copied after a read-back that came before the dump's first
    // sample, and a later read-back clears it.
    reg copied_b;
    reg stale_b;

    always @(posedge load_clk) begin
        copied_b <= sample_copied & ~zero;
        stale_b <= sample_stale;
    end

    wire       en_all = current_flags[2] & enable_b;
    // A fill-marked sample marks the dump as changed, so its record reads mixed
    wire       changed = current_flags[1] | (current_flags[0] ^ gen_b) | fill_b | copied_b;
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
        rec_seq <= record_dump[4:0];
        rec_data <= {record_dump[9:5], en_all, changed | ~en_all | stale_b, gen_b, next_sums};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= record_load;
        end
    end

endmodule
