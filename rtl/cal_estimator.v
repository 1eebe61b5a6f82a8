// Estimator

module cal_estimator #(
    parameter NUM_CHANNELS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         est_en,
    input  wire         dump_done,
    input  wire         dump_done_next,
    input  wire         est_en_next,
    input  wire [4:0]   dump_seq,

    output wire         hist_req,
    output wire [3:0]   hist_chan,
    output wire [4:0]   hist_seq,
    input  wire         hist_rvalid,
    input  wire [127:0] hist_rdata,

    output wire         rb_req,
    output wire [3:0]   rb_chan,
    input  wire         rb_rvalid,
    input  wire [61:0]  rb_set,
    input  wire         rb_gen,

    output wire         cw_valid,
    output reg  [3:0]   cw_chan,
    output reg  [61:0]  cw_set,

    input  wire         host_req,
    input  wire         host_state,
    input  wire [8:0]   host_addr,
    input  wire         host_write,
    input  wire [31:0]  host_wdata,
    output reg          host_done,
    output reg  [31:0]  host_rdata,
    output reg          host_error,

    output wire         keep_req,
    output wire         busy,
    output wire         parked,
    output wire         ev_update_done,
    output wire         ev_overrun,
    output reg          ev_clamp,
    output wire [15:0]  update_cycles,
    output wire [15:0]  meas_count,
    output wire [15:0]  pred_count
);

    wire [3:0]  channel;
    wire        run;
    wire        run_next;
    wire [4:0]  read_a_addr;
    wire [4:0]  read_b_addr;
    wire [4:0]  read_c_addr;
    wire [23:0] read_a;
    wire [23:0] read_b;
    wire [23:0] read_c;
    wire        alu_issue;
    wire [1:0]  alu_source;
    wire        alu_subtract;
    wire        alu_wrap;
    wire [2:0]  select;
    wire [23:0] immediate;
    wire        mac_issue;
    wire [4:0]  mac_shift;
    wire        mac_negate;
    wire        mac_wrap;
    wire [23:0] mac_result;
    wire        cordic_issue;
    wire [1:0]  cordic_mode;
    wire [23:0] cordic_x;
    wire [23:0] cordic_y;
    wire [23:0] cordic_z;
    wire        load_issue;
    wire        store_issue;
    wire        keep_issue;

    assign keep_req = keep_issue;
    wire [2:0]  memory_word;
    wire        tidx_issue;
    wire        stage_issue;
    wire        write_a_en;
    wire [4:0]  write_a_addr;
    wire        write_b_en;
    wire [4:0]  write_b_addr;
    wire        write_b_load;
    wire [2:0]  write_b_field;
    wire        gen_load;
    wire        regs_write;
    wire        mac_active;
    wire        cordic_active;
    wire        host_state_busy;
    reg  [23:0] write_a_data;
    reg  [23:0] write_b_data;
    reg         kept_gen;

    // Datapath clock
    // The enable also covers AHB accesses, which use the memory registers while the estimator is parked.
    reg  memory_gate;
    wire memory_clk;

    cal_clock_gate u_gate (
        .clk       (clk),
        .enable    (memory_gate),
        .scan_en   (scan_en),
        .gated_clk (memory_clk)
    );

    // Tie off the record's tag and the top address bit, which are not needed
    wire unused_inputs = &{1'b0, hist_rdata[127:123], host_addr[8]};

    // Record and read-back registers
    reg [122:0] record;
    reg [61:0]  readback_set;
    reg         readback_gen;

    // Each has a gate of its own behind the datapath gate, open with its response
    wire record_clk;
    wire readback_clk;

    cal_clock_gate u_record_gate (
        .clk       (memory_clk),
        .enable    (hist_rvalid),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    cal_clock_gate u_readback_gate (
        .clk       (memory_clk),
        .enable    (rb_rvalid),
        .scan_en   (scan_en),
        .gated_clk (readback_clk)
    );

    always @(posedge record_clk) begin
        record <= hist_rdata[122:0];
    end

    always @(posedge readback_clk) begin
        readback_set <= rb_set;
        readback_gen <= rb_gen;
    end

    // Sequencer
    cal_est_seq #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_seq (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .est_en          (est_en),
        .est_en_next     (est_en_next),
        .dump_done       (dump_done),
        .dump_done_next  (dump_done_next),
        .dump_seq        (dump_seq),
        .host_state_busy (host_state_busy),
        .hist_rvalid     (hist_rvalid),
        .rb_rvalid       (rb_rvalid),
        .record_en_all   (record[122]),
        .record_mixed    (record[121]),
        .record_gen      (record[120]),
        .kept_gen        (kept_gen),
        .channel         (channel),
        .pass_seq        (hist_seq),
        .hist_req        (hist_req),
        .rb_req          (rb_req),
        .cw_valid        (cw_valid),
        .run             (run),
        .run_next        (run_next),
        .parked          (parked),
        .ev_update_done  (ev_update_done),
        .ev_overrun      (ev_overrun),
        .update_cycles   (update_cycles),
        .meas_count      (meas_count),
        .pred_count      (pred_count),
        .read_a_addr     (read_a_addr),
        .read_b_addr     (read_b_addr),
        .read_c_addr     (read_c_addr),
        .alu_issue       (alu_issue),
        .alu_source      (alu_source),
        .alu_subtract    (alu_subtract),
        .alu_wrap        (alu_wrap),
        .select          (select),
        .immediate       (immediate),
        .mac_issue       (mac_issue),
        .mac_shift       (mac_shift),
        .mac_negate      (mac_negate),
        .mac_wrap        (mac_wrap),
        .cordic_issue    (cordic_issue),
        .cordic_mode     (cordic_mode),
        .load_issue      (load_issue),
        .store_issue     (store_issue),
        .keep_issue      (keep_issue),
        .memory_word     (memory_word),
        .tidx_issue      (tidx_issue),
        .stage_issue     (stage_issue),
        .write_a_en      (write_a_en),
        .write_a_addr    (write_a_addr),
        .write_b_en      (write_b_en),
        .write_b_addr    (write_b_addr),
        .write_b_load    (write_b_load),
        .write_b_field   (write_b_field),
        .gen_load        (gen_load),
        .regs_write      (regs_write),
        .mac_active      (mac_active),
        .cordic_active   (cordic_active)
    );

    assign busy      = run;
    assign hist_chan = channel;
    assign rb_chan   = channel;

    // Register file
    // Its gate opens only in the cycles that write a register.
    cal_est_regfile u_regfile (
        .clk          (clk),
        .scan_en      (scan_en),
        .active       (regs_write),
        .read_a_addr  (read_a_addr),
        .read_b_addr  (read_b_addr),
        .read_c_addr  (read_c_addr),
        .read_a       (read_a),
        .read_b       (read_b),
        .read_c       (read_c),
        .write_a_en   (write_a_en),
        .write_a_addr (write_a_addr),
        .write_a_data (write_a_data),
        .write_b_en   (write_b_en),
        .write_b_addr (write_b_addr),
        .write_b_data (write_b_data)
    );

    // Multiply-accumulate
    cal_est_mac u_mac (
        .clk       (clk),
        .scan_en   (scan_en),
        .active    (mac_active),
        .issue     (mac_issue),
        .operand_a (read_a),
        .operand_b (read_b),
        .operand_c (read_c),
        .shift     (mac_shift),
        .negate    (mac_negate),
        .wrap      (mac_wrap),
        .result    (mac_result)
    );

    // CORDIC
    cal_est_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .active    (cordic_active),
        .issue     (cordic_issue),
        .mode      (cordic_mode),
        .operand_x (read_a),
        .operand_y (read_b),
        .operand_z (read_c),
        .out_x     (cordic_x),
        .out_y     (cordic_y),
        .out_z     (cordic_z)
    );

    // Latch the ALU operands from registers, immediate, record or CORDIC
    reg [19:0] record_field;
    reg [23:0] cordic_field;
    reg [23:0] alu_a;
    reg [23:0] alu_b;
    reg        alu_sub;
    reg        alu_wrap_mode;

    always @(*) begin
        case (select)
            3'd0:    record_field = record[19:0];
            3'd1:    record_field = record[39:20];
            3'd2:    record_field = record[59:40];
            3'd3:    record_field = record[79:60];
            3'd4:    record_field = record[99:80];
            default: record_field = record[119:100];
        endcase
        case (select[1:0])
            2'd0:    cordic_field = cordic_x;
            2'd1:    cordic_field = cordic_y;
            default: cordic_field = cordic_z;
        endcase
    end

    always @(posedge memory_clk) begin
        if (alu_issue) begin
            case (alu_source)
                2'd0:    alu_a <= read_a;
                2'd1:    alu_a <= immediate;
                2'd2:    alu_a <= {{4{record_field[19]}}, record_field};
                default: alu_a <= cordic_field;
            endcase
            alu_b         <= (alu_source == 2'd0) ? read_b : 24'd0;
            alu_sub       <= alu_subtract;
            alu_wrap_mode <= alu_wrap;
        end
    end

    // Add or subtract and narrow
    wire [24:0] alu_sum = alu_sub ? ({alu_a[23], alu_a} - {alu_b[23], alu_b})
                                  : ({alu_a[23], alu_a} + {alu_b[23], alu_b});

    always @(*) begin
        if (alu_wrap_mode || alu_sum[24] == alu_sum[23])
            write_a_data = alu_sum[23:0];
        else if (alu_sum[24])
            write_a_data = 24'h800000;
        else
            write_a_data = 24'h7fffff;
    end

    // State memory
    reg         state_ce;
    reg         state_we;
    reg  [6:0]  state_addr;
    reg  [63:0] state_wdata;
    wire [63:0] state_rdata;

    cal_sram_128x64 u_state (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (state_ce),
        .we      (state_we),
        .addr    (state_addr),
        .wdata   (state_wdata),
        .rdata   (state_rdata)
    );

    // Load fields
    reg [23:0] load_field;

    always @(*) begin
        case (write_b_field)
            3'd0:    load_field = state_rdata[23:0];
            3'd1:    load_field = state_rdata[47:24];
            3'd2:    load_field = {state_rdata[63:48], 8'd0};
            3'd3:    load_field = {state_rdata[49], state_rdata[49:38], 11'd0};
            3'd4:    load_field = {state_rdata[61], state_rdata[61:50], 11'd0};
            default: load_field = {3'd0, state_rdata[7:0], 13'd0};
        endcase
        write_b_data = write_b_load ? load_field : mac_result;
    end

    always @(posedge memory_clk) begin
        if (gen_load)
            kept_gen <= state_rdata[62];
    end

    // Delay table
    reg         table_ce;
    reg         table_we;
    reg  [7:0]  table_addr;
    reg  [31:0] table_wdata;
    wire [31:0] table_rdata;

    cal_sram_256x32 u_table (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (table_ce),
        .we      (table_we),
        .addr    (table_addr),
        .wdata   (table_wdata),
        .rdata   (table_rdata)
    );

    // Round the delay index half up and clamp it to the table
    wire [11:0] index_rounded = {read_a[23], read_a[23:13]} + {11'd0, read_a[12]};
    wire        index_low     = index_rounded[11];
    wire        index_high    = !index_rounded[11] && index_rounded[10:8] != 3'd0;
    wire [7:0]  index_clamped = index_low ? 8'd0 : index_high ? 8'd255 : index_rounded[7:0];

    reg  [7:0]  set_index;
    reg  [29:0] set_taps;
    reg  [2:0]  taps_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            taps_pending <= 3'd0;
            ev_clamp     <= 1'b0;
        end else begin
            taps_pending <= {taps_pending[1:0], tidx_issue};
            ev_clamp     <= tidx_issue && (index_low || index_high);
        end
    end

    // Take the index and the taps of the staged set
    wire taps_clk;

    cal_clock_gate u_taps_gate (
        .clk       (memory_clk),
        .enable    (taps_pending[2]),
        .scan_en   (scan_en),
        .gated_clk (taps_clk)
    );

    always @(posedge memory_clk) begin
        if (tidx_issue)
            set_index <= index_clamped;
    end

    always @(posedge taps_clk) begin
        set_taps <= table_rdata[29:0];
    end

    // Stage the set, gains narrowed from S2.21 to S1.10
    function [11:0] gain_coefficient;
        input [13:0] value;
        reg   [13:0] rounded;
        begin
            rounded = {value[13], value[13:1]} + {13'd0, value[0]};
            if (!rounded[13] && rounded[12:11] != 2'b00)
                gain_coefficient = 12'h7ff;
            else if (rounded[13] && rounded[12:11] != 2'b11)
                gain_coefficient = 12'h800;
            else
                gain_coefficient = rounded[11:0];
        end
    endfunction

    always @(posedge memory_clk) begin
        if (stage_issue) begin
            cw_chan <= channel;
            cw_set  <= {gain_coefficient(cordic_y[23:10]), gain_coefficient(cordic_x[23:10]), set_taps, set_index};
        end
    end

    // Capture the AHB request
    reg        host_is_state;
    reg        host_is_write;
    reg [7:0]  host_address;
    reg [31:0] host_data;
    wire       host_clk;

    cal_clock_gate u_host_gate (
        .clk       (clk),
        .enable    (host_req),
        .scan_en   (scan_en),
        .gated_clk (host_clk)
    );

    always @(posedge host_clk) begin
        host_is_state <= host_state;
        host_is_write <= host_write;
        host_address  <= host_addr[7:0];
        host_data     <= host_wdata;
    end

    // Serve the AHB request, memory request in phase 1 and data in phase 4
    reg  [2:0] host_phase;
    wire       host_refused = host_req && host_state && !parked;
    wire       host_start   = host_req && !host_refused;
    wire       host_table_go = host_phase == 3'd1 && !host_is_state && !tidx_issue;
    wire       host_state_go = host_phase == 3'd1 && host_is_state;
    wire       host_finish   = host_phase == 3'd4;

    assign host_state_busy = host_phase != 3'd0 && host_is_state;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_phase <= 3'd0;
            host_done  <= 1'b0;
            host_error <= 1'b0;
        end else begin
            host_done  <= host_refused || host_finish;
            host_error <= host_refused;
            if (host_start)
                host_phase <= 3'd1;
            else if (host_finish)
                host_phase <= 3'd0;
            else if (host_phase == 3'd1 && (host_table_go || host_state_go))
                host_phase <= 3'd2;
            else if (host_phase != 3'd0 && host_phase != 3'd1)
                host_phase <= host_phase + 3'd1;
        end
    end

    always @(posedge memory_clk) begin
        if (host_finish) begin
            if (host_is_write)
                host_rdata <= 32'd0;
            else if (!host_is_state)
                host_rdata <= table_rdata;
            else if (host_address[0])
                host_rdata <= state_rdata[63:32];
            else
                host_rdata <= state_rdata[31:0];
        end
    end

    // Memory requests
    // A host write to the state memory is written back in phase 4, with the other half kept.
    wire host_state_write = host_finish && host_is_state && host_is_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            state_ce    <= 1'b0;
            state_we    <= 1'b0;
            table_ce    <= 1'b0;
            table_we    <= 1'b0;
            memory_gate <= 1'b0;
        end else begin
            state_ce    <= load_issue || store_issue || keep_issue || host_state_go || host_state_write;
            state_we    <= store_issue || keep_issue || host_state_write;
            table_ce    <= tidx_issue || host_table_go;
            table_we    <= host_table_go && host_is_write;
            memory_gate <= run_next || host_start || (host_phase != 3'd0 && !host_finish);
        end
    end

    always @(posedge memory_clk) begin
        if (load_issue || store_issue || keep_issue)
            state_addr <= {channel[3:0], keep_issue ? 3'd7 : memory_word};
        else if (host_state_go)
            state_addr <= host_address[7:1];

        if (store_issue)
            state_wdata <= {read_c[23:8], read_b, read_a};
        else if (keep_issue)
            state_wdata <= {1'b0, readback_gen, readback_set};
        else if (host_state_write && host_address[0])
            state_wdata <= {host_data, state_rdata[31:0]};
        else if (host_state_write)
            state_wdata <= {state_rdata[63:32], host_data};

        if (tidx_issue)
            table_addr <= index_clamped;
        else if (host_table_go)
            table_addr <= host_address[7:0];

        if (host_table_go)
            table_wdata <= host_data;
    end

endmodule
