// Abeam-CAL slot control

module cal_slot_ctrl #(
    parameter NUM_CHANNELS = 16
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      rx_valid,
    input  wire                      rx_first,
    input  wire                      rx_chirp,
    input  wire                      corr_en,
    input  wire [NUM_CHANNELS-1:0]   chan_en,
    input  wire [2:0]                ref_chips,
    output wire                      chirp_start,
    output wire                      chirp_p0,
    output wire                      round_p0,
    output reg  [NUM_CHANNELS/2-1:0] slot_p0,
    output reg  [NUM_CHANNELS/2-1:0] lane0_select,
    output reg  [NUM_CHANNELS/2-1:0] lane1_select,
    output reg  [5:0]                lane0_enable,
    output reg  [5:0]                lane1_enable,
    output reg  [NUM_CHANNELS/2-1:0] lane0_shift,
    output reg  [NUM_CHANNELS/2-1:0] lane1_shift,
    output reg  [NUM_CHANNELS-1:0]   active_en,
    output reg                       cx_valid,
    output reg                       cx_first,
    output reg                       cx_chirp,
    output wire                      corr_load,
    output wire                      corr_zero,
    output wire [NUM_CHANNELS/2-1:0] corr_slot,
    output wire [2:0]                corr_chips,
    output reg  [NUM_CHANNELS/2-1:0] corr_write,
    output reg                       lane0_sum_load,
    output reg                       lane1_sum_load,
    output reg  [NUM_CHANNELS/2-1:0] lane0_sum_slot,
    output reg  [NUM_CHANNELS/2-1:0] lane1_sum_slot,
    output reg  [NUM_CHANNELS/2-1:0] lane0_sum_write,
    output reg  [NUM_CHANNELS/2-1:0] lane1_sum_write,
    output reg                       corr_forward,
    output reg                       record_load,
    output reg  [2:0]                record_slot,
    output reg  [4:0]                record_seq
);

    localparam SLOTS = NUM_CHANNELS / 2;
    localparam TAG_WIDTH = 7;
    localparam [SLOTS-1:0] FIRST_SLOT = 1;
    localparam [SLOTS-1:0] LAST_SLOT = FIRST_SLOT << (SLOTS - 1);

    // Strobe pipelines, bit n for stage Pn
    reg [5:0] valid;
    reg [5:0] first;
    reg [5:0] chirp;
    reg [5:1] counted;

    // Round state
    reg       in_dump;
    reg [9:0] round;
    reg [4:0] dump_seq;

    // Staged channel enables
    reg [NUM_CHANNELS-1:0] chan_en_staged;

    wire round_start = rx_valid & rx_first;
    wire [SLOTS-1:0] slot_next = rx_first ? FIRST_SLOT : {slot_p0[SLOTS-2:0], slot_p0[SLOTS-1]};
    wire [NUM_CHANNELS-1:0] active_next = chirp_p0 ? chan_en_staged : active_en;

    assign chirp_start = rx_valid & rx_first & rx_chirp;
    assign chirp_p0 = chirp[0];
    assign round_p0 = first[0];

    // Input strobes and valid pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 6'd0;
            first <= 6'd0;
            chirp <= 6'd0;
            cx_valid <= 1'b0;
            cx_first <= 1'b0;
            cx_chirp <= 1'b0;
        end else begin
            valid <= {valid[4:0], rx_valid};
            first <= {first[4:0], round_start};
            chirp <= {chirp[4:0], chirp_start};
            cx_valid <= valid[5];
            cx_first <= first[5];
            cx_chirp <= chirp[5];
        end
    end

    // Slot of the last accepted sample
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_p0 <= LAST_SLOT;
        end else if (rx_valid) begin
            slot_p0 <= slot_next;
        end
    end

    // Count rounds and dumps
    always @(posedge clk) begin
        if (!rst_n) begin
            in_dump <= 1'b0;
            round <= 10'd0;
            dump_seq <= 5'd0;
        end else if (round_start) begin
            if (!corr_en) begin
                in_dump <= 1'b0;
            end else if (!in_dump) begin
                in_dump <= 1'b1;
                round <= 10'd0;
                dump_seq <= 5'd0;
            end else begin
                round <= round + 10'd1;
                if (&round) begin
                    dump_seq <= dump_seq + 5'd1;
                end
            end
        end
    end

    // Take channel enables at the chirp boundary
    // CHAN_EN is staged by one register here, so that the enable of the
    // chirp's slot-0 samples is known one cycle ahead of their operand load.
    always @(posedge clk) begin
        if (!rst_n) begin
            chan_en_staged <= {NUM_CHANNELS{1'b1}};
        end else begin
            chan_en_staged <= chan_en;
        end
    end

    // Load the active enables at a chirp boundary
    // Their gate enable follows chirp_p0 and is high through reset, so that
    // the reset reaches them.
    reg  active_load;
    wire active_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            active_load <= 1'b1;
        end else begin
            active_load <= chirp_start;
        end
    end

    cal_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (active_load),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always @(posedge active_clk) begin
        if (!rst_n) begin
            active_en <= {NUM_CHANNELS{1'b1}};
        end else begin
            active_en <= active_next;
        end
    end

    // Enable of the incoming sample per lane and slot
    wire [SLOTS-1:0] lane0_ready;
    wire [SLOTS-1:0] lane1_ready;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_ready
            if (slot == 0) begin : gen_chirp_slot
                assign lane0_ready[slot] = chirp_start ? chan_en[0] : active_next[0];
                assign lane1_ready[slot] = chirp_start ? chan_en[1] : active_next[1];
            end else begin : gen_plain_slot
                assign lane0_ready[slot] = active_next[2 * slot];
                assign lane1_ready[slot] = active_next[2 * slot + 1];
            end
        end
    endgenerate

    wire [SLOTS-1:0] lane0_take = {SLOTS{rx_valid}} & slot_next & lane0_ready;
    wire [SLOTS-1:0] lane1_take = {SLOTS{rx_valid}} & slot_next & lane1_ready;

    // Gate enables of the lanes, one stage ahead
    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_enable <= 6'd0;
            lane1_enable <= 6'd0;
        end else begin
            lane0_enable <= {lane0_enable[4:0], |lane0_take};
            lane1_enable <= {lane1_enable[4:0], |lane1_take};
        end
    end

    // Read selects of the lanes
    // A lane's select moves only with a sample that loads its P1 operands.
    // The read muxes then hold still over the slots of disabled channels.
    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_select <= LAST_SLOT;
            lane1_select <= LAST_SLOT;
        end else begin
            if (|lane0_take) begin
                lane0_select <= slot_next;
            end
            if (|lane1_take) begin
                lane1_select <= slot_next;
            end
        end
    end

    // Shift the delay lines one cycle after the operand load
    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_shift <= {SLOTS{1'b0}};
            lane1_shift <= {SLOTS{1'b0}};
        end else begin
            lane0_shift <= lane0_select & {SLOTS{lane0_enable[0]}};
            lane1_shift <= lane1_select & {SLOTS{lane1_enable[0]}};
        end
    end

    // Round tags, one register group per stage
    // A tag changes only with a round. Each stage loads it from the round's
    // first sample and holds it for the rest of the round.
    wire [6*TAG_WIDTH-1:0] tags;

    assign tags[TAG_WIDTH-1:0] = {dump_seq, &round, round == 10'd0};

    genvar stage;
    generate
        for (stage = 1; stage < 6; stage = stage + 1) begin : gen_tag_stage
            wire                 gated_clk;
            reg  [TAG_WIDTH-1:0] tag;

            cal_clock_gate u_gate (
                .clk       (clk),
                .enable    (first[stage-1]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                tag <= tags[(stage-1)*TAG_WIDTH +: TAG_WIDTH];
            end

            assign tags[stage*TAG_WIDTH +: TAG_WIDTH] = tag;
        end
    endgenerate

    wire       bound_p4 = tags[4*TAG_WIDTH+1] | tags[4*TAG_WIDTH];
    wire [4:0] seq_p5 = tags[5*TAG_WIDTH+6 -: 5];
    wire       last_p5 = tags[5*TAG_WIDTH+1];
    wire       zero_p5 = tags[5*TAG_WIDTH];

    // Slots of P4 and P5
    // They step with the valid pipeline in the same way as slot_p0 steps
    // with the samples, instead of travelling with the tags.
    reg [SLOTS-1:0] slot_p4;
    reg [SLOTS-1:0] slot_p5;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_p4 <= LAST_SLOT;
            slot_p5 <= LAST_SLOT;
        end else begin
            if (valid[3]) begin
                slot_p4 <= first[3] ? FIRST_SLOT : {slot_p4[SLOTS-2:0], slot_p4[SLOTS-1]};
            end
            if (valid[4]) begin
                slot_p5 <= slot_p4;
            end
        end
    end

    // Reference chips, P2 to P5
    reg [2:0] chips_p2;
    reg [2:0] chips_p3;
    reg [2:0] chips_p4;
    reg [2:0] chips_p5;

    always @(posedge clk) begin
        if (!rst_n) begin
            chips_p2 <= 3'd0;
            chips_p3 <= 3'd0;
            chips_p4 <= 3'd0;
            chips_p5 <= 3'd0;
        end else begin
            chips_p2 <= ref_chips;
            chips_p3 <= chips_p2;
            chips_p4 <= chips_p3;
            chips_p5 <= chips_p4;
        end
    end

    // Samples of counted rounds
    always @(posedge clk) begin
        if (!rst_n) begin
            counted <= 5'd0;
        end else begin
            counted <= {counted[4:1], valid[0] & in_dump};
        end
    end

    assign corr_load = counted[5];
    assign corr_zero = zero_p5;
    assign corr_slot = slot_p5;
    assign corr_chips = chips_p5;

    // Correlator write enables
    // A slot-0 sample right behind another one of the same channel reads
    // its sums before they are written, so it is forwarded in the adder stage.
    always @(posedge clk) begin
        if (!rst_n) begin
            corr_write <= {SLOTS{1'b0}};
            corr_forward <= 1'b0;
            record_load <= 1'b0;
        end else begin
            corr_write <= {SLOTS{counted[5]}} & slot_p5;
            corr_forward <= counted[5] & slot_p5[0] & ~zero_p5 & corr_write[0];
            record_load <= counted[5] & last_p5;
        end
    end

    // Correlator sum enables per lane
    // A disabled sample adds a zero term, and its channel's sums hold. They
    // are still read in round 1,023 for the record and written in round 0,
    // which restarts them.
    wire lane0_sum_take = counted[4] & (lane0_enable[4] | bound_p4);
    wire lane1_sum_take = counted[4] & (lane1_enable[4] | bound_p4);

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_sum_load <= 1'b0;
            lane1_sum_load <= 1'b0;
            lane0_sum_slot <= LAST_SLOT;
            lane1_sum_slot <= LAST_SLOT;
            lane0_sum_write <= {SLOTS{1'b0}};
            lane1_sum_write <= {SLOTS{1'b0}};
        end else begin
            lane0_sum_load <= lane0_sum_take;
            lane1_sum_load <= lane1_sum_take;
            if (lane0_sum_take) begin
                lane0_sum_slot <= slot_p4;
            end
            if (lane1_sum_take) begin
                lane1_sum_slot <= slot_p4;
            end
            lane0_sum_write <= {SLOTS{counted[5] & (lane0_enable[5] | zero_p5)}} & slot_p5;
            lane1_sum_write <= {SLOTS{counted[5] & (lane1_enable[5] | zero_p5)}} & slot_p5;
        end
    end

    // Record slot and tag
    reg [2:0] slot_number;
    integer   index;

    always @* begin
        slot_number = 3'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            slot_number = slot_number | ({3{slot_p5[index]}} & index[2:0]);
        end
    end

    wire record_clk;

    cal_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (counted[5]),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        record_slot <= slot_number;
        record_seq <= seq_p5;
    end

endmodule
