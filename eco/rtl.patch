diff --git a/rtl/bedstraw_pde.sv b/rtl/bedstraw_pde.sv
index 49f5ba9..c517579 100644
--- a/rtl/bedstraw_pde.sv
+++ b/rtl/bedstraw_pde.sv
@@ -405,6 +405,7 @@ module bedstraw_pde #(
     .clk       (clk_core),
     .rst_n     (rst_path_sync_n),
     .scan_en   (scan_en),
+    .rst_cfg_n (rst_core_sync_n),
     .in_valid  (rotated_valid),
     .t11       (rotated_t11),
     .t22r      (rotated_t22),
diff --git a/rtl/bpde_solver.sv b/rtl/bpde_solver.sv
index ba8533b..84bcb0f 100644
--- a/rtl/bpde_solver.sv
+++ b/rtl/bpde_solver.sv
@@ -12,6 +12,7 @@ module bpde_solver #(
   input  logic               clk,
   input  logic               rst_n,
   input  logic               scan_en,
+  input  logic               rst_cfg_n,
   input  logic               in_valid,
   input  logic signed [15:0] t11,
   input  logic signed [17:0] t22r,
@@ -22,10 +23,9 @@ module bpde_solver #(
   input  logic        [7:0]  thr_low,
   input  logic        [7:0]  thr_high,
   input  logic        [7:0]  out_scale,
-  // Configuration bus reserved for the later branch rule
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic               cfg_write,
   input  logic        [7:0]  cfg_addr,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        [15:0] cfg_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic               out_valid,
@@ -201,30 +201,49 @@ module bpde_solver #(
   );
 
   logic signed [19:0] c0_1;
-  // Read only by the later branch rule, which compares c0 with shifted tp.
-  // Kept through synthesis so that the change adds no flops here.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic signed [19:0] tp_1;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic signed [19:0] tp_1;
 
   always_ff @(posedge clk_discriminant) begin
     c0_1 <= 20'(t11_0) - 20'(t22_0) - 20'(t33_0) + (20'(a_signed) <<< 1);
     tp_1 <= 20'(t11_0) + 20'(t22_0) + 20'(t33_0);
   end
 
+  // ==========================================================================
+  // Branch threshold shift
+  // ==========================================================================
+
+  localparam logic [7:0] ADDR_BRANCH_SHIFT = 8'h03;
+
+  // The write arrives only after the pipeline has drained, as for the other
+  // registers. The core reset alone clears it, so a formatter reset keeps it.
+  logic       write_shift;
+  logic [2:0] branch_shift;
+
+  assign write_shift = cfg_write && cfg_addr == ADDR_BRANCH_SHIFT;
+
+  always_ff @(posedge clk or negedge rst_cfg_n) begin
+    if (!rst_cfg_n) begin
+      branch_shift <= 3'd7;
+    end else if (write_shift) begin
+      branch_shift <= cfg_data[2:0];
+    end
+  end
+
   // ==========================================================================
   // Stage 2: branch decision
   // ==========================================================================
 
-  // Kept alone in its stage, so that the later rule's shifter and comparator
-  // fit beside it
-  logic surface_2;
+  // tp is never negative, so the arithmetic shift equals the plain one
+  logic signed [19:0] tp_shifted;
+  logic               surface_2;
+
+  assign tp_shifted = tp_1 >>> branch_shift;
 
-  // Left on the free-running clock, because the later rule's configuration
-  // flops join its clock leaf and load while the pipeline is drained
+  // Left on the free-running clock, because the branch shift flops join its
+  // clock leaf and load while the pipeline is drained
   always_ff @(posedge clk) begin
     if (stage[2]) begin
-      surface_2 <= c0_1 > 0;
+      surface_2 <= c0_1 > tp_shifted;
     end
   end
 
