diff --git a/rtl/abeam_cal.v b/rtl/abeam_cal.v
index 8a51473..e586002 100644
--- a/rtl/abeam_cal.v
+++ b/rtl/abeam_cal.v
@@ -84,6 +84,8 @@ module abeam_cal #(
     wire [5:0]              lane0_enable;
     wire [5:0]              lane1_enable;
     wire [SLOTS-1:0]        delay_shift;
+    wire [SLOTS-1:0]        lane0_shift;
+    wire [SLOTS-1:0]        lane1_shift;
     wire [NUM_CHANNELS-1:0] active_en;
     wire                    corr_load;
     wire                    corr_zero;
@@ -123,6 +125,8 @@ module abeam_cal #(
         .lane0_enable    (lane0_enable),
         .lane1_enable    (lane1_enable),
         .delay_shift     (delay_shift),
+        .lane0_shift     (lane0_shift),
+        .lane1_shift     (lane1_shift),
         .active_en       (active_en),
         .cx_valid        (cx_valid),
         .cx_first        (cx_first),
@@ -304,6 +308,8 @@ module abeam_cal #(
     wire [2:0]       rec1_slot;
     wire [4:0]       rec1_seq;
     wire [127:0]     rec1_data;
+    wire [SLOTS-1:0] lane0_fill_event;
+    wire [SLOTS-1:0] lane1_fill_event;
 
     cal_lane #(
         .NUM_CHANNELS (NUM_CHANNELS),
@@ -319,7 +325,8 @@ module abeam_cal #(
         .slot_p0      (slot_p0),
         .select       (lane0_select),
         .enable       (lane0_enable),
-        .shift        (delay_shift),
+        .accept       (delay_shift),
+        .shift        (lane0_shift),
         .corr_load    (corr_load),
         .sum_load     (lane0_sum_load),
         .corr_zero    (corr_zero),
@@ -347,7 +354,8 @@ module abeam_cal #(
         .rec_valid    (rec0_valid),
         .rec_slot     (rec0_slot),
         .rec_seq      (rec0_seq),
-        .rec_data     (rec0_data)
+        .rec_data     (rec0_data),
+        .fill_event   (lane0_fill_event)
     );
 
     cal_lane #(
@@ -364,7 +372,8 @@ module abeam_cal #(
         .slot_p0      (slot_p0),
         .select       (lane1_select),
         .enable       (lane1_enable),
-        .shift        (delay_shift),
+        .accept       (delay_shift),
+        .shift        (lane1_shift),
         .corr_load    (corr_load),
         .sum_load     (lane1_sum_load),
         .corr_zero    (corr_zero),
@@ -392,7 +401,8 @@ module abeam_cal #(
         .rec_valid    (rec1_valid),
         .rec_slot     (rec1_slot),
         .rec_seq      (rec1_seq),
-        .rec_data     (rec1_data)
+        .rec_data     (rec1_data),
+        .fill_event   (lane1_fill_event)
     );
 
     // Read-back, two stages to the estimator
@@ -429,6 +439,7 @@ module abeam_cal #(
     // Channel status in channel order
     wire [NUM_CHANNELS-1:0] chan_pending;
     wire [NUM_CHANNELS-1:0] chan_gen;
+    wire [NUM_CHANNELS-1:0] chan_zero_fill;
 
     genvar slot;
     generate
@@ -437,6 +448,8 @@ module abeam_cal #(
             assign chan_pending[2*slot+1] = lane1_pending[slot];
             assign chan_gen[2*slot] = lane0_generation[slot];
             assign chan_gen[2*slot+1] = lane1_generation[slot];
+            assign chan_zero_fill[2*slot] = lane0_fill_event[slot];
+            assign chan_zero_fill[2*slot+1] = lane1_fill_event[slot];
         end
     endgenerate
 
@@ -579,6 +592,7 @@ module abeam_cal #(
         .active_en       (active_en),
         .chan_pending    (chan_pending),
         .chan_gen        (chan_gen),
+        .ev_zero_fill    (chan_zero_fill),
         .man_cw_valid    (man_cw_valid),
         .man_cw_chan     (man_cw_chan),
         .man_cw_set      (man_cw_set),
diff --git a/rtl/cal_ahb_slave.v b/rtl/cal_ahb_slave.v
index 44276aa..644b531 100644
--- a/rtl/cal_ahb_slave.v
+++ b/rtl/cal_ahb_slave.v
@@ -88,10 +88,11 @@ module cal_ahb_slave #(
     wire word_size = (ahb_hsize == 3'b010);
     wire aligned = (ahb_haddr[1:0] == 2'b00);
     wire in_registers = (ahb_haddr[15:6] == 10'd0);
+    wire in_zero_fill = (ahb_haddr[15:2] == 14'h0010);
     wire in_table = (ahb_haddr[15:10] == 6'b000100);
     wire in_state = (ahb_haddr[15:10] == 6'b001000);
     wire in_history = (ahb_haddr[15:13] == 3'b010);
-    wire mapped = in_registers | in_table | in_state | in_history;
+    wire mapped = in_registers | in_zero_fill | in_table | in_state | in_history;
     wire read_only = in_history | (in_registers & READ_ONLY_REGISTERS[ahb_haddr[5:2]]);
     wire refuse = ~core_ready | ~word_size | ~aligned | ~mapped | (ahb_hwrite & read_only);
 
diff --git a/rtl/cal_correlator.v b/rtl/cal_correlator.v
index 4a450de..2952648 100644
--- a/rtl/cal_correlator.v
+++ b/rtl/cal_correlator.v
@@ -9,6 +9,7 @@ module cal_correlator #(
     input  wire [9:0]                sample_i,
     input  wire [9:0]                sample_q,
     input  wire                      sample_gen,
+    input  wire                      sample_fill,
     input  wire                      sample_enable,
     input  wire                      load,
     input  wire                      sum_load,
@@ -104,6 +105,7 @@ module cal_correlator #(
 
     reg [2:0]   flags_b;
     reg         gen_b;
+    reg         fill_b;
     reg         enable_b;
     reg [65:0]  term_b;
     reg         term_on;
@@ -112,6 +114,7 @@ module cal_correlator #(
     always @(posedge load_clk) begin
         flags_b <= read_flags;
         gen_b <= sample_gen;
+        fill_b <= sample_fill;
         enable_b <= sample_enable;
     end
 
@@ -140,7 +143,8 @@ module cal_correlator #(
     endgenerate
 
     wire       en_all = current_flags[2] & enable_b;
-    wire       changed = current_flags[1] | (current_flags[0] ^ gen_b);
+    // A fill-marked sample marks the dump as changed, so its record reads mixed
+    wire       changed = current_flags[1] | (current_flags[0] ^ gen_b) | fill_b;
     wire [2:0] next_flags = {en_all, changed, gen_b};
 
     // Channel states
diff --git a/rtl/cal_csr.v b/rtl/cal_csr.v
index 4172634..2c73f16 100644
--- a/rtl/cal_csr.v
+++ b/rtl/cal_csr.v
@@ -35,6 +35,7 @@ module cal_csr #(
     input  wire [NUM_CHANNELS-1:0] active_en,
     input  wire [NUM_CHANNELS-1:0] chan_pending,
     input  wire [NUM_CHANNELS-1:0] chan_gen,
+    input  wire [NUM_CHANNELS-1:0] ev_zero_fill,
 
     output reg                     man_cw_valid,
     output reg  [3:0]              man_cw_chan,
@@ -73,12 +74,13 @@ module cal_csr #(
     localparam [3:0] REG_GENERATION = 4'd15;
 
     localparam [7:0]  CHANNELS = NUM_CHANNELS;
-    localparam [31:0] ID_VALUE = {16'hCA1B, 8'h01, CHANNELS};
+    localparam [31:0] ID_VALUE = {16'hCA1B, 8'h02, CHANNELS};
     localparam        FREE_BITS = 32 - NUM_CHANNELS;
 
     reg  [2:0]  control;
     reg  [3:0]  irq_enable;
     reg  [3:0]  irq_status;
+    reg  [NUM_CHANNELS-1:0] zero_fill;
     reg  [31:0] coef_set0;
     reg  [29:0] coef_set1;
     reg  [9:0]  last_dump;
@@ -91,6 +93,7 @@ module cal_csr #(
     reg         write_coef_set0;
     reg         write_coef_set1;
     reg         write_coef_stage;
+    reg         write_zero_fill;
     reg         local_access;
     reg         waiting_estimator;
     reg         waiting_history;
@@ -106,6 +109,7 @@ module cal_csr #(
     wire to_history = (bus_addr[15:13] == 3'b010);
     wire to_estimator = to_table | (to_state & est_parked);
     wire to_registers = ~to_table & ~to_state & ~to_history;
+    wire to_zero_fill = (bus_addr[15:2] == 14'h0010);
 
     // Decode a register write in the request cycle
     wire unused_addr = |bus_addr[1:0];
@@ -135,6 +139,15 @@ module cal_csr #(
         end
     end
 
+    // Decode ZERO_FILL apart from the register index, which it shares with ID
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            write_zero_fill <= 1'b0;
+        end else begin
+            write_zero_fill <= register_write & to_zero_fill;
+        end
+    end
+
     // Refuse the state memory and manual staging unless parked; a state access is
     // served here only when the estimator was not parked at the request
     wire local_error = to_state | (write_coef_stage & ~est_parked);
@@ -177,7 +190,7 @@ module cal_csr #(
     // Read the registers
     always @(*) begin
         case (index)
-            REG_ID:         register_rdata = ID_VALUE;
+            REG_ID:         register_rdata = to_zero_fill ? {{FREE_BITS{1'b0}}, zero_fill} : ID_VALUE;
             REG_CTRL:       register_rdata = {29'd0, control};
             REG_CHAN_EN:    register_rdata = {{FREE_BITS{1'b0}}, chan_en};
             REG_CODE_LAG:   register_rdata = {24'd0, code_lag};
@@ -287,4 +300,14 @@ module cal_csr #(
         end
     end
 
+    // Set ZERO_FILL on fill-marked samples; a clear in the same cycle loses
+    wire [NUM_CHANNELS-1:0] zero_fill_clear = write_zero_fill ? bus_wdata[NUM_CHANNELS-1:0] : {NUM_CHANNELS{1'b0}};
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            zero_fill <= {NUM_CHANNELS{1'b0}};
+        else
+            zero_fill <= ev_zero_fill | (zero_fill & ~zero_fill_clear);
+    end
+
 endmodule
diff --git a/rtl/cal_delay_line.v b/rtl/cal_delay_line.v
index 99f723b..fd7f325 100644
--- a/rtl/cal_delay_line.v
+++ b/rtl/cal_delay_line.v
@@ -4,7 +4,9 @@ module cal_delay_line #(
     parameter NUM_CHANNELS = 16
 ) (
     input  wire                      clk,
+    input  wire                      rst_n,
     input  wire                      scan_en,
+    input  wire [NUM_CHANNELS/2-1:0] accept,
     input  wire [NUM_CHANNELS/2-1:0] shift,
     input  wire [NUM_CHANNELS/2-1:0] select,
     input  wire [15:0]               sample_i,
@@ -12,7 +14,8 @@ module cal_delay_line #(
     output reg  [15:0]               prev_i,
     output reg  [15:0]               prev_q,
     output reg  [15:0]               older_i,
-    output reg  [15:0]               older_q
+    output reg  [15:0]               older_q,
+    output wire [NUM_CHANNELS/2-1:0] full
 );
 
     localparam SLOTS = NUM_CHANNELS / 2;
@@ -20,7 +23,7 @@ module cal_delay_line #(
     wire [64*SLOTS-1:0] taps;
 
     // Two past samples per channel
-    // Every accepted sample enters its channel's line from the P0 input
+    // A sample of a live channel enters its channel's line from the P0 input
     // register at the edge that loads the P1 operands, so the operands still
     // take the old taps and need no forwarding.
     genvar slot;
@@ -42,7 +45,22 @@ module cal_delay_line #(
                 older <= prev;
             end
 
-            assign taps[64*slot +: 64] = {older, prev};
+            // Count loaded samples in a row
+            // The count saturates at two and is kept as a thermometer code,
+            // bit 0 for x1 and bit 1 for x2. A sample that skips the line clears it.
+            reg [1:0] count;
+
+            always @(posedge clk) begin
+                if (!rst_n) begin
+                    count <= 2'b00;
+                end else if (accept[slot]) begin
+                    count <= {count[0] & shift[slot], shift[slot]};
+                end
+            end
+
+            // Take missing samples as zero
+            assign taps[64*slot +: 64] = {older & {32{count[1]}}, prev & {32{count[0]}}};
+            assign full[slot] = count[1];
         end
     endgenerate
 
diff --git a/rtl/cal_lane.v b/rtl/cal_lane.v
index 8c75ebc..c17b414 100644
--- a/rtl/cal_lane.v
+++ b/rtl/cal_lane.v
@@ -14,6 +14,7 @@ module cal_lane #(
     input  wire [NUM_CHANNELS/2-1:0] slot_p0,
     input  wire [NUM_CHANNELS/2-1:0] select,
     input  wire [5:0]                enable,
+    input  wire [NUM_CHANNELS/2-1:0] accept,
     input  wire [NUM_CHANNELS/2-1:0] shift,
     input  wire                      corr_load,
     input  wire                      sum_load,
@@ -42,7 +43,8 @@ module cal_lane #(
     output wire                      rec_valid,
     output wire [2:0]                rec_slot,
     output wire [4:0]                rec_seq,
-    output wire [127:0]              rec_data
+    output wire [127:0]              rec_data,
+    output reg  [NUM_CHANNELS/2-1:0] fill_event
 );
 
     // P0 input registers
@@ -59,12 +61,15 @@ module cal_lane #(
     wire [15:0] prev_q;
     wire [15:0] older_i;
     wire [15:0] older_q;
+    wire [NUM_CHANNELS/2-1:0] line_full;
 
     cal_delay_line #(
         .NUM_CHANNELS (NUM_CHANNELS)
     ) u_delay (
         .clk      (clk),
+        .rst_n    (rst_n),
         .scan_en  (scan_en),
+        .accept   (accept),
         .shift    (shift),
         .select   (select),
         .sample_i (sample_i),
@@ -72,7 +77,8 @@ module cal_lane #(
         .prev_i   (prev_i),
         .prev_q   (prev_q),
         .older_i  (older_i),
-        .older_q  (older_q)
+        .older_q  (older_q),
+        .full     (line_full)
     );
 
     // Coefficient sets
@@ -151,6 +157,25 @@ module cal_lane #(
         gen_tag <= {gen_tag[4:1], gen_p0};
     end
 
+    // Fill of each sample, P1 to P5
+    // An enabled sample is fill-marked when its line held fewer than two
+    // loaded samples. The select is the P0 slot whenever the operands load.
+    wire [NUM_CHANNELS/2-1:0] fill_select = {NUM_CHANNELS/2{enable[0]}} & select & ~line_full;
+    reg  [5:1]                fill_tag;
+
+    always @(posedge clk) begin
+        fill_tag <= {fill_tag[4:1], |fill_select};
+    end
+
+    // Report fill-marked samples per slot
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            fill_event <= {NUM_CHANNELS/2{1'b0}};
+        end else begin
+            fill_event <= fill_select;
+        end
+    end
+
     // Zero invalid and disabled samples
     wire [15:0] out_i = enable[5] ? corrected_i : 16'd0;
     wire [15:0] out_q = enable[5] ? corrected_q : 16'd0;
@@ -199,6 +224,7 @@ module cal_lane #(
         .sample_i      (corrected_i[15:6]),
         .sample_q      (corrected_q[15:6]),
         .sample_gen    (gen_tag[5]),
+        .sample_fill   (fill_tag[5]),
         .sample_enable (enable[5]),
         .load          (corr_load),
         .sum_load      (sum_load),
diff --git a/rtl/cal_slot_ctrl.v b/rtl/cal_slot_ctrl.v
index 408a6ac..e4d9bfe 100644
--- a/rtl/cal_slot_ctrl.v
+++ b/rtl/cal_slot_ctrl.v
@@ -22,6 +22,8 @@ module cal_slot_ctrl #(
     output reg  [5:0]                lane0_enable,
     output reg  [5:0]                lane1_enable,
     output reg  [NUM_CHANNELS/2-1:0] delay_shift,
+    output reg  [NUM_CHANNELS/2-1:0] lane0_shift,
+    output reg  [NUM_CHANNELS/2-1:0] lane1_shift,
     output reg  [NUM_CHANNELS-1:0]   active_en,
     output reg                       cx_valid,
     output reg                       cx_first,
@@ -251,8 +253,8 @@ module cal_slot_ctrl #(
         end
     end
 
-    // Shift the delay lines with every accepted sample
-    // Both lanes shift in the P0 slot, enabled or not.
+    // Mark every accepted sample in the P0 slot
+    // The line counts step with it, whether the sample loads its line or not.
     always @(posedge clk) begin
         if (!rst_n) begin
             delay_shift <= {SLOTS{1'b0}};
@@ -261,6 +263,31 @@ module cal_slot_ctrl #(
         end
     end
 
+    // Live channels of the incoming sample
+    // A chirp round's slot-0 sample ignores ACTIVE_EN, since the enable that
+    // takes effect with it is CHAN_EN.
+    wire [NUM_CHANNELS-1:0] live = chan_en | (active_en & {NUM_CHANNELS{~chirp_start}});
+    wire [SLOTS-1:0]        lane0_live;
+    wire [SLOTS-1:0]        lane1_live;
+
+    generate
+        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_live
+            assign lane0_live[slot] = live[2 * slot];
+            assign lane1_live[slot] = live[2 * slot + 1];
+        end
+    endgenerate
+
+    // Shift the delay lines of live channels
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            lane0_shift <= {SLOTS{1'b0}};
+            lane1_shift <= {SLOTS{1'b0}};
+        end else begin
+            lane0_shift <= {SLOTS{rx_valid}} & slot_next & lane0_live;
+            lane1_shift <= {SLOTS{rx_valid}} & slot_next & lane1_live;
+        end
+    end
+
     // Round tags, one register group per stage
     // A tag changes only with a round. Each stage loads it from the round's
     // first sample and holds it for the rest of the round.
