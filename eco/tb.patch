diff --git a/tb/bedstraw_pde_tb.sv b/tb/bedstraw_pde_tb.sv
index e53b181..f30d16c 100644
--- a/tb/bedstraw_pde_tb.sv
+++ b/tb/bedstraw_pde_tb.sv
@@ -24,6 +24,9 @@ module bedstraw_pde_tb;
   localparam real FMT_PERIOD_NS    = 10.0;
   localparam real RESET_HOLD_NS    = 160.0;
 
+  // Cases of the changed revision, from the reference model with BRANCH_SHIFT
+  localparam string CASE_DIR       = "tests/cases/eco/";
+
   // Write-pointer synchronization, FIFO read and the output flop, in clk_fmt
   // cycles, on top of the core latency limit.
   localparam int  PORT_FMT_CYCLES  = 5;
@@ -1076,6 +1079,16 @@ module bedstraw_pde_tb;
         sink_mode      = SINK_RANDOM;
         ready_percent  = 70;
       end
+      "branch_shift": begin
+        case_name      = "branch_shift";
+        gap_percent    = 20;
+        gap_max        = 4;
+        sink_mode      = SINK_RANDOM;
+        ready_percent  = 70;
+        stall_permille = 10;
+        stall_max      = 60;
+        fmt_drift      = 1'b1;
+      end
       "reset_sweep": begin
         case_name      = "random";
         iterations     = 12;
@@ -1157,8 +1170,8 @@ module bedstraw_pde_tb;
     void'($value$plusargs("words=%d", word_limit));
     void'($value$plusargs("iterations=%d", iterations));
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
-    in_path  = {"tests/cases/", case_name, ".in.hex"};
-    exp_path = {"tests/cases/", case_name, ".exp.hex"};
+    in_path  = {CASE_DIR, case_name, ".in.hex"};
+    exp_path = {CASE_DIR, case_name, ".exp.hex"};
     void'($value$plusargs("in=%s", in_path));
     void'($value$plusargs("exp=%s", exp_path));
     for (int i = 0; i < 8; i++) begin
