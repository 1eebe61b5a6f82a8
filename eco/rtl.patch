--- a/rtl/cal_csr.v
+++ b/rtl/cal_csr.v
@@ -78,12 +78,13 @@
     localparam [3:0] REG_GENERATION = 4'd15;
 
     localparam [7:0]  CHANNELS = NUM_CHANNELS;
-    localparam [31:0] ID_VALUE = {16'hCA1B, 8'h02, CHANNELS};
+    localparam [31:0] ID_VALUE = {16'hCA1B, 8'h03, CHANNELS};
     localparam        FREE_BITS = 32 - NUM_CHANNELS;
 
     reg  [2:0]  control;
     reg  [3:0]  irq_enable;
-    reg  [3:0]  irq_status;
+    reg  [4:0]  irq_status;
+    reg         irq_enable_fill;
     reg  [NUM_CHANNELS-1:0] zero_fill;
     reg  [31:0] coef_set0;
     reg  [29:0] coef_set1;
@@ -199,8 +200,8 @@
             REG_CODE_LAG:   register_rdata = {24'd0, code_lag};
             REG_STATUS:     register_rdata = {14'd0, last_dump, 6'd0, est_parked, est_busy};
             REG_ACTIVE_EN:  register_rdata = {{FREE_BITS{1'b0}}, active_en};
-            REG_IRQ_STATUS: register_rdata = {28'd0, irq_status};
-            REG_IRQ_ENABLE: register_rdata = {28'd0, irq_enable};
+            REG_IRQ_STATUS: register_rdata = {27'd0, irq_status};
+            REG_IRQ_ENABLE: register_rdata = {27'd0, irq_enable_fill, irq_enable};
             REG_UPDATE_CYC: register_rdata = {16'd0, update_cycles};
             REG_MEAS_COUNT: register_rdata = {16'd0, meas_count};
             REG_PRED_COUNT: register_rdata = {16'd0, pred_count};
@@ -287,17 +288,27 @@
     end
 
     // Set the interrupt status on events; a clear in the same cycle loses
-    wire [3:0] irq_events = {ev_clamp, ev_overrun, ev_update_done, dump_done};
-    wire [3:0] irq_clear = write_irq_status ? bus_wdata[3:0] : 4'd0;
+    // Bit 4 is set in each cycle in which a fill-marked sample sets a ZERO_FILL bit.
+    wire [4:0] irq_events = {|ev_zero_fill, ev_clamp, ev_overrun, ev_update_done, dump_done};
+    wire [4:0] irq_clear = write_irq_status ? bus_wdata[4:0] : 5'd0;
+
+    // Keep the zero-fill interrupt's enable on the free clock
+    // It was added by a metal-only ECO, whose spare flops have no clock gate.
+    always @(posedge clk) begin
+        if (!rst_n)
+            irq_enable_fill <= 1'b0;
+        else if (write_irq_enable)
+            irq_enable_fill <= bus_wdata[4];
+    end
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            irq_status <= 4'd0;
+            irq_status <= 5'd0;
             irq_core <= 1'b0;
         end
         else begin
             irq_status <= irq_events | (irq_status & ~irq_clear);
-            irq_core <= |(irq_status & irq_enable);
+            irq_core <= |(irq_status & {irq_enable_fill, irq_enable});
         end
     end
 
