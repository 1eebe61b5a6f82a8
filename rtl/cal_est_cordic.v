// Estimator CORDIC

module cal_est_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        active,

    input  wire        issue,
    input  wire [1:0]  mode,
    input  wire [23:0] operand_x,
    input  wire [23:0] operand_y,
    input  wire [23:0] operand_z,

    output reg  [23:0] out_x,
    output reg  [23:0] out_y,
    output reg  [23:0] out_z
);

    localparam MODE_VECTOR = 2'd0;
    localparam MODE_ROTATE = 2'd1;
    localparam MODE_DIVIDE = 2'd2;

    wire cordic_clk;

    // Gate the datapath outside passes
    cal_clock_gate u_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (cordic_clk)
    );

    // Step control
    reg       prerotate;
    reg       iterating;
    reg [4:0] step;
    reg       finishing;

    always @(posedge clk) begin
        if (!rst_n) begin
            prerotate <= 1'b0;
            iterating <= 1'b0;
            step      <= 5'd0;
            finishing <= 1'b0;
        end else begin
            prerotate <= issue;
            finishing <= iterating && step == 5'd23;
            if (prerotate) begin
                iterating <= 1'b1;
                step      <= 5'd0;
            end else if (iterating) begin
                iterating <= step != 5'd23;
                step      <= step + 5'd1;
            end
        end
    end

    // Operands, loaded in the issue cycle
    reg [23:0] x_in;
    reg [23:0] y_in;
    reg [23:0] z_in;
    reg [1:0]  mode_in;

    always @(posedge cordic_clk) begin
        if (issue) begin
            x_in    <= operand_x;
            y_in    <= operand_y;
            z_in    <= operand_z;
            mode_in <= mode;
        end
    end

    // Angle constants, atan(2^-i) in 2^-26 turn
    reg [23:0] angle;

    always @(*) begin
        case (step)
            5'd0:    angle = 24'd8388608;
            5'd1:    angle = 24'd4952084;
            5'd2:    angle = 24'd2616545;
            5'd3:    angle = 24'd1328199;
            5'd4:    angle = 24'd666677;
            5'd5:    angle = 24'd333664;
            5'd6:    angle = 24'd166872;
            5'd7:    angle = 24'd83441;
            5'd8:    angle = 24'd41721;
            5'd9:    angle = 24'd20861;
            5'd10:   angle = 24'd10430;
            5'd11:   angle = 24'd5215;
            5'd12:   angle = 24'd2608;
            5'd13:   angle = 24'd1304;
            5'd14:   angle = 24'd652;
            5'd15:   angle = 24'd326;
            5'd16:   angle = 24'd163;
            5'd17:   angle = 24'd81;
            5'd18:   angle = 24'd41;
            5'd19:   angle = 24'd20;
            5'd20:   angle = 24'd10;
            5'd21:   angle = 24'd5;
            5'd22:   angle = 24'd3;
            5'd23:   angle = 24'd1;
            default: angle = 24'd0;
        endcase
    end

    // Working registers, x and y with two guard bits
    reg signed [29:0] x_work;
    reg signed [29:0] y_work;
    reg signed [25:0] z_work;
    reg        [1:0]  mode_work;

    // Inputs scaled by four
    wire signed [29:0] x_four = {{4{x_in[23]}}, x_in, 2'b00};
    wire signed [29:0] y_four = {{4{y_in[23]}}, y_in, 2'b00};
    wire signed [25:0] z_four = {z_in, 2'b00};
    wire signed [25:0] quarter_turn = 26'sd16777216;

    // Shifted copies for the iteration
    wire signed [29:0] x_shifted = x_work >>> step;
    wire signed [29:0] y_shifted = y_work >>> step;
    wire signed [29:0] x_divisor = (step == 5'd0) ? (x_work <<< 2)
                                 : (step == 5'd1) ? (x_work <<< 1)
                                 : (x_work >>> (step - 5'd2));
    wire signed [25:0] quotient_bit = 26'sd8388608 >>> step;
    wire signed [25:0] angle_step = {2'b00, angle};

    // Directions from the sign of y, z or both
    wire y_positive = !y_work[29];
    wire z_positive = !z_work[25];
    wire same_sign  = y_work[29] == x_work[29];

    always @(posedge cordic_clk) begin
        if (prerotate) begin
            mode_work <= mode_in;
            case (mode_in)
                MODE_VECTOR: begin
                    if (!x_in[23]) begin
                        x_work <= x_four;
                        y_work <= y_four;
                        z_work <= 26'sd0;
                    end else if (!y_in[23]) begin
                        x_work <= y_four;
                        y_work <= -x_four;
                        z_work <= quarter_turn;
                    end else begin
                        x_work <= -y_four;
                        y_work <= x_four;
                        z_work <= -quarter_turn;
                    end
                end
                MODE_ROTATE: begin
                    if (!z_in[23] && z_in[22]) begin
                        x_work <= -y_four;
                        y_work <= x_four;
                        z_work <= z_four - quarter_turn;
                    end else if (z_in[23] && !z_in[22]) begin
                        x_work <= y_four;
                        y_work <= -x_four;
                        z_work <= z_four + quarter_turn;
                    end else begin
                        x_work <= x_four;
                        y_work <= y_four;
                        z_work <= z_four;
                    end
                end
                default: begin
                    x_work <= x_four;
                    y_work <= y_four;
                    z_work <= 26'sd0;
                end
            endcase
        end else if (iterating) begin
            case (mode_work)
                MODE_VECTOR: begin
                    if (y_positive) begin
                        x_work <= x_work + y_shifted;
                        y_work <= y_work - x_shifted;
                        z_work <= z_work + angle_step;
                    end else begin
                        x_work <= x_work - y_shifted;
                        y_work <= y_work + x_shifted;
                        z_work <= z_work - angle_step;
                    end
                end
                MODE_ROTATE: begin
                    if (z_positive) begin
                        x_work <= x_work - y_shifted;
                        y_work <= y_work + x_shifted;
                        z_work <= z_work - angle_step;
                    end else begin
                        x_work <= x_work + y_shifted;
                        y_work <= y_work - x_shifted;
                        z_work <= z_work + angle_step;
                    end
                end
                default: begin
                    if (same_sign) begin
                        y_work <= y_work - x_divisor;
                        z_work <= z_work + quotient_bit;
                    end else begin
                        y_work <= y_work + x_divisor;
                        z_work <= z_work - quotient_bit;
                    end
                end
            endcase
        end
    end

    // Drop the guard bits half up and narrow
    wire signed [29:0] x_rounded = (x_work + 30'sd2) >>> 2;
    wire signed [29:0] y_rounded = (y_work + 30'sd2) >>> 2;
    wire        [23:0] z_rounded = z_work[25:2] + {23'd0, z_work[1]};

    function [23:0] saturate_30;
        input [29:0] value;
        begin
            if (!value[29] && value[28:23] != 6'd0)
                saturate_30 = 24'h7fffff;
            else if (value[29] && value[28:23] != 6'h3f)
                saturate_30 = 24'h800000;
            else
                saturate_30 = value[23:0];
        end
    endfunction

    always @(posedge cordic_clk) begin
        if (finishing) begin
            out_x <= saturate_30(x_rounded);
            out_y <= saturate_30(y_rounded);
            if (mode_work == MODE_DIVIDE)
                out_z <= saturate_30({{4{z_work[25]}}, z_work});
            else
                out_z <= z_rounded;
        end
    end

endmodule
