diff --git a/tb/abeam_cal_tb.sv b/tb/abeam_cal_tb.sv
index d06ec15..571f764 100644
--- a/tb/abeam_cal_tb.sv
+++ b/tb/abeam_cal_tb.sv
@@ -26,6 +26,7 @@ module abeam_cal_tb;
   localparam logic [7:0] OP_POLL = 8'h0B;
   localparam logic [7:0] OP_END = 8'h0C;
   localparam logic [7:0] OP_SERVED_CUT = 8'h0D;
+  localparam logic [7:0] OP_IRQ = 8'h0E;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -226,7 +227,7 @@ module abeam_cal_tb;
   // Name the findings that a check covers, from the stim line that it belongs to. The
   // second part of a case (from meta line 8) covers a finding of its own, and so do the
   // zero fill checks at its end (from meta line 9), every access to ZERO_FILL and every
-  // read of ID.
+  // read of ID. The fill_irq run covers DR-18 in every check, irq included.
   function automatic string finding_of(string what, logic [15:0] addr, logic [7:0] kind, bit chirp_start,
                                        int cycle);
     bit history;
@@ -239,6 +240,10 @@ module abeam_cal_tb;
     table_word = addr >= 16'h1000 && addr <= 16'h13FC;
     op = what == "op";
     second = part_start > 0 && cycle >= part_start && what != "pn";
+    if (test_name == "fill_irq")
+      return "DR-18";
+    if (what == "irq")
+      return "";
     if ((fill_from > 0 && cycle >= fill_from && what != "pn") || (op && addr == 16'h0040)
         || (op && addr == 16'h0000 && (kind == OP_READ || kind == OP_READ_EITHER)))
       return "DR-16";
@@ -290,6 +295,9 @@ module abeam_cal_tb;
       return "DR-16 (ZERO_FILL and the register map revision)";
     if (name == "reset_both")
       return "DR-16 (zero fill after a core reset and with an enable waiting)";
+    if (name == "fill_irq")
+      return {"DR-18 (IRQ_STATUS bit 4 set by fill marks over W1C clears, its enable on irq through ",
+              "both resets, and register map revision 03)"};
     if (name == "limits")
       return "DR-1 (phase wraps, never saturates)";
     if (name == "reset_fabric")
@@ -310,6 +318,8 @@ module abeam_cal_tb;
       return "DR-2 DR-9 DR-11 DR-16";
     if (name == "ahb" || name == "reset_both")
       return "DR-16";
+    if (name == "fill_irq")
+      return "DR-18";
     if (name == "limits")
       return "DR-1";
     if (name == "reset_fabric")
@@ -509,13 +519,13 @@ module abeam_cal_tb;
                                     int start_cycle);
     if (addr == 16'h001C) begin
       if (outcome == OKAY) begin
-        irq_enable = int'(value[3:0]);
+        irq_enable = int'(value[4:0]);
         irq_settle_until = hcycle + 6;
       end else if (write) begin
         irq_enable = -1;
       end
     end else if (addr == 16'h0018 && !write && outcome == OKAY && irq_enable > 0
-                 && start_cycle > irq_settle_until && (value[3:0] & irq_enable[3:0]) != 4'h0) begin
+                 && start_cycle > irq_settle_until && (value[4:0] & irq_enable[4:0]) != 5'h00) begin
       irq_expected = 1'b1;
       irq_deadline = hcycle + 5;
     end
@@ -602,6 +612,10 @@ module abeam_cal_tb;
 
     case (kind)
       OP_WRITE, OP_WRITE_ERROR, OP_WRITE_EITHER: begin
+        // Hold the irq checks while an IRQ_ENABLE write is in flight, since the core
+        // takes it some cycles before the response ends.
+        if (addr == 16'h001C)
+          irq_settle_until = hcycle + WAIT_LIMIT;
         ahb_transfer(1'b1, addr, 3'b010, data, -1, rdata, outcome, edges);
         note_irq_registers(1'b1, addr, data, outcome, start_cycle);
         if (kind == OP_WRITE_EITHER) begin
@@ -709,6 +723,13 @@ module abeam_cal_tb;
           $display("note: %s, poll matched after %0d reads, %0d of them ERROR", where, reads, errors);
       end
 
+      // compare irq as the monitor sampled it in the last hclk cycle
+      OP_IRQ: begin
+        count_check(CHK_IRQ, finding);
+        if (sample_irq !== data[0])
+          report(CHK_IRQ, $sformatf("%s: irq %b, expected %b", where, sample_irq, data[0]), finding);
+      end
+
       default: begin
         count_check(CHK_OPS, "");
         report(CHK_OPS, $sformatf("%s: unknown kind", where), "");
@@ -743,6 +764,7 @@ module abeam_cal_tb;
   task automatic fabric_monitor();
     bit fabric_low;
     bit release_window;
+    string irq_finding;
     forever begin
       @(posedge hclk);
       hresetn_at_edge = hresetn;
@@ -817,20 +839,21 @@ module abeam_cal_tb;
         end
 
         // compare irq with the enables
+        irq_finding = finding_of("irq", 16'h0, 8'h00, 1'b0, line_index);
         if (irq_enable == 0 && hcycle > irq_settle_until) begin
-          count_check(CHK_IRQ, "");
+          count_check(CHK_IRQ, irq_finding);
           if (sample_irq !== 1'b0)
             report(CHK_IRQ, $sformatf("hclk cycle %0d (line %0d): irq high while IRQ_ENABLE is zero",
-                                      hcycle, line_index), "");
+                                      hcycle, line_index), irq_finding);
         end
         if (sample_irq === 1'b1)
           irq_seen = 1'b1;
         if (irq_expected && hcycle >= irq_deadline) begin
           irq_expected = 1'b0;
-          count_check(CHK_IRQ, "");
+          count_check(CHK_IRQ, irq_finding);
           if (!irq_seen)
             report(CHK_IRQ, $sformatf("hclk cycle %0d (line %0d): IRQ_STATUS read shows an enabled bit, irq stayed low",
-                                      hcycle, line_index), "");
+                                      hcycle, line_index), irq_finding);
         end
         if (!irq_expected)
           irq_seen = sample_irq === 1'b1;
@@ -1094,9 +1117,9 @@ module abeam_cal_tb;
       $display("MISMATCH identify: ID read ended %s", outcome_name(outcome));
       return;
     end
-    // Take both register map revisions here, since only the cases check the revision.
-    if (rdata[31:8] !== 24'hCA1B01 && rdata[31:8] !== 24'hCA1B02) begin
-      $display("MISMATCH identify: ID reads %08h, expected CA1B01nn or CA1B02nn", rdata);
+    // Take every register map revision here, since only the cases check the revision.
+    if (rdata[31:8] !== 24'hCA1B01 && rdata[31:8] !== 24'hCA1B02 && rdata[31:8] !== 24'hCA1B03) begin
+      $display("MISMATCH identify: ID reads %08h, expected CA1B01nn, CA1B02nn or CA1B03nn", rdata);
       return;
     end
     design_channels = int'(rdata[7:0]);
@@ -1121,7 +1144,7 @@ module abeam_cal_tb;
   task automatic load_case(output bit ok);
     int handle;
     ok = 1'b0;
-    case_dir = {"build/eco/src/tests/cases/", test_name};
+    case_dir = {"build/eco/patched/tests/cases/", test_name};
     handle = $fopen({case_dir, "/meta.hex"}, "r");
     if (handle == 0) begin
       $display("MISMATCH case files: %s/meta.hex not found", case_dir);
