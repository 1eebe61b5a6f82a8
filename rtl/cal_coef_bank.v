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
    input  wire                      cw_valid,
    input  wire [3:0]                cw_chan,
    input  wire [61:0]               cw_set,
    input  wire [3:0]                rb_chan,
    output reg  [53:0]               set_p0,
    output reg                       gen_p0,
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

    // Pending and generation bits
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= {SLOTS{1'b0}};
            generation <= {SLOTS{1'b0}};
        end else begin
            pending <= pending_next;
            generation <= generation ^ copy;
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

            always @(posedge shadow_clk) begin
                if (write_select[slot]) begin
                    shadow_set <= cw_set;
                end
            end

            cal_clock_gate u_active_gate (
                .clk       (clk),
                .enable    (copy_en[slot]),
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
    integer index;

    always @* begin
        set_p0 = {54{1'b0}};
        gen_p0 = 1'b0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            set_p0 = set_p0 | ({54{slot_p0[index]}} & chosen_sets[62*index+8 +: 54]);
            gen_p0 = gen_p0 | (slot_p0[index] & chosen_gen[index]);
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

    always @(posedge clk) begin
        rb_set <= read_set;
        rb_gen <= read_gen;
    end

endmodule
