// Control and status registers

module cal_csr #(
    parameter NUM_CHANNELS = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire                    bus_req,
    input  wire [15:0]             bus_addr,
    input  wire                    bus_write,
    input  wire [31:0]             bus_wdata,
    output reg                     bus_done,
    output reg  [31:0]             bus_rdata,
    output reg                     bus_error,

    output wire                    code_en,
    output wire                    corr_en,
    output wire                    est_en,
    output reg  [NUM_CHANNELS-1:0] chan_en,
    output reg  [7:0]              code_lag,
    output reg                     write_chan_en,
    output wire                    est_en_next,
    output reg                     irq_core,

    input  wire                    est_busy,
    input  wire                    est_parked,
    input  wire                    dump_done,
    input  wire                    dump_done_next,
    input  wire [9:0]              dump_number,
    input  wire                    ev_update_done,
    input  wire                    ev_overrun,
    input  wire                    ev_clamp,
    input  wire [15:0]             update_cycles,
    input  wire [15:0]             meas_count,
    input  wire [15:0]             pred_count,
    input  wire [NUM_CHANNELS-1:0] active_en,
    input  wire [NUM_CHANNELS-1:0] chan_pending,
    input  wire [NUM_CHANNELS-1:0] chan_gen,
    input  wire [NUM_CHANNELS-1:0] ev_zero_fill,
    input  wire                    zero_fill_next,

    output reg                     man_cw_valid,
    output reg  [3:0]              man_cw_chan,
    output wire [61:0]             man_cw_set,

    output reg                     est_host_req,
    output wire                    est_host_state,
    output wire [8:0]              est_host_addr,
    output wire                    est_host_write,
    output wire [31:0]             est_host_wdata,
    input  wire                    est_host_done,
    input  wire [31:0]             est_host_rdata,
    input  wire                    est_host_error,

    output reg                     hist_host_req,
    output wire [10:0]             hist_host_addr,
    input  wire                    hist_host_done,
    input  wire [31:0]             hist_host_rdata
);

    localparam [3:0] REG_ID         = 4'd0;
    localparam [3:0] REG_CTRL       = 4'd1;
    localparam [3:0] REG_CHAN_EN    = 4'd2;
    localparam [3:0] REG_CODE_LAG   = 4'd3;
    localparam [3:0] REG_STATUS     = 4'd4;
    localparam [3:0] REG_ACTIVE_EN  = 4'd5;
    localparam [3:0] REG_IRQ_STATUS = 4'd6;
    localparam [3:0] REG_IRQ_ENABLE = 4'd7;
    localparam [3:0] REG_UPDATE_CYC = 4'd8;
    localparam [3:0] REG_MEAS_COUNT = 4'd9;
    localparam [3:0] REG_PRED_COUNT = 4'd10;
    localparam [3:0] REG_COEF_SET0  = 4'd11;
    localparam [3:0] REG_COEF_SET1  = 4'd12;
    localparam [3:0] REG_COEF_STAGE = 4'd13;
    localparam [3:0] REG_PENDING    = 4'd14;
    localparam [3:0] REG_GENERATION = 4'd15;

    localparam [7:0]  CHANNELS = NUM_CHANNELS;
    localparam [31:0] ID_VALUE = {16'hCA1B, 8'h03, CHANNELS};
    localparam        FREE_BITS = 32 - NUM_CHANNELS;

    reg  [2:0]  control;
    reg  [3:0]  irq_enable;
    reg  [4:0]  irq_status;
    reg         irq_enable_fill;
    reg  [NUM_CHANNELS-1:0] zero_fill;
    reg  [31:0] coef_set0;
    reg  [29:0] coef_set1;
    reg  [9:0]  last_dump;
    reg         register_clock_on;
    reg         write_control;
    reg         write_code_lag;
    reg         write_irq_status;
    reg         write_irq_enable;
    reg         write_coef_set0;
    reg         write_coef_set1;
    reg         write_coef_stage;
    reg         write_zero_fill;
    reg         local_access;
    reg         waiting_estimator;
    reg         waiting_history;
    reg         busy;
    reg  [31:0] register_rdata;

    wire        register_clk;
    wire        rdata_clk;

    // Decode the target of a request
    wire to_table = (bus_addr[15:10] == 6'b000100);
    wire to_state = (bus_addr[15:10] == 6'b001000);
    wire to_history = (bus_addr[15:13] == 3'b010);
    wire to_estimator = to_table | (to_state & est_parked);
    wire to_registers = ~to_table & ~to_state & ~to_history;
    wire to_zero_fill = (bus_addr[15:2] == 14'h0010);

    // Decode a register write in the request cycle
    wire unused_addr = |bus_addr[1:0];
    wire [3:0] index = bus_addr[5:2];
    wire register_write = bus_req & bus_write & to_registers;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_control <= 1'b0;
            write_chan_en <= 1'b0;
            write_code_lag <= 1'b0;
            write_irq_status <= 1'b0;
            write_irq_enable <= 1'b0;
            write_coef_set0 <= 1'b0;
            write_coef_set1 <= 1'b0;
            write_coef_stage <= 1'b0;
        end
        else begin
            write_control <= register_write & (index == REG_CTRL);
            write_chan_en <= register_write & (index == REG_CHAN_EN);
            write_code_lag <= register_write & (index == REG_CODE_LAG);
            write_irq_status <= register_write & (index == REG_IRQ_STATUS);
            write_irq_enable <= register_write & (index == REG_IRQ_ENABLE);
            write_coef_set0 <= register_write & (index == REG_COEF_SET0);
            write_coef_set1 <= register_write & (index == REG_COEF_SET1);
            write_coef_stage <= register_write & (index == REG_COEF_STAGE);
        end
    end

    // Decode ZERO_FILL apart from the register index, which it shares with ID
    always @(posedge clk) begin
        if (!rst_n) begin
            write_zero_fill <= 1'b0;
        end else begin
            write_zero_fill <= register_write & to_zero_fill;
        end
    end

    // Refuse the state memory and manual staging unless parked; a state access is
    // served here only when the estimator was not parked at the request
    wire local_error = to_state | (write_coef_stage & ~est_parked);

    // Track the request until it is done
    wire estimator_finished = waiting_estimator & est_host_done;
    wire history_finished = waiting_history & hist_host_done;
    wire finishing = local_access | estimator_finished | history_finished;

    always @(posedge clk) begin
        if (!rst_n) begin
            local_access <= 1'b0;
            est_host_req <= 1'b0;
            hist_host_req <= 1'b0;
            waiting_estimator <= 1'b0;
            waiting_history <= 1'b0;
            busy <= 1'b0;
            bus_done <= 1'b0;
            bus_error <= 1'b0;
        end
        else begin
            local_access <= bus_req & ~to_estimator & ~to_history;
            est_host_req <= bus_req & to_estimator;
            hist_host_req <= bus_req & to_history;
            waiting_estimator <= (bus_req & to_estimator) | (waiting_estimator & ~est_host_done);
            waiting_history <= (bus_req & to_history) | (waiting_history & ~hist_host_done);
            busy <= bus_req | (busy & ~finishing);
            bus_done <= finishing;
            bus_error <= (local_access & local_error) | (estimator_finished & est_host_error);
        end
    end

    // Forward table, state and history accesses
    assign est_host_state = to_state;
    assign est_host_addr = bus_addr[10:2];
    assign est_host_write = bus_write;
    assign est_host_wdata = bus_wdata;
    assign hist_host_addr = bus_addr[12:2];

    // Read the registers
    always @(*) begin
        case (index)
            REG_ID:         register_rdata = to_zero_fill ? {{FREE_BITS{1'b0}}, zero_fill} : ID_VALUE;
            REG_CTRL:       register_rdata = {29'd0, control};
            REG_CHAN_EN:    register_rdata = {{FREE_BITS{1'b0}}, chan_en};
            REG_CODE_LAG:   register_rdata = {24'd0, code_lag};
            REG_STATUS:     register_rdata = {14'd0, last_dump, 6'd0, est_parked, est_busy};
            REG_ACTIVE_EN:  register_rdata = {{FREE_BITS{1'b0}}, active_en};
            REG_IRQ_STATUS: register_rdata = {27'd0, irq_status};
            REG_IRQ_ENABLE: register_rdata = {27'd0, irq_enable_fill, irq_enable};
            REG_UPDATE_CYC: register_rdata = {16'd0, update_cycles};
            REG_MEAS_COUNT: register_rdata = {16'd0, meas_count};
            REG_PRED_COUNT: register_rdata = {16'd0, pred_count};
            REG_COEF_SET0:  register_rdata = coef_set0;
            REG_COEF_SET1:  register_rdata = {2'd0, coef_set1};
            REG_PENDING:    register_rdata = {{FREE_BITS{1'b0}}, chan_pending};
            REG_GENERATION: register_rdata = {{FREE_BITS{1'b0}}, chan_gen};
            default:        register_rdata = 32'd0;
        endcase
    end

    // Follow the read data of the target while a request is in flight; the last
    // load is in the cycle that finishes it, and the value holds from then on
    cal_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (waiting_estimator)
            bus_rdata <= est_host_rdata;
        else if (waiting_history)
            bus_rdata <= hist_host_rdata;
        else
            bus_rdata <= register_rdata;
    end

    // Clock the writable registers on a register write, and throughout reset so that
    // they take their reset values. The gate also opens on the reset itself, so
    // that the first reset edge reaches them whatever the enable flop holds.
    always @(posedge clk) begin
        register_clock_on <= ~rst_n | register_write;
    end

    cal_clock_gate u_register_gate (
        .clk       (clk),
        .enable    (register_clock_on | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
    );

    always @(posedge register_clk) begin
        if (!rst_n) begin
            control <= 3'd0;
            chan_en <= {NUM_CHANNELS{1'b1}};
            code_lag <= 8'd0;
            irq_enable <= 4'd0;
            coef_set0 <= 32'd0;
            coef_set1 <= 30'd0;
            man_cw_chan <= 4'd0;
        end
        else begin
            if (write_control)
                control <= bus_wdata[2:0];
            if (write_chan_en)
                chan_en <= bus_wdata[NUM_CHANNELS-1:0];
            if (write_code_lag)
                code_lag <= bus_wdata[7:0];
            if (write_irq_enable)
                irq_enable <= bus_wdata[3:0];
            if (write_coef_set0)
                coef_set0 <= bus_wdata;
            if (write_coef_set1)
                coef_set1 <= bus_wdata[29:0];
            if (write_coef_stage)
                man_cw_chan <= bus_wdata[3:0];
        end
    end

    assign code_en = control[0];
    assign corr_en = control[1];
    assign est_en = control[2];
    assign est_en_next = write_control ? bus_wdata[2] : control[2];

    // Stage the manual set only while the estimator is parked
    assign man_cw_set = {coef_set1, coef_set0};

    always @(posedge clk) begin
        if (!rst_n)
            man_cw_valid <= 1'b0;
        else
            man_cw_valid <= write_coef_stage & est_parked;
    end

    // Set the interrupt status on events; a clear in the same cycle loses
    // Bit 4 is set in each cycle in which a fill-marked sample sets a ZERO_FILL bit.
    wire [4:0] irq_events = {|ev_zero_fill, ev_clamp, ev_overrun, ev_update_done, dump_done};
    wire [4:0] irq_clear = write_irq_status ? bus_wdata[4:0] : 5'd0;

    // Keep the zero-fill interrupt's enable on the free clock
    // It stays a register of its own, as release 2.1 built it, so that every register of
    // release 2.1 keeps its function.
    always @(posedge clk) begin
        if (!rst_n)
            irq_enable_fill <= 1'b0;
        else if (write_irq_enable)
            irq_enable_fill <= bus_wdata[4];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq_core <= 1'b0;
        end
        else begin
            irq_status <= irq_events | (irq_status & ~irq_clear);
            irq_core <= |(irq_status & {irq_enable_fill, irq_enable});
        end
    end

    // Take the number of each finished dump
    // The gate follows dump_done and stays open through reset.
    reg  dump_load;
    wire dump_clk;

    always @(posedge clk) begin
        dump_load <= ~rst_n | dump_done_next;
    end

    cal_clock_gate u_dump_gate (
        .clk       (clk),
        .enable    (dump_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (dump_clk)
    );

    always @(posedge dump_clk) begin
        if (!rst_n)
            last_dump <= 10'd0;
        else if (dump_done)
            last_dump <= dump_number;
    end

    // Set ZERO_FILL on fill-marked samples; a clear in the same cycle loses
    wire [NUM_CHANNELS-1:0] zero_fill_clear = write_zero_fill ? bus_wdata[NUM_CHANNELS-1:0] : {NUM_CHANNELS{1'b0}};

    // Its gate opens with a fill mark on its way, with a ZERO_FILL write and through reset
    reg  zero_fill_load;
    wire zero_fill_clk;

    always @(posedge clk) begin
        zero_fill_load <= ~rst_n | zero_fill_next | (register_write & to_zero_fill);
    end

    cal_clock_gate u_zero_fill_gate (
        .clk       (clk),
        .enable    (zero_fill_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (zero_fill_clk)
    );

    always @(posedge zero_fill_clk) begin
        if (!rst_n)
            zero_fill <= {NUM_CHANNELS{1'b0}};
        else
            zero_fill <= ev_zero_fill | (zero_fill & ~zero_fill_clear);
    end

endmodule
