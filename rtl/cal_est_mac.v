// Estimator 24x24 multiply-accumulate

module cal_est_mac (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        active,

    input  wire        issue,
    input  wire [23:0] operand_a,
    input  wire [23:0] operand_b,
    input  wire [23:0] operand_c,
    input  wire [4:0]  shift,
    input  wire        negate,
    input  wire        wrap,

    output reg  [23:0] result
);

    wire mac_clk;

    // Gate the pipeline outside passes
    cal_clock_gate u_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (mac_clk)
    );

    // Operands, loaded in the issue cycle
    reg [23:0] a0;
    reg [23:0] b0;
    reg [23:0] c0;
    reg [4:0]  shift0;
    reg        negate0;
    reg        wrap0;

    always @(posedge mac_clk) begin
        if (issue) begin
            a0      <= operand_a;
            b0      <= operand_b;
            c0      <= operand_c;
            shift0  <= shift;
            negate0 <= negate;
            wrap0   <= wrap;
        end
    end

    // Stage 1 with four 12x12 partial products and the rounding constant
    wire signed [12:0] a_high = {a0[23], a0[23:12]};
    wire signed [12:0] a_low  = {1'b0, a0[11:0]};
    wire signed [12:0] b_high = {b0[23], b0[23:12]};
    wire signed [12:0] b_low  = {1'b0, b0[11:0]};

    reg signed [25:0] product_hh;
    reg signed [25:0] product_hl;
    reg signed [25:0] product_lh;
    reg signed [25:0] product_ll;
    reg        [23:0] c1;
    reg        [4:0]  shift1;
    reg        [30:0] half1;
    reg               negate1;
    reg               wrap1;

    always @(posedge mac_clk) begin
        product_hh <= a_high * b_high;
        product_hl <= a_high * b_low;
        product_lh <= a_low * b_high;
        product_ll <= a_low * b_low;
        c1         <= c0;
        shift1     <= shift0;
        half1      <= (shift0 == 5'd0) ? 31'd0 : (31'd1 << (shift0 - 5'd1));
        negate1    <= negate0;
        wrap1      <= wrap0;
    end

    // Stage 2 with sum, sign and rounding
    wire signed [47:0] product = ({{22{product_hh[25]}}, product_hh} <<< 24)
                               + ({{22{product_hl[25]}}, product_hl} <<< 12)
                               + ({{22{product_lh[25]}}, product_lh} <<< 12)
                               + {{22{product_ll[25]}}, product_ll};
    wire        [47:0] signed_product = product ^ {48{negate1}};

    reg signed [47:0] rounded;
    reg        [23:0] c2;
    reg        [4:0]  shift2;
    reg               wrap2;

    always @(posedge mac_clk) begin
        rounded <= signed_product + {17'd0, half1} + {47'd0, negate1};
        c2      <= c1;
        shift2  <= shift1;
        wrap2   <= wrap1;
    end

    // Stage 3 shifts, accumulates and narrows into the register file
    wire signed [47:0] scaled = rounded >>> shift2;
    wire signed [48:0] total  = {scaled[47], scaled} + {{25{c2[23]}}, c2};
    wire               above  = !total[48] && (total[47:23] != 25'd0);
    wire               below  = total[48] && (total[47:23] != {25{1'b1}});

    always @(*) begin
        if (wrap2)
            result = total[23:0];
        else if (above)
            result = 24'h7fffff;
        else if (below)
            result = 24'h800000;
        else
            result = total[23:0];
    end

endmodule
