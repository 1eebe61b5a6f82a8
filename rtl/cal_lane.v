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
    input  wire [5:0]                enable,
    input  wire [NUM_CHANNELS/2-1:0] shift,
    input  wire                      corr_load,
    input  wire                      sum_load,
    input  wire                      corr_zero,
    input  wire [NUM_CHANNELS/2-1:0] corr_slot,
    input  wire [NUM_CHANNELS/2-1:0] sum_slot,
    input  wire [2:0]                corr_chips,
    input  wire [NUM_CHANNELS/2-1:0] corr_write,
    input  wire [NUM_CHANNELS/2-1:0] sum_write,
    input  wire                      corr_forward,
    input  wire                      record_load,
    input  wire [2:0]                record_slot,
    input  wire [4:0]                record_seq,
    input  wire                      cw_valid,
    input  wire [3:0]                cw_chan,
    input  wire [61:0]               cw_set,
    input  wire                      status_load,
    input  wire                      rb_load,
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
    output wire [127:0]              rec_data
);

    // P0 input registers
    reg [15:0] sample_i;
    reg [15:0] sample_q;

    always @(posedge clk) begin
        sample_i <= rx_i;
        sample_q <= rx_q;
    end

    // Past samples
    wire [15:0] operand_i;
    wire [15:0] operand_q;
    wire [15:0] prev_i;
    wire [15:0] prev_q;
    wire [15:0] older_i;
    wire [15:0] older_q;

    cal_delay_line #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_delay (
        .clk          (clk),
        .scan_en      (scan_en),
        .operand_load (enable[0]),
        .shift        (shift),
        .select       (select),
        .operand_i    (operand_i),
        .operand_q    (operand_q),
        .prev_i       (prev_i),
        .prev_q       (prev_q),
        .older_i      (older_i),
        .older_q      (older_q)
    );

    // Coefficient sets
    wire [53:0] set_p0;
    wire        gen_p0;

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
        .set_select  (select),
        .cw_valid    (cw_valid),
        .cw_chan     (cw_chan),
        .cw_set      (cw_set),
        .status_load (status_load),
        .rb_load     (rb_load),
        .rb_chan     (rb_chan),
        .set_p0      (set_p0),
        .gen_p0      (gen_p0),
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
        .operand_i    (operand_i),
        .operand_q    (operand_q),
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

    // Generation of each sample, P1 to P5
    reg [5:1] gen_tag;

    always @(posedge clk) begin
        gen_tag <= {gen_tag[4:1], gen_p0};
    end

    // Zero invalid and disabled samples
    wire [15:0] out_i = enable[5] ? corrected_i : 16'd0;
    wire [15:0] out_q = enable[5] ? corrected_q : 16'd0;

    // P6 output registers
    // They load while they hold a sample or take one, and hold zero
    // otherwise. The gate stays open through reset, so that the reset
    // clears them.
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
        .enable    (output_load),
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
        .record_seq    (record_seq),
        .rec_valid     (rec_valid),
        .rec_slot      (rec_slot),
        .rec_seq       (rec_seq),
        .rec_data      (rec_data)
    );

endmodule
