--- a/rtl/core_clock_mux.sv
+++ b/rtl/core_clock_mux.sv
@@ -63,6 +63,8 @@
   // constraints name.
   logic pll_gated;
   logic fab_gated;
+  logic pll_gated_n;
+  logic fab_gated_n;
   logic mission_clk;
 
   sg13g2_lgcp_1 u_pll_gate (
@@ -77,10 +79,24 @@
     .GCLK (fab_gated)
   );
 
-  sg13g2_or2_2 u_merge (
+  // The merge is a NAND of the inverted gated clocks rather than an OR,
+  // because the OR falls much later than it rises and shortens the low phase
+  // of the core clock. The inverters' size evens out the rise and fall
+  // delays of the whole clk_pll path.
+  sg13g2_inv_8 u_pll_invert (
     .A (pll_gated),
-    .B (fab_gated),
-    .X (mission_clk)
+    .Y (pll_gated_n)
+  );
+
+  sg13g2_inv_8 u_fab_invert (
+    .A (fab_gated),
+    .Y (fab_gated_n)
+  );
+
+  sg13g2_nand2_2 u_merge (
+    .A (pll_gated_n),
+    .B (fab_gated_n),
+    .Y (mission_clk)
   );
 
   sg13g2_mux2_2 u_test_mux (
