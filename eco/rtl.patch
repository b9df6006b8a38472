--- a/rtl/bpu.v
+++ b/rtl/bpu.v
@@ -125,7 +125,7 @@
         .cfg_hold        (ring_cfg_hold)
     );
 
-    // CTRL bits 7:3 are reserved and read by nothing in the core
+    // CTRL bits 7:4 are reserved and read by nothing in the core
     bpu_sync #(.WIDTH(12), .RESET_VALUE({4'd8, 8'b0000_0111})) u_cfg_sync (
         .clk   (clk),
         .rst_n (core_rst_n),
@@ -652,6 +652,7 @@
         .upd_credit     (upd_credit),
         .ready          (ready),
         .cfg_hold       (cfg_hold),
+        .cfg_alloc_off  (cfg_ctrl[3]),
         .f0_valid       (f0_valid),
         .f0_bank        (f0_pc[5]),
         .wr_valid       (wr_valid),
--- a/rtl/bpu_ring.v
+++ b/rtl/bpu_ring.v
@@ -27,7 +27,7 @@
   localparam [3:0] ADDRESS_SCRATCH = 4'd3;
 
   localparam [23:0] ID_PREFIX = 24'h4D4250;
-  localparam [7:0]  REVISION  = 8'h11;
+  localparam [7:0]  REVISION  = 8'h12;
 
   reg  [44:0] entry0_q;
   reg  [44:0] entry1_q;
--- a/rtl/bpu_tap.v
+++ b/rtl/bpu_tap.v
@@ -40,7 +40,7 @@
   localparam [3:0] MBIST_STATUS = 4'b1001;
 
   localparam [27:0] IDCODE_FIXED = 28'hBD0_0A1F;
-  localparam [3:0]  VERSION      = 4'h2;
+  localparam [3:0]  VERSION      = 4'h3;
 
   (* fsm_encoding = "none" *)
   reg  [3:0]  state_q;
--- a/rtl/bpu_update.v
+++ b/rtl/bpu_update.v
@@ -26,6 +26,7 @@
 
     input              ready,
     input      [3:0]   cfg_hold,
+    input              cfg_alloc_off,
     input              f0_valid,
     input              f0_bank,
 
@@ -127,6 +128,9 @@
         end
     endgenerate
 
+    // Allocation enable of both slots
+    wire alloc_on = ~cfg_alloc_off;
+
     // New table halves, slot by slot
     wire [203:0] new_raw;
     wire [11:0]  half_changes;
@@ -163,8 +167,9 @@
             wire no_free = free == 6'b0;
 
             // Allocation gate
-            // A kept AND with its second input on a tie-high cell, so that a
-            // later release can gate allocation by a change of metal alone.
+            // The second input is CTRL bit 3 inverted, wired in metal in place
+            // of the tie-high. The tie-high stays as an open instance, so that
+            // the netlist keeps every cell of the base layers.
             wire alloc_condition = wrong & (provider != 3'd6);
             wire alloc_tie;
             wire alloc_enable;
@@ -177,7 +182,7 @@
             (* keep *)
             AND2x2_ASAP7_75t_L u_alloc_gate (
                 .A (alloc_condition),
-                .B (alloc_tie),
+                .B (alloc_on),
                 .Y (alloc_enable)
             );
 
