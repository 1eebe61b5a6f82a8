// Correlation history

module cal_history #(
    parameter NUM_CHANNELS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         rec0_valid,
    input  wire [2:0]   rec0_slot,
    input  wire [4:0]   rec0_seq,
    input  wire [127:0] rec0_data,
    input  wire         rec1_valid,
    input  wire [2:0]   rec1_slot,
    input  wire [4:0]   rec1_seq,
    input  wire [127:0] rec1_data,

    output reg          dump_done,
    output wire         dump_done_next,
    output reg  [9:0]   dump_number,

    input  wire         hist_req,
    input  wire [3:0]   hist_chan,
    input  wire [4:0]   hist_seq,
    output reg          hist_rvalid,
    output wire [127:0] hist_rdata,

    input  wire         host_req,
    input  wire [10:0]  host_addr,
    output reg          host_done,
    output reg  [31:0]  host_rdata
);

    // Wraps to 7 at eight slots
    localparam       SLOTS = NUM_CHANNELS / 2;
    localparam [2:0] LAST_SLOT = SLOTS[2:0] - 3'd1;

    wire [1:0]   record_valid = {rec1_valid, rec0_valid};
    wire [15:0]  record_addr = {rec1_seq, rec1_slot, rec0_seq, rec0_slot};
    wire [255:0] record_data = {rec1_data, rec0_data};

    wire [1:0]   write_valid;
    wire [1:0]   carry_valid;
    wire [15:0]  write_addr;
    wire [255:0] write_data;

    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [31:0]  bank_addr;
    wire [255:0] bank_wdata;
    wire [255:0] bank_rdata;

    // Carry the records of each lane across the block in two stages; the third
    // stage is the bank input register
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : write_lane
            reg         stage1_valid;
            reg [7:0]   stage1_addr;
            reg [127:0] stage1_data;
            reg         stage2_valid;
            reg [7:0]   stage2_addr;
            reg [127:0] stage2_data;
            wire        stage1_clk;
            wire        stage2_clk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1_valid <= 1'b0;
                    stage2_valid <= 1'b0;
                end
                else begin
                    stage1_valid <= record_valid[lane];
                    stage2_valid <= stage1_valid;
                end
            end

            cal_clock_gate u_stage1_gate (
                .clk       (clk),
                .enable    (record_valid[lane]),
                .scan_en   (scan_en),
                .gated_clk (stage1_clk)
            );

            always @(posedge stage1_clk) begin
                stage1_addr <= record_addr[lane*8 +: 8];
                stage1_data <= record_data[lane*128 +: 128];
            end

            cal_clock_gate u_stage2_gate (
                .clk       (clk),
                .enable    (stage1_valid),
                .scan_en   (scan_en),
                .gated_clk (stage2_clk)
            );

            always @(posedge stage2_clk) begin
                stage2_addr <= stage1_addr;
                stage2_data <= stage1_data;
            end

            assign carry_valid[lane] = stage1_valid;
            assign write_valid[lane] = stage2_valid;
            assign write_addr[lane*8 +: 8] = stage2_addr;
            assign write_data[lane*128 +: 128] = stage2_data;
        end
    endgenerate

    // Hold an estimator read until its lane's banks are free
    reg        estimator_pending;
    reg [3:0]  estimator_chan;
    reg [4:0]  estimator_seq;

    wire       estimator_lane = estimator_chan[0];
    wire [7:0] estimator_addr = {estimator_seq, estimator_chan[3:1]};
    wire       estimator_grant = estimator_pending & ~write_valid[estimator_lane];

    always @(posedge clk) begin
        if (!rst_n)
            estimator_pending <= 1'b0;
        else
            estimator_pending <= hist_req | (estimator_pending & ~estimator_grant);
    end

    wire estimator_clk;

    cal_clock_gate u_estimator_gate (
        .clk       (clk),
        .enable    (hist_req),
        .scan_en   (scan_en),
        .gated_clk (estimator_clk)
    );

    always @(posedge estimator_clk) begin
        estimator_chan <= hist_chan;
        estimator_seq <= hist_seq;
    end

    // Hold a host read until its bank is free of dump writes and estimator reads
    reg        host_pending;
    reg [10:0] host_pending_addr;

    wire [1:0] host_bank = host_pending_addr[10:9];
    wire [7:0] host_word = host_pending_addr[8:1];
    wire       host_half = host_pending_addr[0];
    wire       host_lane = host_bank[1];
    wire       host_grant = host_pending & ~write_valid[host_lane] & ~(estimator_pending & (estimator_lane == host_lane));

    always @(posedge clk) begin
        if (!rst_n)
            host_pending <= 1'b0;
        else
            host_pending <= host_req | (host_pending & ~host_grant);
    end

    wire host_clk;

    cal_clock_gate u_host_gate (
        .clk       (clk),
        .enable    (host_req),
        .scan_en   (scan_en),
        .gated_clk (host_clk)
    );

    always @(posedge host_clk) begin
        host_pending_addr <= host_addr;
    end

    // Bank input gate
    // The bank inputs change only with a dump write, an estimator read or a host
    // read, or when a strobe falls, so the gate opens in the cycle before any of
    // these can reach a bank, and through reset.
    wire [3:0] bank_ce_next;
    reg        bank_load;
    wire       bank_clk;

    always @(posedge clk) begin
        bank_load <= ~rst_n | (|carry_valid) | hist_req | estimator_pending
                     | host_req | host_pending | (|bank_ce_next);
    end

    cal_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (bank_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
    );

    // Bank input registers, placed next to the macros
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_input
            reg        ce;
            reg        we;
            reg [7:0]  addr;
            reg [63:0] wdata;
            wire       wdata_clk;

            wire bank_lane = (bank >= 2);
            wire write_now = write_valid[bank / 2];
            wire estimator_now = estimator_grant & (estimator_lane == bank_lane);
            wire host_now = host_grant & (host_bank == bank);

            assign bank_ce_next[bank] = write_now | estimator_now | host_now;

            always @(posedge bank_clk) begin
                if (!rst_n) begin
                    ce <= 1'b0;
                    we <= 1'b0;
                end
                else begin
                    ce <= bank_ce_next[bank];
                    we <= write_now;
                end
            end

            always @(posedge bank_clk) begin
                if (write_now)
                    addr <= write_addr[(bank / 2)*8 +: 8];
                else if (estimator_now)
                    addr <= estimator_addr;
                else if (host_now)
                    addr <= host_word;
            end

            cal_clock_gate u_wdata_gate (
                .clk       (clk),
                .enable    (write_now),
                .scan_en   (scan_en),
                .gated_clk (wdata_clk)
            );

            always @(posedge wdata_clk) begin
                wdata <= write_data[bank*64 +: 64];
            end

            assign bank_ce[bank] = ce;
            assign bank_we[bank] = we;
            assign bank_addr[bank*8 +: 8] = addr;
            assign bank_wdata[bank*64 +: 64] = wdata;
        end
    endgenerate

    // Banks: lane l keeps record bits [63:0] in bank 2l and [127:64] in bank 2l+1
    cal_sram_256x64 u_hist0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[0]),
        .we      (bank_we[0]),
        .addr    (bank_addr[7:0]),
        .wdata   (bank_wdata[63:0]),
        .rdata   (bank_rdata[63:0])
    );

    cal_sram_256x64 u_hist1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[1]),
        .we      (bank_we[1]),
        .addr    (bank_addr[15:8]),
        .wdata   (bank_wdata[127:64]),
        .rdata   (bank_rdata[127:64])
    );

    cal_sram_256x64 u_hist2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[2]),
        .we      (bank_we[2]),
        .addr    (bank_addr[23:16]),
        .wdata   (bank_wdata[191:128]),
        .rdata   (bank_rdata[191:128])
    );

    cal_sram_256x64 u_hist3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[3]),
        .we      (bank_we[3]),
        .addr    (bank_addr[31:24]),
        .wdata   (bank_wdata[255:192]),
        .rdata   (bank_rdata[255:192])
    );

    // Signal the end of a dump one cycle after the last slot's write
    // The dump number is rebuilt from lane 0's last write, its slot from the
    // bank address and its top bits from the record's tag.
    reg  last_record;
    reg  number_load;
    wire number_clk;

    assign dump_done_next = last_record;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_record <= 1'b0;
            dump_done <= 1'b0;
        end
        else begin
            last_record <= write_valid[0] & (write_addr[2:0] == LAST_SLOT);
            dump_done <= last_record;
        end
    end

    // Take the dump number from the last record
    // The gate opens with the record and through reset.
    always @(posedge clk) begin
        number_load <= ~rst_n | (write_valid[0] & (write_addr[2:0] == LAST_SLOT));
    end

    cal_clock_gate u_number_gate (
        .clk       (clk),
        .enable    (number_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (number_clk)
    );

    always @(posedge number_clk) begin
        if (!rst_n)
            dump_number <= 10'd0;
        else if (last_record)
            dump_number <= {bank_wdata[127:123], bank_addr[7:3]};
    end

    // Return the estimator's record with the lane's two banks
    reg [1:0] estimator_read;
    reg [2:0] estimator_read_lane;

    always @(posedge clk) begin
        if (!rst_n) begin
            estimator_read <= 2'd0;
            hist_rvalid <= 1'b0;
        end
        else begin
            estimator_read <= {estimator_read[0], estimator_grant};
            hist_rvalid <= estimator_read[1];
        end
    end

    always @(posedge clk) begin
        estimator_read_lane <= {estimator_read_lane[1:0], estimator_lane};
    end

    assign hist_rdata = estimator_read_lane[2] ? bank_rdata[255:128] : bank_rdata[127:0];

    // Return the host's word from its bank
    reg [2:0]   host_read;
    wire        host_rdata_clk;
    wire [63:0] host_bank_rdata = bank_rdata[host_bank*64 +: 64];

    always @(posedge clk) begin
        if (!rst_n) begin
            host_read <= 3'd0;
            host_done <= 1'b0;
        end
        else begin
            host_read <= {host_read[1:0], host_grant};
            host_done <= host_read[2];
        end
    end

    cal_clock_gate u_host_rdata_gate (
        .clk       (clk),
        .enable    (host_read[2]),
        .scan_en   (scan_en),
        .gated_clk (host_rdata_clk)
    );

    always @(posedge host_rdata_clk) begin
        host_rdata <= host_half ? host_bank_rdata[63:32] : host_bank_rdata[31:0];
    end

endmodule
