// Abeam-CAL coefficient bank

module cal_coef_bank #(
    parameter NUM_CHANNELS = 16,
    parameter LANE = 0
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      chirp_start,
    input  wire                      chirp_p0,
    input  wire [NUM_CHANNELS/2-1:0] slot_p0,
    input  wire                      p0_load,
    input  wire                      count_p0,
    input  wire                      fresh_p0,
    input  wire                      parked,
    input  wire [NUM_CHANNELS/2-1:0] set_select,
    input  wire                      cw_valid,
    input  wire [3:0]                cw_chan,
    input  wire [61:0]               cw_set,
    input  wire                      status_load,
    input  wire                      rb_load,
    input  wire                      keep_load,
    input  wire [3:0]                rb_chan,
    output reg  [53:0]               set_p0,
    output reg                       gen_p0,
    output reg                       copied_p0,
    output reg                       stale_p0,
    output reg  [61:0]               rb_set,
    output reg                       rb_gen,
    output reg  [NUM_CHANNELS/2-1:0] pending,
    output reg  [NUM_CHANNELS/2-1:0] generation
);

    localparam SLOTS = NUM_CHANNELS / 2;
    localparam [0:0] LANE_BIT = LANE;
    localparam [61:0] IDENTITY = {12'd0, 12'd1024, 10'd0, 10'd0, 10'd256, 8'd0};

    wire [SLOTS-1:0]    write_select;
    wire [SLOTS-1:0]    copy = {SLOTS{chirp_p0}} & pending;
    wire [SLOTS-1:0]    pending_next = (pending & ~copy) | write_select;
    wire                bypass = chirp_p0 & pending[0];
    wire [62*SLOTS-1:0] active_sets;
    wire [62*SLOTS-1:0] chosen_sets;
    wire [SLOTS-1:0]    chosen_gen = generation ^ {{(SLOTS-1){1'b0}}, bypass};

    reg [SLOTS-1:0] copy_en;
    reg             reset_tail;
    reg [SLOTS-1:0] copied;

    // Pending and generation bits
    // They change only with a staged set or at a chirp boundary. The gate
    // enable is high through reset, so that the reset reaches them.
    wire status_clk;

    cal_clock_gate u_status_gate (
        .clk       (clk),
        .enable    (status_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk) begin
        if (!rst_n) begin
            pending <= {SLOTS{1'b0}};
            generation <= {SLOTS{1'b0}};
        end else begin
            pending <= pending_next;
            generation <= generation ^ copy;
        end
    end

    // Mark the copies since each channel's last counted sample
    // The generation bit alone misses two copies between counted samples of
    // a channel, which settling rounds or rounds that skip its slot allow.
    // A copy takes effect at the chirp round's slot-0 sample, so that sample
    // carries the copy of its own channel. The gate opens only for a copy or
    // for a counted sample whose bit is set, since the bits hold otherwise.
    wire p0_clk;
    wire copied_load = chirp_p0 | (p0_load & count_p0 & |(copied & slot_p0));

    cal_clock_gate u_copied_gate (
        .clk       (clk),
        .enable    (copied_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (p0_clk)
    );

    always @(posedge p0_clk) begin
        if (!rst_n) begin
            copied <= {SLOTS{1'b0}};
        end else begin
            copied <= (copied | copy) & ~({SLOTS{count_p0}} & slot_p0);
        end
    end

    // Mark the copies since each channel's set was last kept
    // The estimator keeps the set that it read back in word 7, and when that
    // read-back came before the channel's first sample of a dump, the
    // generation bit alone misses two copies between the two. So the first
    // sample takes a stale mark from any copy since the keep, and a later
    // keep clears it. A skipped channel is read back but not kept, so its
    // marks stay. A keep in the cycle of a copy or a sample counts as the
    // earlier event. While the estimator is parked both marks stay clear,
    // since the init pass that ends parking keeps every channel's set. The
    // gate opens only where a mark can change.
    wire [SLOTS-1:0] keep_select;
    wire             start_load = p0_load & count_p0 & fresh_p0;
    wire [SLOTS-1:0] start_select = {SLOTS{start_load}} & slot_p0;
    reg  [SLOTS-1:0] readback_copy;
    reg  [SLOTS-1:0] stale;
    wire             readback_mark_load = chirp_p0 | start_load | keep_load | (parked & |{readback_copy, stale});
    wire [SLOTS-1:0] readback_copy_next = {SLOTS{~parked}} & ((readback_copy & ~keep_select) | copy);
    wire [SLOTS-1:0] stale_next = {SLOTS{~parked}} &
                                  ((start_select & readback_copy_next) | (~start_select & stale & ~keep_select));
    wire             readback_mark_clk;

    cal_clock_gate u_readback_mark_gate (
        .clk       (clk),
        .enable    (readback_mark_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (readback_mark_clk)
    );

    always @(posedge readback_mark_clk) begin
        if (!rst_n) begin
            readback_copy <= {SLOTS{1'b0}};
            stale <= {SLOTS{1'b0}};
        end else begin
            readback_copy <= readback_copy_next;
            stale <= stale_next;
        end
    end

    // Open the active-set gates for the copy and for reset
    // The gates stay open through reset so that the synchronous reset
    // reaches the gated active sets. The cycle after reset loads the
    // identity once more, since its gate enable still holds the reset value.
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_en <= {SLOTS{1'b1}};
        end else begin
            copy_en <= {SLOTS{chirp_start}} & pending_next;
        end
    end

    always @(posedge clk) begin
        reset_tail <= ~rst_n;
    end

    // Shadow sets share one gate
    // A per-channel gate would need its enable decoded from cw_chan, not taken
    // from a flop, so every shadow holds by its own write select instead.
    wire shadow_clk;

    cal_clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (cw_valid),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    // Active and shadow set per channel
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_channel
            localparam [2:0] SLOT_NUMBER = slot;

            wire        active_clk;
            reg  [61:0] active_set;
            reg  [61:0] shadow_set;

            assign write_select[slot] = cw_valid & (cw_chan[0] == LANE_BIT) & (cw_chan[3:1] == SLOT_NUMBER);
            assign keep_select[slot] = keep_load & (rb_chan[0] == LANE_BIT) & (rb_chan[3:1] == SLOT_NUMBER);

            always @(posedge shadow_clk) begin
                if (write_select[slot]) begin
                    shadow_set <= cw_set;
                end
            end

            cal_clock_gate u_active_gate (
                .clk       (clk),
                .enable    (copy_en[slot] | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (active_clk)
            );

            always @(posedge active_clk) begin
                if (!rst_n || reset_tail) begin
                    active_set <= IDENTITY;
                end else begin
                    active_set <= shadow_set;
                end
            end

            assign active_sets[62*slot +: 62] = active_set;

            // Take the shadow for slot 0 of a chirp round
            if (slot == 0) begin : gen_bypass
                assign chosen_sets[62*slot +: 62] = bypass ? shadow_set : active_set;
            end else begin : gen_direct
                assign chosen_sets[62*slot +: 62] = active_set;
            end
        end
    endgenerate

    // Select the set of the channel in P0
    // Only taps and gains leave the bank, since the datapath does not use the phase index.
    // The set follows the held select, which is the P0 slot whenever the
    // operands load. Every sample carries its generation bit, so that bit
    // follows the P0 slot itself.
    integer index;

    always @* begin
        set_p0 = {54{1'b0}};
        gen_p0 = 1'b0;
        copied_p0 = 1'b0;
        stale_p0 = 1'b0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            set_p0 = set_p0 | ({54{set_select[index]}} & chosen_sets[62*index+8 +: 54]);
            gen_p0 = gen_p0 | (slot_p0[index] & chosen_gen[index]);
            copied_p0 = copied_p0 | (slot_p0[index] & (copied[index] | copy[index]));
            stale_p0 = stale_p0 | (slot_p0[index] & stale_next[index]);
        end
    end

    // Read back a live set
    reg [61:0] read_set;
    reg        read_gen;

    always @* begin
        read_set = {62{1'b0}};
        read_gen = 1'b0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (rb_chan[0] == LANE_BIT && rb_chan[3:1] == index[2:0]) begin
                read_set = read_set | active_sets[62*index +: 62];
                read_gen = read_gen | generation[index];
            end
        end
    end

    wire rb_clk;

    cal_clock_gate u_rb_gate (
        .clk       (clk),
        .enable    (rb_load),
        .scan_en   (scan_en),
        .gated_clk (rb_clk)
    );

    always @(posedge rb_clk) begin
        rb_set <= read_set;
        rb_gen <= read_gen;
    end

endmodule
