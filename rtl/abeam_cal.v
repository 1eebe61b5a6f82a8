// Abeam-CAL top level

module abeam_cal #(
    parameter NUM_CHANNELS = 16
) (
    input  wire [15:0] rx0_i,
    input  wire [15:0] rx0_q,
    output wire [15:0] cx0_i,
    output wire [15:0] cx0_q,
    input  wire [15:0] rx1_i,
    input  wire [15:0] rx1_q,
    output wire [15:0] cx1_i,
    output wire [15:0] cx1_q,
    input  wire        rx_valid,
    input  wire        rx_first,
    input  wire        rx_chirp,
    output wire        cx_valid,
    output wire        cx_first,
    output wire        cx_chirp,
    input  wire        hclk,
    input  wire        hresetn,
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
    output wire        irq,
    input  wire        clk,
    input  wire        rst_n,
    output wire        pn_chip,
    output wire        pn_strobe,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam SLOTS = NUM_CHANNELS / 2;

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

    wire unused_scan_in = ^scan_in;

    // Reset synchronizers
    wire core_rst_n;
    wire fabric_rst_n;

    cal_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    cal_reset_sync u_fabric_reset (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (fabric_rst_n)
    );

    // Register block outputs
    wire                    code_en;
    wire                    corr_en;
    wire                    est_en;
    wire [NUM_CHANNELS-1:0] chan_en;
    wire [7:0]              code_lag;
    wire                    irq_core;

    // Slot control
    wire [2:0]              ref_chips;
    wire                    chirp_start;
    wire                    chirp_p0;
    wire                    round_p0;
    wire [SLOTS-1:0]        slot_p0;
    wire [SLOTS-1:0]        lane0_select;
    wire [SLOTS-1:0]        lane1_select;
    wire [SLOTS-1:0]        lane0_line_select;
    wire [SLOTS-1:0]        lane1_line_select;
    wire [5:0]              lane0_enable;
    wire [5:0]              lane1_enable;
    wire [SLOTS-1:0]        delay_shift;
    wire [SLOTS-1:0]        lane0_shift;
    wire [SLOTS-1:0]        lane1_shift;
    wire [NUM_CHANNELS-1:0] active_en;
    wire                    corr_load;
    wire                    corr_zero;
    wire                    count_p0;
    wire                    fresh_p0;
    wire                    est_parked;
    wire [SLOTS-1:0]        corr_slot;
    wire [2:0]              corr_chips;
    wire [SLOTS-1:0]        corr_write;
    wire                    lane0_sum_load;
    wire                    lane1_sum_load;
    wire [SLOTS-1:0]        lane0_sum_slot;
    wire [SLOTS-1:0]        lane1_sum_slot;
    wire [SLOTS-1:0]        lane0_sum_write;
    wire [SLOTS-1:0]        lane1_sum_write;
    wire                    corr_forward;
    wire                    record_load;
    wire [2:0]              record_slot;
    wire [9:0]              record_dump;
    wire                    lane0_capture;
    wire                    lane1_capture;
    wire                    pipe_load;
    wire                    p0_load;
    wire                    chan_en_write;
    wire                    est_en_next;
    wire                    dump_done_next;

    cal_slot_ctrl #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_slot (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .rx_valid        (rx_valid),
        .rx_first        (rx_first),
        .rx_chirp        (rx_chirp),
        .corr_en         (corr_en),
        .code_lag        (code_lag),
        .chan_en         (chan_en),
        .chan_en_write   (chan_en_write),
        .ref_chips       (ref_chips),
        .chirp_start     (chirp_start),
        .chirp_p0        (chirp_p0),
        .round_p0        (round_p0),
        .slot_p0         (slot_p0),
        .lane0_select    (lane0_select),
        .lane1_select    (lane1_select),
        .lane0_line_select (lane0_line_select),
        .lane1_line_select (lane1_line_select),
        .lane0_enable    (lane0_enable),
        .lane1_enable    (lane1_enable),
        .delay_shift     (delay_shift),
        .lane0_shift     (lane0_shift),
        .lane1_shift     (lane1_shift),
        .lane0_capture   (lane0_capture),
        .lane1_capture   (lane1_capture),
        .pipe_load       (pipe_load),
        .p0_load         (p0_load),
        .active_en       (active_en),
        .cx_valid        (cx_valid),
        .cx_first        (cx_first),
        .cx_chirp        (cx_chirp),
        .corr_load       (corr_load),
        .corr_zero       (corr_zero),
        .count_p0        (count_p0),
        .fresh_p0        (fresh_p0),
        .corr_slot       (corr_slot),
        .corr_chips      (corr_chips),
        .corr_write      (corr_write),
        .lane0_sum_load  (lane0_sum_load),
        .lane1_sum_load  (lane1_sum_load),
        .lane0_sum_slot  (lane0_sum_slot),
        .lane1_sum_slot  (lane1_sum_slot),
        .lane0_sum_write (lane0_sum_write),
        .lane1_sum_write (lane1_sum_write),
        .corr_forward    (corr_forward),
        .record_load     (record_load),
        .record_slot     (record_slot),
        .record_dump     (record_dump)
    );

    // Code generator
    cal_pn_gen u_pn (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .code_en   (code_en),
        .code_lag  (code_lag),
        .rx_valid  (rx_valid),
        .rx_first  (rx_first),
        .round_p0  (round_p0),
        .pn_chip   (pn_chip),
        .pn_strobe (pn_strobe),
        .ref_chips (ref_chips)
    );

    // Coefficient bus, three stages to the lanes
    // The estimator and the manual path have separate first stages, so
    // that every stage loads under a gate enable taken from a flop.
    wire        est_cw_valid;
    wire [3:0]  est_cw_chan;
    wire [61:0] est_cw_set;
    wire        man_cw_valid;
    wire [3:0]  man_cw_chan;
    wire [61:0] man_cw_set;
    wire        cw_est_valid;
    wire [65:0] cw_est_data;
    wire        cw_man_valid;
    wire [65:0] cw_man_data;
    wire        cw_stage2_valid;
    wire [65:0] cw_stage2_data;
    wire        cw_valid;
    wire [65:0] cw_data;
    reg         cw_any;

    cal_pipe #(
        .WIDTH (66)
    ) u_cw_est (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (est_cw_valid),
        .in_data   ({est_cw_chan, est_cw_set}),
        .out_valid (cw_est_valid),
        .out_data  (cw_est_data)
    );

    cal_pipe #(
        .WIDTH (66)
    ) u_cw_manual (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (man_cw_valid),
        .in_data   ({man_cw_chan, man_cw_set}),
        .out_valid (cw_man_valid),
        .out_data  (cw_man_data)
    );

    always @(posedge clk) begin
        if (!core_rst_n) begin
            cw_any <= 1'b0;
        end else begin
            cw_any <= est_cw_valid | man_cw_valid;
        end
    end

    cal_pipe #(
        .WIDTH (66)
    ) u_cw_stage2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (cw_any),
        .in_data   (cw_man_valid && !cw_est_valid ? cw_man_data : cw_est_data),
        .out_valid (cw_stage2_valid),
        .out_data  (cw_stage2_data)
    );

    cal_pipe #(
        .WIDTH (66)
    ) u_cw_stage3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (cw_stage2_valid),
        .in_data   (cw_stage2_data),
        .out_valid (cw_valid),
        .out_data  (cw_data)
    );

    // Pending and generation bits change with a staged set or a chirp copy
    reg coef_status_load;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            coef_status_load <= 1'b1;
        end else begin
            coef_status_load <= cw_stage2_valid | chirp_start;
        end
    end

    // Read-back request stage
    // The keep request marks the cycle in which the estimator writes word 7,
    // for the channel of the last read-back.
    wire       est_rb_req;
    wire [3:0] est_rb_chan;
    wire       est_keep_req;
    reg        keep_request_valid;
    reg        rb_request_valid;
    reg  [3:0] rb_chan;
    reg        rb_lane_valid;
    reg        rb_lane;
    wire       rb_chan_clk;
    wire       rb_lane_clk;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            rb_request_valid <= 1'b0;
            rb_lane_valid <= 1'b0;
            keep_request_valid <= 1'b0;
        end else begin
            rb_request_valid <= est_rb_req;
            rb_lane_valid <= rb_request_valid;
            keep_request_valid <= est_keep_req;
        end
    end

    cal_clock_gate u_rb_chan_gate (
        .clk       (clk),
        .enable    (est_rb_req),
        .scan_en   (scan_en),
        .gated_clk (rb_chan_clk)
    );

    cal_clock_gate u_rb_lane_gate (
        .clk       (clk),
        .enable    (rb_request_valid),
        .scan_en   (scan_en),
        .gated_clk (rb_lane_clk)
    );

    always @(posedge rb_chan_clk) begin
        rb_chan <= est_rb_chan;
    end

    always @(posedge rb_lane_clk) begin
        rb_lane <= rb_chan[0];
    end

    // Lanes
    wire [61:0]      lane0_rb_set;
    wire             lane0_rb_gen;
    wire [61:0]      lane1_rb_set;
    wire             lane1_rb_gen;
    wire [SLOTS-1:0] lane0_pending;
    wire [SLOTS-1:0] lane1_pending;
    wire [SLOTS-1:0] lane0_generation;
    wire [SLOTS-1:0] lane1_generation;
    wire             rec0_valid;
    wire [2:0]       rec0_slot;
    wire [4:0]       rec0_seq;
    wire [127:0]     rec0_data;
    wire             rec1_valid;
    wire [2:0]       rec1_slot;
    wire [4:0]       rec1_seq;
    wire [127:0]     rec1_data;
    wire [SLOTS-1:0] lane0_fill_event;
    wire [SLOTS-1:0] lane1_fill_event;
    wire             lane0_fill_next;
    wire             lane1_fill_next;

    cal_lane #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .LANE         (0)
    ) u_lane0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .rx_i         (rx0_i),
        .rx_q         (rx0_q),
        .chirp_start  (chirp_start),
        .chirp_p0     (chirp_p0),
        .slot_p0      (slot_p0),
        .select       (lane0_select),
        .line_select  (lane0_line_select),
        .enable       (lane0_enable),
        .accept       (delay_shift),
        .shift        (lane0_shift),
        .capture      (lane0_capture),
        .pipe_load    (pipe_load),
        .p0_load      (p0_load),
        .corr_load    (corr_load),
        .sum_load     (lane0_sum_load),
        .corr_zero    (corr_zero),
        .count_p0     (count_p0),
        .fresh_p0     (fresh_p0),
        .est_parked   (est_parked),
        .corr_slot    (corr_slot),
        .sum_slot     (lane0_sum_slot),
        .corr_chips   (corr_chips),
        .corr_write   (corr_write),
        .sum_write    (lane0_sum_write),
        .corr_forward (corr_forward),
        .record_load  (record_load),
        .record_slot  (record_slot),
        .record_dump  (record_dump),
        .cw_valid     (cw_valid),
        .cw_chan      (cw_data[65:62]),
        .cw_set       (cw_data[61:0]),
        .status_load  (coef_status_load),
        .rb_load      (rb_request_valid),
        .keep_load    (keep_request_valid),
        .rb_chan      (rb_chan),
        .rb_set       (lane0_rb_set),
        .rb_gen       (lane0_rb_gen),
        .pending      (lane0_pending),
        .generation   (lane0_generation),
        .cx_i         (cx0_i),
        .cx_q         (cx0_q),
        .rec_valid    (rec0_valid),
        .rec_slot     (rec0_slot),
        .rec_seq      (rec0_seq),
        .rec_data     (rec0_data),
        .fill_event   (lane0_fill_event),
        .fill_next    (lane0_fill_next)
    );

    cal_lane #(
        .NUM_CHANNELS (NUM_CHANNELS),
        .LANE         (1)
    ) u_lane1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .rx_i         (rx1_i),
        .rx_q         (rx1_q),
        .chirp_start  (chirp_start),
        .chirp_p0     (chirp_p0),
        .slot_p0      (slot_p0),
        .select       (lane1_select),
        .line_select  (lane1_line_select),
        .enable       (lane1_enable),
        .accept       (delay_shift),
        .shift        (lane1_shift),
        .capture      (lane1_capture),
        .pipe_load    (pipe_load),
        .p0_load      (p0_load),
        .corr_load    (corr_load),
        .sum_load     (lane1_sum_load),
        .corr_zero    (corr_zero),
        .count_p0     (count_p0),
        .fresh_p0     (fresh_p0),
        .est_parked   (est_parked),
        .corr_slot    (corr_slot),
        .sum_slot     (lane1_sum_slot),
        .corr_chips   (corr_chips),
        .corr_write   (corr_write),
        .sum_write    (lane1_sum_write),
        .corr_forward (corr_forward),
        .record_load  (record_load),
        .record_slot  (record_slot),
        .record_dump  (record_dump),
        .cw_valid     (cw_valid),
        .cw_chan      (cw_data[65:62]),
        .cw_set       (cw_data[61:0]),
        .status_load  (coef_status_load),
        .rb_load      (rb_request_valid),
        .keep_load    (keep_request_valid),
        .rb_chan      (rb_chan),
        .rb_set       (lane1_rb_set),
        .rb_gen       (lane1_rb_gen),
        .pending      (lane1_pending),
        .generation   (lane1_generation),
        .cx_i         (cx1_i),
        .cx_q         (cx1_q),
        .rec_valid    (rec1_valid),
        .rec_slot     (rec1_slot),
        .rec_seq      (rec1_seq),
        .rec_data     (rec1_data),
        .fill_event   (lane1_fill_event),
        .fill_next    (lane1_fill_next)
    );

    // Read-back, two stages to the estimator
    wire        rb_stage1_valid;
    wire [62:0] rb_stage1_data;
    wire        est_rb_rvalid;
    wire [61:0] est_rb_set;
    wire        est_rb_gen;

    cal_pipe #(
        .WIDTH (63)
    ) u_rb_stage1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (rb_lane_valid),
        .in_data   (rb_lane ? {lane1_rb_gen, lane1_rb_set} : {lane0_rb_gen, lane0_rb_set}),
        .out_valid (rb_stage1_valid),
        .out_data  (rb_stage1_data)
    );

    cal_pipe #(
        .WIDTH (63)
    ) u_rb_stage2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (rb_stage1_valid),
        .in_data   (rb_stage1_data),
        .out_valid (est_rb_rvalid),
        .out_data  ({est_rb_gen, est_rb_set})
    );

    // Channel status in channel order
    wire [NUM_CHANNELS-1:0] chan_pending;
    wire [NUM_CHANNELS-1:0] chan_gen;
    wire [NUM_CHANNELS-1:0] chan_zero_fill;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_status
            assign chan_pending[2*slot] = lane0_pending[slot];
            assign chan_pending[2*slot+1] = lane1_pending[slot];
            assign chan_gen[2*slot] = lane0_generation[slot];
            assign chan_gen[2*slot+1] = lane1_generation[slot];
            assign chan_zero_fill[2*slot] = lane0_fill_event[slot];
            assign chan_zero_fill[2*slot+1] = lane1_fill_event[slot];
        end
    endgenerate

    // History
    wire         dump_done;
    wire [9:0]   dump_number;
    wire         hist_req;
    wire [3:0]   hist_chan;
    wire [4:0]   hist_seq;
    wire         hist_rvalid;
    wire [127:0] hist_rdata;
    wire         hist_host_req;
    wire [10:0]  hist_host_addr;
    wire         hist_host_done;
    wire [31:0]  hist_host_rdata;

    cal_history #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_history (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rec0_valid  (rec0_valid),
        .rec0_slot   (rec0_slot),
        .rec0_seq    (rec0_seq),
        .rec0_data   (rec0_data),
        .rec1_valid  (rec1_valid),
        .rec1_slot   (rec1_slot),
        .rec1_seq    (rec1_seq),
        .rec1_data   (rec1_data),
        .dump_done   (dump_done),
        .dump_done_next (dump_done_next),
        .dump_number (dump_number),
        .hist_req    (hist_req),
        .hist_chan   (hist_chan),
        .hist_seq    (hist_seq),
        .hist_rvalid (hist_rvalid),
        .hist_rdata  (hist_rdata),
        .host_req    (hist_host_req),
        .host_addr   (hist_host_addr),
        .host_done   (hist_host_done),
        .host_rdata  (hist_host_rdata)
    );

    // Estimator
    wire        est_host_req;
    wire        est_host_state;
    wire [8:0]  est_host_addr;
    wire        est_host_write;
    wire [31:0] est_host_wdata;
    wire        est_host_done;
    wire [31:0] est_host_rdata;
    wire        est_host_error;
    wire        est_busy;
    wire        ev_update_done;
    wire        ev_overrun;
    wire        ev_clamp;
    wire [15:0] update_cycles;
    wire [15:0] meas_count;
    wire [15:0] pred_count;

    cal_estimator #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_est (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .est_en         (est_en),
        .est_en_next    (est_en_next),
        .dump_done      (dump_done),
        .dump_done_next (dump_done_next),
        .dump_seq       (dump_number[4:0]),
        .hist_req       (hist_req),
        .hist_chan      (hist_chan),
        .hist_seq       (hist_seq),
        .hist_rvalid    (hist_rvalid),
        .hist_rdata     (hist_rdata),
        .rb_req         (est_rb_req),
        .rb_chan        (est_rb_chan),
        .rb_rvalid      (est_rb_rvalid),
        .rb_set         (est_rb_set),
        .rb_gen         (est_rb_gen),
        .keep_req       (est_keep_req),
        .cw_valid       (est_cw_valid),
        .cw_chan        (est_cw_chan),
        .cw_set         (est_cw_set),
        .host_req       (est_host_req),
        .host_state     (est_host_state),
        .host_addr      (est_host_addr),
        .host_write     (est_host_write),
        .host_wdata     (est_host_wdata),
        .host_done      (est_host_done),
        .host_rdata     (est_host_rdata),
        .host_error     (est_host_error),
        .busy           (est_busy),
        .parked         (est_parked),
        .ev_update_done (ev_update_done),
        .ev_overrun     (ev_overrun),
        .ev_clamp       (ev_clamp),
        .update_cycles  (update_cycles),
        .meas_count     (meas_count),
        .pred_count     (pred_count)
    );

    // Register block
    wire        bus_req;
    wire [15:0] bus_addr;
    wire        bus_write;
    wire [31:0] bus_wdata;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire        bus_error;

    cal_csr #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_csr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .bus_req         (bus_req),
        .bus_addr        (bus_addr),
        .bus_write       (bus_write),
        .bus_wdata       (bus_wdata),
        .bus_done        (bus_done),
        .bus_rdata       (bus_rdata),
        .bus_error       (bus_error),
        .code_en         (code_en),
        .corr_en         (corr_en),
        .est_en          (est_en),
        .chan_en         (chan_en),
        .code_lag        (code_lag),
        .write_chan_en   (chan_en_write),
        .est_en_next     (est_en_next),
        .irq_core        (irq_core),
        .est_busy        (est_busy),
        .est_parked      (est_parked),
        .dump_done       (dump_done),
        .dump_done_next  (dump_done_next),
        .dump_number     (dump_number),
        .ev_update_done  (ev_update_done),
        .ev_overrun      (ev_overrun),
        .ev_clamp        (ev_clamp),
        .update_cycles   (update_cycles),
        .meas_count      (meas_count),
        .pred_count      (pred_count),
        .active_en       (active_en),
        .chan_pending    (chan_pending),
        .chan_gen        (chan_gen),
        .ev_zero_fill    (chan_zero_fill),
        .zero_fill_next  (lane0_fill_next | lane1_fill_next),
        .man_cw_valid    (man_cw_valid),
        .man_cw_chan     (man_cw_chan),
        .man_cw_set      (man_cw_set),
        .est_host_req    (est_host_req),
        .est_host_state  (est_host_state),
        .est_host_addr   (est_host_addr),
        .est_host_write  (est_host_write),
        .est_host_wdata  (est_host_wdata),
        .est_host_done   (est_host_done),
        .est_host_rdata  (est_host_rdata),
        .est_host_error  (est_host_error),
        .hist_host_req   (hist_host_req),
        .hist_host_addr  (hist_host_addr),
        .hist_host_done  (hist_host_done),
        .hist_host_rdata (hist_host_rdata)
    );

    // AHB-Lite subordinate and bridge
    wire        ahb_req;
    wire [15:0] ahb_req_addr;
    wire        ahb_req_write;
    wire [31:0] ahb_req_wdata;
    wire        ahb_ack;
    wire        ahb_resp_error;
    wire [31:0] ahb_resp_rdata;

    cal_ahb_slave #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_ahb (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hrst_n        (fabric_rst_n),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .req           (ahb_req),
        .req_addr      (ahb_req_addr),
        .req_write     (ahb_req_write),
        .req_wdata     (ahb_req_wdata),
        .ack           (ahb_ack),
        .resp_error    (ahb_resp_error),
        .resp_rdata    (ahb_resp_rdata),
        .core_rst_n    (core_rst_n),
        .irq_core      (irq_core),
        .irq           (irq)
    );

    cal_ahb_bridge #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_bridge (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .req          (ahb_req),
        .req_addr     (ahb_req_addr),
        .req_write    (ahb_req_write),
        .req_wdata    (ahb_req_wdata),
        .fabric_rst_n (fabric_rst_n),
        .ack          (ahb_ack),
        .resp_error   (ahb_resp_error),
        .resp_rdata   (ahb_resp_rdata),
        .bus_req      (bus_req),
        .bus_addr     (bus_addr),
        .bus_write    (bus_write),
        .bus_wdata    (bus_wdata),
        .bus_done     (bus_done),
        .bus_rdata    (bus_rdata),
        .bus_error    (bus_error)
    );

endmodule
