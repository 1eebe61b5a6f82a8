// Abeam-CAL lane

module cal_lane #(
    parameter NUM_CHANNELS = 16,
    parameter LANE = 0
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire [15:0]               rx_i,
    input  wire [15:0]               rx_q,
    input  wire                      chirp_start,
    input  wire                      chirp_p0,
    input  wire [NUM_CHANNELS/2-1:0] slot_p0,
    input  wire [NUM_CHANNELS/2-1:0] select,
    input  wire [NUM_CHANNELS/2-1:0] line_select,
    input  wire [5:0]                enable,
    input  wire [NUM_CHANNELS/2-1:0] accept,
    input  wire [NUM_CHANNELS/2-1:0] shift,
    input  wire                      capture,
    input  wire                      pipe_load,
    input  wire                      p0_load,
    input  wire                      corr_load,
    input  wire                      sum_load,
    input  wire                      corr_zero,
    input  wire                      count_p0,
    input  wire                      fresh_p0,
    input  wire                      est_parked,
    input  wire [NUM_CHANNELS/2-1:0] corr_slot,
    input  wire [NUM_CHANNELS/2-1:0] sum_slot,
    input  wire [2:0]                corr_chips,
    input  wire [NUM_CHANNELS/2-1:0] corr_write,
    input  wire [NUM_CHANNELS/2-1:0] sum_write,
    input  wire                      corr_forward,
    input  wire                      record_load,
    input  wire [2:0]                record_slot,
    input  wire [9:0]                record_dump,
    input  wire                      cw_valid,
    input  wire [3:0]                cw_chan,
    input  wire [61:0]               cw_set,
    input  wire                      status_load,
    input  wire                      rb_load,
    input  wire                      keep_load,
    input  wire [3:0]                rb_chan,
    output wire [61:0]               rb_set,
    output wire                      rb_gen,
    output wire [NUM_CHANNELS/2-1:0] pending,
    output wire [NUM_CHANNELS/2-1:0] generation,
    output reg  [15:0]               cx_i,
    output reg  [15:0]               cx_q,
    output wire                      rec_valid,
    output wire [2:0]                rec_slot,
    output wire [4:0]                rec_seq,
    output wire [127:0]              rec_data,
    output reg  [NUM_CHANNELS/2-1:0] fill_event,
    output wire                      fill_next
);

    // P0 input registers
    // They hold over samples that the lane does not use, so that the sample
    // bus to the delay lines and the filter stays still. The load enable comes
    // from the port strobes and is therefore a mux, not a clock gate.
    reg [15:0] sample_i;
    reg [15:0] sample_q;

    always @(posedge clk) begin
        if (capture) begin
            sample_i <= rx_i;
            sample_q <= rx_q;
        end
    end

    // Gate of the P1 to P5 tags and the fill marks
    wire pipe_clk;

    cal_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (pipe_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // Past samples
    wire [15:0] prev_i;
    wire [15:0] prev_q;
    wire [15:0] older_i;
    wire [15:0] older_q;
    wire [NUM_CHANNELS/2-1:0] line_full;

    cal_delay_line #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_delay (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .accept   (accept),
        .shift    (shift),
        .p0_load  (p0_load),
        .select   (line_select),
        .sample_i (sample_i),
        .sample_q (sample_q),
        .prev_i   (prev_i),
        .prev_q   (prev_q),
        .older_i  (older_i),
        .older_q  (older_q),
        .full     (line_full)
    );

    // Coefficient sets
    wire [53:0] set_p0;
    wire        gen_p0;
    wire        copied_p0;
    wire        stale_p0;

    cal_coef_bank #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .LANE         (LANE)
    ) u_coef (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .chirp_start (chirp_start),
        .chirp_p0    (chirp_p0),
        .slot_p0     (slot_p0),
        .p0_load     (p0_load),
        .count_p0    (count_p0),
        .fresh_p0    (fresh_p0),
        .parked      (est_parked),
        .set_select  (select),
        .cw_valid    (cw_valid),
        .cw_chan     (cw_chan),
        .cw_set      (cw_set),
        .status_load (status_load),
        .rb_load     (rb_load),
        .keep_load   (keep_load),
        .rb_chan     (rb_chan),
        .set_p0      (set_p0),
        .gen_p0      (gen_p0),
        .copied_p0   (copied_p0),
        .stale_p0    (stale_p0),
        .rb_set      (rb_set),
        .rb_gen      (rb_gen),
        .pending     (pending),
        .generation  (generation)
    );

    // Fractional delay, P1 to P3
    wire [15:0] filtered_i;
    wire [15:0] filtered_q;
    wire [23:0] gains_p3;

    cal_frac_filter u_filter (
        .clk          (clk),
        .scan_en      (scan_en),
        .operand_load (enable[0]),
        .product_load (enable[1]),
        .result_load  (enable[2]),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .prev_i       (prev_i),
        .prev_q       (prev_q),
        .older_i      (older_i),
        .older_q      (older_q),
        .taps         (set_p0[29:0]),
        .gains_in     (set_p0[53:30]),
        .filtered_i   (filtered_i),
        .filtered_q   (filtered_q),
        .gains_out    (gains_p3)
    );

    // Complex gain, P4 and P5
    wire [15:0] corrected_i;
    wire [15:0] corrected_q;

    cal_complex_gain u_gain (
        .clk          (clk),
        .scan_en      (scan_en),
        .product_load (enable[3]),
        .result_load  (enable[4]),
        .filtered_i   (filtered_i),
        .filtered_q   (filtered_q),
        .gains        (gains_p3),
        .corrected_i  (corrected_i),
        .corrected_q  (corrected_q)
    );

    // Generation, copy mark and read-back mark of each sample, P1 to P5
    reg [5:1] gen_tag;
    reg [5:1] copied_tag;
    reg [5:1] stale_tag;

    always @(posedge pipe_clk) begin
        gen_tag <= {gen_tag[4:1], gen_p0};
        copied_tag <= {copied_tag[4:1], copied_p0};
        stale_tag <= {stale_tag[4:1], stale_p0};
    end

    // Fill of each sample, P1 to P5
    // An enabled sample is fill-marked when its line held fewer than two
    // loaded samples. The select is the P0 slot whenever the operands load.
    wire [NUM_CHANNELS/2-1:0] fill_select = {NUM_CHANNELS/2{enable[0]}} & select & ~line_full;
    reg  [5:1]                fill_tag;

    assign fill_next = |fill_select;

    always @(posedge pipe_clk) begin
        fill_tag <= {fill_tag[4:1], |fill_select};
    end

    // Report fill-marked samples per slot
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            fill_event <= {NUM_CHANNELS/2{1'b0}};
        end else begin
            fill_event <= fill_select;
        end
    end

    // Zero invalid and disabled samples
    wire [15:0] out_i = enable[5] ? corrected_i : 16'd0;
    wire [15:0] out_q = enable[5] ? corrected_q : 16'd0;

    // P6 output registers
    // They load while they hold a sample or take one, and hold zero
    // otherwise. The gate also opens on the reset itself, so that the first
    // reset edge clears them whatever the enable flop powered up with.
    reg  output_load;
    wire output_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            output_load <= 1'b1;
        end else begin
            output_load <= enable[4] | enable[5];
        end
    end

    cal_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        if (!rst_n) begin
            cx_i <= 16'd0;
            cx_q <= 16'd0;
        end else begin
            cx_i <= out_i;
            cx_q <= out_q;
        end
    end

    // Correlate the top ten bits of the output
    // The correlator zeroes the term of a disabled sample itself. It takes
    // the P5 result, which holds over disabled samples, in place of cx.
    cal_correlator #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_corr (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .sample_i      (corrected_i[15:6]),
        .sample_q      (corrected_q[15:6]),
        .sample_gen    (gen_tag[5]),
        .sample_copied (copied_tag[5]),
        .sample_stale  (stale_tag[5]),
        .sample_fill   (fill_tag[5]),
        .sample_enable (enable[5]),
        .load          (corr_load),
        .sum_load      (sum_load),
        .zero          (corr_zero),
        .slot          (corr_slot),
        .sum_slot      (sum_slot),
        .chips         (corr_chips),
        .write         (corr_write),
        .sum_write     (sum_write),
        .forward       (corr_forward),
        .record_load   (record_load),
        .record_slot   (record_slot),
        .record_dump   (record_dump),
        .rec_valid     (rec_valid),
        .rec_slot      (rec_slot),
        .rec_seq       (rec_seq),
        .rec_data      (rec_data)
    );

endmodule
