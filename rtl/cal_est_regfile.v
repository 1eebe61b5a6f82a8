// Estimator register file

module cal_est_regfile (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        active,

    input  wire [4:0]  read_a_addr,
    input  wire [4:0]  read_b_addr,
    input  wire [4:0]  read_c_addr,
    output wire [23:0] read_a,
    output wire [23:0] read_b,
    output wire [23:0] read_c,

    input  wire        write_a_en,
    input  wire [4:0]  write_a_addr,
    input  wire [23:0] write_a_data,
    input  wire        write_b_en,
    input  wire [4:0]  write_b_addr,
    input  wire [23:0] write_b_data
);

    wire        regs_clk;
    wire [23:0] word [0:31];

    // Gate the registers outside passes
    cal_clock_gate u_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (regs_clk)
    );

    // Register 0 reads as zero
    assign word[0] = 24'd0;

    // Registers 1 to 31
    genvar index;
    generate
        for (index = 1; index < 32; index = index + 1) begin : g_word
            reg [23:0] value;

            always @(posedge regs_clk) begin
                if (write_b_en && write_b_addr == index)
                    value <= write_b_data;
                else if (write_a_en && write_a_addr == index)
                    value <= write_a_data;
            end

            assign word[index] = value;
        end
    endgenerate

    // Read ports
    assign read_a = word[read_a_addr];
    assign read_b = word[read_b_addr];
    assign read_c = word[read_c_addr];

endmodule
