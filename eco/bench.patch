diff --git a/tb/abeam_cal_tb.sv b/tb/abeam_cal_tb.sv
index 5f1afa6..d06ec15 100644
--- a/tb/abeam_cal_tb.sv
+++ b/tb/abeam_cal_tb.sv
@@ -134,7 +134,7 @@ module abeam_cal_tb;
   );
 
   // case files
-  logic [31:0] meta [0:8];
+  logic [31:0] meta [0:9];
   logic [67:0] stim [0:STIM_MAX-1];
   logic [127:0] ops [0:OPS_MAX-1];
   logic [99:0] expect_cx [0:CX_MAX-1];
@@ -150,6 +150,7 @@ module abeam_cal_tb;
   int window_first;
   int window_last;
   int part_start;
+  int fill_from;
   int served_from;
 
   // core reset schedule, by stim line
@@ -223,7 +224,9 @@ module abeam_cal_tb;
   endfunction
 
   // Name the findings that a check covers, from the stim line that it belongs to. The
-  // second part of a case (from meta line 8) covers a finding of its own.
+  // second part of a case (from meta line 8) covers a finding of its own, and so do the
+  // zero fill checks at its end (from meta line 9), every access to ZERO_FILL and every
+  // read of ID.
   function automatic string finding_of(string what, logic [15:0] addr, logic [7:0] kind, bit chirp_start,
                                        int cycle);
     bit history;
@@ -236,6 +239,9 @@ module abeam_cal_tb;
     table_word = addr >= 16'h1000 && addr <= 16'h13FC;
     op = what == "op";
     second = part_start > 0 && cycle >= part_start && what != "pn";
+    if ((fill_from > 0 && cycle >= fill_from && what != "pn") || (op && addr == 16'h0040)
+        || (op && addr == 16'h0000 && (kind == OP_READ || kind == OP_READ_EITHER)))
+      return "DR-16";
     if (test_name == "workload" && op && (state || addr == 16'h0024 || addr == 16'h0028))
       return "DR-6";
     if (test_name == "chirp" && second)
@@ -274,11 +280,16 @@ module abeam_cal_tb;
       return {"DR-5 (generation of a dump's last records), DR-7 (slot 0 of a chirp takes the new set) and ",
               "DR-12 (a restarted estimator and a re-enabled channel measure against the live set)"};
     if (name == "enable")
-      return {"DR-3 (channel enables change mid-dump and during a pass) and DR-14 (a channel enabled ",
-              "again filters with the samples that arrived while it was disabled)"};
+      return {"DR-3 (channel enables change mid-dump and during a pass), DR-14 (a channel enabled ",
+              "again filters with the samples that arrived while it was disabled) and DR-16 (a channel ",
+              "enabled less than two samples before its chirp filters with zeros)"};
     if (name == "gaps")
-      return {"DR-2 (code steps on rounds), DR-9 (early chip at CODE_LAG 0, late at 255) and DR-11 ",
-              "(settling rounds after a stream pause)"};
+      return {"DR-2 (code steps on rounds), DR-9 (early chip at CODE_LAG 0, late at 255), DR-11 ",
+              "(settling rounds after a stream pause) and DR-16 (enables written in a pause)"};
+    if (name == "ahb")
+      return "DR-16 (ZERO_FILL and the register map revision)";
+    if (name == "reset_both")
+      return "DR-16 (zero fill after a core reset and with an enable waiting)";
     if (name == "limits")
       return "DR-1 (phase wraps, never saturates)";
     if (name == "reset_fabric")
@@ -294,9 +305,11 @@ module abeam_cal_tb;
     if (name == "chirp")
       return "DR-5 DR-7 DR-12";
     if (name == "enable")
-      return "DR-3 DR-14";
+      return "DR-3 DR-14 DR-16";
     if (name == "gaps")
-      return "DR-2 DR-9 DR-11";
+      return "DR-2 DR-9 DR-11 DR-16";
+    if (name == "ahb" || name == "reset_both")
+      return "DR-16";
     if (name == "limits")
       return "DR-1";
     if (name == "reset_fabric")
@@ -1081,8 +1094,9 @@ module abeam_cal_tb;
       $display("MISMATCH identify: ID read ended %s", outcome_name(outcome));
       return;
     end
-    if (rdata[31:8] !== 24'hCA1B01) begin
-      $display("MISMATCH identify: ID reads %08h, expected CA1B01nn", rdata);
+    // Take both register map revisions here, since only the cases check the revision.
+    if (rdata[31:8] !== 24'hCA1B01 && rdata[31:8] !== 24'hCA1B02) begin
+      $display("MISMATCH identify: ID reads %08h, expected CA1B01nn or CA1B02nn", rdata);
       return;
     end
     design_channels = int'(rdata[7:0]);
@@ -1107,13 +1121,15 @@ module abeam_cal_tb;
   task automatic load_case(output bit ok);
     int handle;
     ok = 1'b0;
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {"build/eco/src/tests/cases/", test_name};
     handle = $fopen({case_dir, "/meta.hex"}, "r");
     if (handle == 0) begin
       $display("MISMATCH case files: %s/meta.hex not found", case_dir);
       return;
     end
     $fclose(handle);
+    foreach (meta[index])
+      meta[index] = 32'h0;
     $readmemh({case_dir, "/meta.hex"}, meta);
     stim_count = int'(meta[0]);
     op_count = int'(meta[1]);
@@ -1124,6 +1140,7 @@ module abeam_cal_tb;
     window_first = int'(meta[6]);
     window_last = int'(meta[7]);
     part_start = int'(meta[8]);
+    fill_from = int'(meta[9]);
     if (stim_count > STIM_MAX || op_count > OPS_MAX || cx_count > CX_MAX || pn_count > PN_MAX || stim_count < 1) begin
       $display("MISMATCH case files: counts %0d stim, %0d ops, %0d cx, %0d pn exceed the bench's %0d/%0d/%0d/%0d",
                stim_count, op_count, cx_count, pn_count, STIM_MAX, OPS_MAX, CX_MAX, PN_MAX);
@@ -1144,6 +1161,8 @@ module abeam_cal_tb;
              test_name, stim_count, op_count, cx_count, pn_count, case_channels);
     if (part_start > 0)
       $display("case %s: second part from line %0d", test_name, part_start);
+    if (fill_from > 0)
+      $display("case %s: zero fill checks from line %0d", test_name, fill_from);
     ok = 1'b1;
   endtask
 
@@ -1304,6 +1323,7 @@ module abeam_cal_tb;
     ops_stuck = 1'b0;
     run_failed = 1'b0;
     part_start = 0;
+    fill_from = 0;
     served_from = 32'h7FFF_FFFF;
     cx_index = 0;
     pn_index = 0;
