// Abeam-CAL code generator

module cal_pn_gen (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       code_en,
    input  wire [7:0] code_lag,
    input  wire       rx_valid,
    input  wire       rx_first,
    input  wire       round_p0,
    output reg        pn_chip,
    output reg        pn_strobe,
    output reg  [2:0] ref_chips
);

    reg [14:0]  lfsr;
    reg [255:0] history;
    reg         shift_pending;
    reg         clear_pending;
    reg         history_en;
    reg         history_dirty;

    wire feedback = lfsr[14] ^ lfsr[13];
    wire step = rx_valid & rx_first & code_en;

    // Step the code once per round
    always @(posedge clk) begin
        if (!rst_n) begin
            lfsr <= 15'h7fff;
            pn_chip <= 1'b0;
            pn_strobe <= 1'b0;
        end else begin
            pn_strobe <= step;
            if (!code_en) begin
                lfsr <= 15'h7fff;
                pn_chip <= 1'b0;
            end else if (step) begin
                lfsr <= {lfsr[13:0], feedback};
                pn_chip <= feedback;
            end
        end
    end

    // Schedule history shifts and clears
    // The history follows pn_chip one cycle late, because a shift on the
    // step itself would need a gate enable straight from the sample ports.
    always @(posedge clk) begin
        if (!rst_n) begin
            shift_pending <= 1'b0;
            clear_pending <= 1'b0;
            history_en <= 1'b0;
            history_dirty <= 1'b1;
        end else begin
            shift_pending <= step;
            clear_pending <= ~code_en & history_dirty;
            history_en <= step | (~code_en & history_dirty);
            if (step) begin
                history_dirty <= 1'b1;
            end else if (clear_pending) begin
                history_dirty <= 1'b0;
            end
        end
    end

    // Chip history, lags 1 to 256
    wire history_clk;

    cal_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (history_en),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    always @(posedge history_clk) begin
        if (clear_pending) begin
            history <= 256'd0;
        end else begin
            history <= {history[254:0], pn_chip};
        end
    end

    // Pick early, prompt and late
    // Index 0 is the next chip and index 1 the current one (lag 0).
    wire [257:0] chips = {history, pn_chip, feedback};
    wire [8:0]   early_index = {1'b0, code_lag};
    wire [8:0]   prompt_index = early_index + 9'd1;
    wire [8:0]   late_index = early_index + 9'd2;
    wire [2:0]   reference = {chips[early_index], chips[prompt_index], chips[late_index]};

    // Take the reference when slot 0 enters P1
    always @(posedge clk) begin
        if (!rst_n) begin
            ref_chips <= 3'd0;
        end else if (round_p0) begin
            ref_chips <= shift_pending ? reference : 3'd0;
        end
    end

endmodule
