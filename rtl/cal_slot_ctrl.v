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
    input  wire [7:0]                code_lag,
    input  wire [NUM_CHANNELS-1:0]   chan_en,
    input  wire                      chan_en_write,
    input  wire [2:0]                ref_chips,
    output wire                      chirp_start,
    output wire                      chirp_p0,
    output wire                      round_p0,
    output reg  [NUM_CHANNELS/2-1:0] slot_p0,
    output reg  [NUM_CHANNELS/2-1:0] lane0_select,
    output reg  [NUM_CHANNELS/2-1:0] lane1_select,
    output reg  [NUM_CHANNELS/2-1:0] lane0_line_select,
    output reg  [NUM_CHANNELS/2-1:0] lane1_line_select,
    output wire [5:0]                lane0_enable,
    output wire [5:0]                lane1_enable,
    output reg  [NUM_CHANNELS/2-1:0] delay_shift,
    output reg  [NUM_CHANNELS/2-1:0] lane0_shift,
    output reg  [NUM_CHANNELS/2-1:0] lane1_shift,
    output wire                      lane0_capture,
    output wire                      lane1_capture,
    output reg                       pipe_load,
    output reg                       p0_load,
    output reg  [NUM_CHANNELS-1:0]   active_en,
    output reg                       cx_valid,
    output reg                       cx_first,
    output reg                       cx_chirp,
    output wire                      corr_load,
    output wire                      corr_zero,
    output wire                      count_p0,
    output wire                      fresh_p0,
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
    output reg  [9:0]                record_dump
);

    localparam SLOTS = NUM_CHANNELS / 2;
    localparam TAG_WIDTH = 11;
    localparam [4:0] PAUSE_CYCLES = NUM_CHANNELS[4:0];
    localparam [SLOTS-1:0] FIRST_SLOT = 1;
    localparam [SLOTS-1:0] LAST_SLOT = FIRST_SLOT << (SLOTS - 1);

    // Strobe pipelines, bit n for stage Pn
    reg       valid_in;
    reg       first_in;
    reg       chirp_in;
    reg [5:1] valid_pipe;
    reg [5:1] first_pipe;
    reg [5:1] chirp_pipe;
    reg [5:1] counted;

    wire [5:0] valid = {valid_pipe, valid_in};
    wire [5:0] first = {first_pipe, first_in};
    wire [5:0] chirp = {chirp_pipe, chirp_in};

    // Pipeline gate
    // The registers of P1 to P6 change only while a sample is in P0 to P5,
    // so their gate opens from an accepted sample until the pipeline is empty.
    // P0 takes the port strobes as they arrive and stays on the free clock.
    // Both enables are high through reset, and the gates also open on the
    // reset itself, so that the first reset edge reaches the registers behind
    // them whatever the enables powered up with.
    wire pipe_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_load <= 1'b1;
            p0_load <= 1'b1;
        end else begin
            pipe_load <= rx_valid | (|valid);
            p0_load <= rx_valid;
        end
    end

    cal_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (pipe_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // Round state
    reg       in_dump;
    reg       counting;
    reg [9:0] round;
    reg [9:0] dump_number;

    // Pause and settling state
    reg [4:0] round_gap;
    reg [8:0] settle_count;

    // Staged channel enables
    reg [NUM_CHANNELS-1:0] chan_en_staged;

    wire round_start = rx_valid & rx_first;
    wire [SLOTS-1:0] slot_next = rx_first ? FIRST_SLOT : {slot_p0[SLOTS-2:0], slot_p0[SLOTS-1]};
    wire [NUM_CHANNELS-1:0] active_next = chirp_p0 ? chan_en_staged : active_en;

    assign chirp_start = rx_valid & rx_first & rx_chirp;
    assign chirp_p0 = chirp[0];
    assign round_p0 = first[0];

    // Input strobes
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            first_in <= 1'b0;
            chirp_in <= 1'b0;
        end else begin
            valid_in <= rx_valid;
            first_in <= round_start;
            chirp_in <= chirp_start;
        end
    end

    // Valid pipeline
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            valid_pipe <= 5'd0;
            first_pipe <= 5'd0;
            chirp_pipe <= 5'd0;
        end else begin
            valid_pipe <= valid[4:0];
            first_pipe <= first[4:0];
            chirp_pipe <= chirp[4:0];
        end
    end

    // Output strobes
    // They stay on the free clock, so that they are known from the third edge
    // of a core reset as before. Behind the pipeline gate they took their reset
    // value one edge later, once the gate enable had taken its own.
    always @(posedge clk) begin
        if (!rst_n) begin
            cx_valid <= 1'b0;
            cx_first <= 1'b0;
            cx_chirp <= 1'b0;
        end else begin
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

    // Measure the distance between round starts
    // The count saturates at a pause and starts there after reset, so the
    // first round start after reset is one after a pause.
    wire paused = (round_gap == PAUSE_CYCLES);

    always @(posedge clk) begin
        if (!rst_n) begin
            round_gap <= PAUSE_CYCLES;
        end else if (round_start) begin
            round_gap <= 5'd1;
        end else if (!paused) begin
            round_gap <= round_gap + 5'd1;
        end
    end

    // Count settling rounds after a pause
    wire settling = paused | (settle_count != 9'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            settle_count <= 9'd0;
        end else if (round_start) begin
            if (paused) begin
                settle_count <= {1'b0, code_lag} + 9'd1;
            end else if (settle_count != 9'd0) begin
                settle_count <= settle_count - 9'd1;
            end
        end
    end

    // Count rounds and dumps
    // A settling round holds the dump state, unless corr_en is low.
    always @(posedge clk) begin
        if (!rst_n) begin
            in_dump <= 1'b0;
            counting <= 1'b0;
            round <= 10'd0;
            dump_number <= 10'd0;
        end else if (round_start) begin
            if (!corr_en) begin
                in_dump <= 1'b0;
                counting <= 1'b0;
            end else if (settling) begin
                counting <= 1'b0;
            end else if (!in_dump) begin
                in_dump <= 1'b1;
                counting <= 1'b1;
                round <= 10'd0;
                dump_number <= 10'd0;
            end else begin
                counting <= 1'b1;
                round <= round + 10'd1;
                if (&round) begin
                    dump_number <= dump_number + 10'd1;
                end
            end
        end
    end

    // Take channel enables at the chirp boundary
    // CHAN_EN is staged by one register here, so that the enable of the
    // chirp's slot-0 samples is known one cycle ahead of their operand load.
    // CHAN_EN changes only at the edge after its write strobe, so the stage
    // loads in the cycle after the strobe and in reset.
    reg  stage_load;
    wire stage_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_load <= 1'b1;
        end else begin
            stage_load <= chan_en_write;
        end
    end

    cal_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk) begin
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
        .enable    (active_load | ~rst_n),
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
    reg       lane0_enable_in;
    reg       lane1_enable_in;
    reg [5:1] lane0_enable_pipe;
    reg [5:1] lane1_enable_pipe;

    assign lane0_enable = {lane0_enable_pipe, lane0_enable_in};
    assign lane1_enable = {lane1_enable_pipe, lane1_enable_in};

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_enable_in <= 1'b0;
            lane1_enable_in <= 1'b0;
        end else begin
            lane0_enable_in <= |lane0_take;
            lane1_enable_in <= |lane1_take;
        end
    end

    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            lane0_enable_pipe <= 5'd0;
            lane1_enable_pipe <= 5'd0;
        end else begin
            lane0_enable_pipe <= lane0_enable[4:0];
            lane1_enable_pipe <= lane1_enable[4:0];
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

    // Read selects of the delay lines
    // A line's select follows the lane's select for a sample that loads the
    // P1 operands, and otherwise moves on to the slot after the sample, where
    // the next load reads unless that sample is skipped too. The read mux so
    // leaves the slot that the last load read before that slot's line shifts.
    // It is a register and not a mux behind the lane's select, because
    // synthesis merges such a mux into the read mux, whose select trees then
    // follow every slot at full load.
    wire [SLOTS-1:0] slot_after = {slot_next[SLOTS-2:0], slot_next[SLOTS-1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_line_select <= LAST_SLOT;
            lane1_line_select <= LAST_SLOT;
        end else if (rx_valid) begin
            lane0_line_select <= (|lane0_take) ? slot_next : slot_after;
            lane1_line_select <= (|lane1_take) ? slot_next : slot_after;
        end
    end

    // Mark every accepted sample in the P0 slot
    // The line counts step with it, whether the sample loads its line or not.
    always @(posedge clk) begin
        if (!rst_n) begin
            delay_shift <= {SLOTS{1'b0}};
        end else begin
            delay_shift <= {SLOTS{rx_valid}} & slot_next;
        end
    end

    // Live channels of the incoming sample
    // A chirp round's slot-0 sample ignores ACTIVE_EN, since the enable that
    // takes effect with it is CHAN_EN.
    wire [NUM_CHANNELS-1:0] live = chan_en | (active_en & {NUM_CHANNELS{~chirp_start}});
    wire [SLOTS-1:0]        lane0_live;
    wire [SLOTS-1:0]        lane1_live;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_live
            assign lane0_live[slot] = live[2 * slot];
            assign lane1_live[slot] = live[2 * slot + 1];
        end
    endgenerate

    // Shift the delay lines of live channels
    wire [SLOTS-1:0] lane0_shift_next = {SLOTS{rx_valid}} & slot_next & lane0_live;
    wire [SLOTS-1:0] lane1_shift_next = {SLOTS{rx_valid}} & slot_next & lane1_live;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_shift <= {SLOTS{1'b0}};
            lane1_shift <= {SLOTS{1'b0}};
        end else begin
            lane0_shift <= lane0_shift_next;
            lane1_shift <= lane1_shift_next;
        end
    end

    // Load the P0 input registers for every sample that a lane uses
    // A sample in slot 1 of a chirp round can load the P1 operands without
    // being live, so both uses count.
    assign lane0_capture = (|lane0_take) | (|lane0_shift_next);
    assign lane1_capture = (|lane1_take) | (|lane1_shift_next);

    // Round tags, one register group per stage
    // A tag changes only with a round. Each stage loads it from the round's
    // first sample and holds it for the rest of the round.
    wire [6*TAG_WIDTH-1:0] tags;

    assign tags[TAG_WIDTH-1:0] = {dump_number, &round};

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

    // Channels not yet started in the dump
    // A channel's first counted sample of a dump restarts its sums and flags.
    // The first sample of round 0 marks every channel, and a channel that a
    // short round 0 left out starts with its first sample of a later round.
    reg  [SLOTS-1:0] unstarted;
    reg  [5:1]       fresh;
    wire [SLOTS-1:0] unstarted_now = (first[0] && round == 10'd0) ? {SLOTS{1'b1}} : unstarted;

    assign fresh_p0 = |(unstarted_now & slot_p0);

    always @(posedge pipe_clk) begin
        if (valid[0] & counting) begin
            unstarted <= unstarted_now & ~slot_p0;
        end
    end

    always @(posedge pipe_clk) begin
        fresh <= {fresh[4:1], fresh_p0};
    end

    assign count_p0 = counting;

    wire       bound_p4 = tags[4*TAG_WIDTH] | fresh[4];
    wire [9:0] dump_p5 = tags[5*TAG_WIDTH+10 -: 10];
    wire       last_p5 = tags[5*TAG_WIDTH];
    wire       zero_p5 = fresh[5];

    // Slots of P4 and P5
    // They step with the valid pipeline in the same way as slot_p0 steps
    // with the samples, instead of travelling with the tags.
    reg [SLOTS-1:0] slot_p4;
    reg [SLOTS-1:0] slot_p5;

    always @(posedge pipe_clk) begin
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

    always @(posedge pipe_clk) begin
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
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            counted <= 5'd0;
        end else begin
            counted <= {counted[4:1], valid[0] & counting};
        end
    end

    assign corr_load = counted[5];
    assign corr_zero = zero_p5;
    assign corr_slot = slot_p5;
    assign corr_chips = chips_p5;

    // Correlator write enables
    // A slot-0 sample right behind another one of the same channel reads
    // its sums before they are written, so it is forwarded in the adder stage.
    always @(posedge pipe_clk) begin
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
    // are still read in round 1,023 for the record and written by the
    // channel's first sample of the dump, which restarts them.
    wire lane0_sum_take = counted[4] & (lane0_enable[4] | bound_p4);
    wire lane1_sum_take = counted[4] & (lane1_enable[4] | bound_p4);

    always @(posedge pipe_clk) begin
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

    // Record slot and dump number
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
        record_dump <= dump_p5;
    end

endmodule
