// fakeram7_128x64 simulation model

module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 128;
    parameter ADDR_WIDTH = 7;
    parameter corrupt_mem_on_X_p = 1;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer word;

    // Corrupt the array on an unknown address or write enable, else write and read
    always @(posedge clk) begin
        if (ce_in) begin
            if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
                for (word = 0; word < WORD_DEPTH; word = word + 1)
                    mem[word] <= {BITS{1'bx}};
            end
            else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
