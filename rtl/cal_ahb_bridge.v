// AHB request bridge into the core clock

module cal_ahb_bridge #(
    parameter NUM_CHANNELS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        req,
    input  wire [15:0] req_addr,
    input  wire        req_write,
    input  wire [31:0] req_wdata,
    input  wire        fabric_rst_n,
    output reg         ack,
    output wire        resp_error,
    output wire [31:0] resp_rdata,

    output reg         bus_req,
    output wire [15:0] bus_addr,
    output wire        bus_write,
    output wire [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,
    input  wire        bus_error
);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_TAKE  = 2'd1;
    localparam [1:0] STATE_SERVE = 2'd2;
    localparam [1:0] STATE_ACK   = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         take;
    reg  [15:2] addr_taken;
    reg         write_taken;
    reg  [31:0] wdata_taken;
    reg         resp_error_held;
    reg  [31:0] resp_rdata_held;

    wire        req_seen;
    wire        fabric_ready;
    wire        take_clk;
    wire        response_clk;

    // Synchronize the request and the fabric reset
    cal_sync u_req (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    cal_sync u_fabric_ready (
        .clk (clk),
        .d   (fabric_rst_n),
        .q   (fabric_ready)
    );

    // Next state
    always @(*) begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (req_seen & fabric_ready)
                    state_next = STATE_TAKE;
            end
            STATE_TAKE: begin
                state_next = STATE_SERVE;
            end
            STATE_SERVE: begin
                if (bus_done)
                    state_next = STATE_ACK;
            end
            default: begin
                if (!req_seen)
                    state_next = STATE_IDLE;
            end
        endcase
    end

    // Raise the acknowledge early when the fabric is reset during an access and keep it
    // up until the access ends, so that the subordinate waits for it to fall before it
    // launches the next request.
    wire serving_next = (state_next == STATE_TAKE) | (state_next == STATE_SERVE);
    wire ack_next = (state_next == STATE_ACK) | (serving_next & (ack | ~fabric_ready));

    // State, take flag, bus request and acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            take <= 1'b0;
            bus_req <= 1'b0;
            ack <= 1'b0;
        end
        else begin
            state <= state_next;
            take <= (state_next == STATE_TAKE);
            bus_req <= take;
            ack <= ack_next;
        end
    end

    // Take the held request once, after the synchronized request rose
    cal_clock_gate u_take_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (take_clk)
    );

    wire unused_addr = |req_addr[1:0];

    always @(posedge take_clk) begin
        addr_taken <= req_addr[15:2];
        write_taken <= req_write;
        wdata_taken <= req_wdata;
    end

    assign bus_addr = {addr_taken, 2'b00};
    assign bus_write = write_taken;
    assign bus_wdata = wdata_taken;

    // Hold the response for the subordinate
    cal_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (bus_done),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        resp_error_held <= bus_error;
        resp_rdata_held <= bus_rdata;
    end

    assign resp_error = resp_error_held;
    assign resp_rdata = resp_rdata_held;

endmodule
