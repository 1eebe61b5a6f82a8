// AHB-Lite subordinate

module cal_ahb_slave #(
    parameter NUM_CHANNELS = 16
) (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hrst_n,
    input  wire        scan_en,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    output reg         req,
    output wire [15:0] req_addr,
    output wire        req_write,
    output wire [31:0] req_wdata,
    input  wire        ack,
    input  wire        resp_error,
    input  wire [31:0] resp_rdata,

    input  wire        core_rst_n,
    input  wire        irq_core,
    output wire        irq
);

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_ERROR1   = 3'd1;
    localparam [2:0] STATE_ERROR2   = 3'd2;
    localparam [2:0] STATE_WAIT     = 3'd3;
    localparam [2:0] STATE_LAUNCH   = 3'd4;
    localparam [2:0] STATE_REQUEST  = 3'd5;
    localparam [2:0] STATE_RESPONSE = 3'd6;

    // ID, STATUS, ACTIVE_EN, UPDATE_CYC, MEAS_COUNT, PRED_COUNT, PENDING, GENERATION
    localparam [15:0] READ_ONLY_REGISTERS = 16'hC731;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg         launch;
    reg         launch_write;
    reg  [15:2] addr_phase;
    reg         write_phase;
    reg  [15:2] haddr_held;
    reg         hwrite_held;
    reg  [31:0] hwdata_held;
    reg         response_error;
    reg  [31:0] response_rdata;
    reg         irq_held;

    wire        ack_seen;
    wire        core_ready;
    wire        irq_seen;
    wire        held_clk;
    wire        wdata_clk;
    wire        response_clk;

    // Synchronize the acknowledge, the core reset and the interrupt
    cal_sync u_ack (
        .clk (hclk),
        .d   (ack),
        .q   (ack_seen)
    );

    cal_sync u_core_ready (
        .clk (hclk),
        .d   (core_rst_n),
        .q   (core_ready)
    );

    cal_sync u_irq (
        .clk (hclk),
        .d   (irq_core),
        .q   (irq_seen)
    );

    // Decode the address phase; NONSEQ and SEQ are served alike
    wire unused_htrans = ahb_htrans[0];
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire word_size = (ahb_hsize == 3'b010);
    wire aligned = (ahb_haddr[1:0] == 2'b00);
    wire in_registers = (ahb_haddr[15:6] == 10'd0);
    wire in_zero_fill = (ahb_haddr[15:2] == 14'h0010);
    wire in_table = (ahb_haddr[15:10] == 6'b000100);
    wire in_state = (ahb_haddr[15:10] == 6'b001000);
    wire in_history = (ahb_haddr[15:13] == 3'b010);
    wire mapped = in_registers | in_zero_fill | in_table | in_state | in_history;
    wire read_only = in_history | (in_registers & READ_ONLY_REGISTERS[ahb_haddr[5:2]]);
    wire refuse = ~core_ready | ~word_size | ~aligned | ~mapped | (ahb_hwrite & read_only);

    // Take a new address phase in the last cycle of a data phase
    wire accepting = (state == STATE_IDLE) | (state == STATE_ERROR2) | ((state == STATE_RESPONSE) & ~response_error);
    wire handshake_idle = ~req & ~ack_seen;
    wire transfer_write = (state == STATE_WAIT) ? write_phase : ahb_hwrite;

    // Next state
    always @(*) begin
        state_next = state;
        case (state)
            STATE_ERROR1: begin
                state_next = STATE_ERROR2;
            end
            STATE_WAIT: begin
                if (!core_ready)
                    state_next = STATE_ERROR1;
                else if (handshake_idle)
                    state_next = STATE_LAUNCH;
            end
            STATE_LAUNCH: begin
                if (!core_ready)
                    state_next = STATE_ERROR1;
                else
                    state_next = STATE_REQUEST;
            end
            STATE_REQUEST: begin
                if (!core_ready)
                    state_next = STATE_ERROR1;
                else if (ack_seen)
                    state_next = STATE_RESPONSE;
            end
            default: begin
                if (!accepting)
                    state_next = STATE_ERROR2;
                else if (!transfer)
                    state_next = STATE_IDLE;
                else if (refuse)
                    state_next = STATE_ERROR1;
                else if (handshake_idle)
                    state_next = STATE_LAUNCH;
                else
                    state_next = STATE_WAIT;
            end
        endcase
    end

    // State, request and launch flags
    always @(posedge hclk) begin
        if (!hrst_n) begin
            state <= STATE_IDLE;
            req <= 1'b0;
            launch <= 1'b0;
            launch_write <= 1'b0;
            irq_held <= 1'b0;
        end
        else begin
            state <= state_next;
            req <= (state_next == STATE_REQUEST);
            launch <= (state_next == STATE_LAUNCH);
            launch_write <= (state_next == STATE_LAUNCH) & transfer_write;
            irq_held <= irq_seen;
        end
    end

    // Address phase
    always @(posedge hclk) begin
        if (accepting & transfer) begin
            addr_phase <= ahb_haddr[15:2];
            write_phase <= ahb_hwrite;
        end
    end

    // Held request, loaded only in the launch cycle while the handshake is idle
    cal_clock_gate u_held_gate (
        .clk       (hclk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        haddr_held <= addr_phase;
        hwrite_held <= write_phase;
    end

    cal_clock_gate u_wdata_gate (
        .clk       (hclk),
        .enable    (launch_write),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        hwdata_held <= ahb_hwdata;
    end

    assign req_addr = {haddr_held, 2'b00};
    assign req_write = hwrite_held;
    assign req_wdata = hwdata_held;

    // Capture the response while the acknowledge is seen, since the bridge holds it then.
    // An acknowledge raised for a request cut by a fabric reset can see the response
    // change, but those loads are never used, because only a request of this side's own
    // reaches the response state.
    cal_clock_gate u_response_gate (
        .clk       (hclk),
        .enable    (ack_seen),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_error <= resp_error;
        response_rdata <= resp_rdata;
    end

    // Drive the data phase, idle while the fabric reset acts
    wire read_complete = (state == STATE_RESPONSE) & ~response_error & ~hwrite_held;
    wire error_phase = (state == STATE_ERROR1) | (state == STATE_ERROR2) | ((state == STATE_RESPONSE) & response_error);

    // Stall the port while the synchronized reset lags the pin
    // hreadyout follows the hresetn pin itself, so an address phase that
    // comes before the synchronized reset has released is stalled, not lost.
    assign ahb_hreadyout = ~hresetn | (accepting & hrst_n);
    assign ahb_hresp = error_phase & hrst_n;
    assign ahb_hrdata = response_rdata & {32{read_complete & hrst_n}};
    assign irq = irq_held & hrst_n;

endmodule
