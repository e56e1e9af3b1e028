diff -ru a/rtl/bearing_prach.sv b/rtl/bearing_prach.sv
--- a/rtl/bearing_prach.sv	2026-12-21 14:22:20.584215445 +0000
+++ b/rtl/bearing_prach.sv	2026-12-21 14:22:20.697800492 +0000
@@ -36,7 +36,7 @@
   logic rst_core_sync_n;
   logic rst_east_n;
 
-  logic [41:0] shadow_config;
+  logic [42:0] shadow_config;
   logic shadow_good;
   logic update_toggle;
   logic [55:0] status_snapshot;
diff -ru a/rtl/bp_control.sv b/rtl/bp_control.sv
--- a/rtl/bp_control.sv	2026-12-21 14:22:20.584310643 +0000
+++ b/rtl/bp_control.sv	2026-12-21 14:22:20.700589212 +0000
@@ -5,7 +5,7 @@
   input  logic        rst_n,
   input  logic        rst_ring_sync_n,
   input  logic        test_mode,
-  input  logic [41:0] shadow_config,
+  input  logic [42:0] shadow_config,
   input  logic        shadow_good,
   input  logic        update_toggle,
   output logic [55:0] status_snapshot,
@@ -39,6 +39,7 @@
   logic [3:0] strobes_ignored;
   logic [3:0] reports_dropped;
   logic [2:0] ready_count;
+  logic       cfg_status_page;
   logic       config_clk;
   logic       snapshot_clk;
 
@@ -102,12 +103,14 @@
       cfg_code      <= 13'd0;
       cfg_enable    <= 1'b0;
       cfg_exclusions <= 16'd0;
+      cfg_status_page <= 1'b0;
     end else if (request && shadow_good) begin
       cfg_threshold <= shadow_config[7:0];
       cfg_segments  <= shadow_config[11:8];
       cfg_code      <= shadow_config[24:12];
       cfg_enable    <= shadow_config[25];
       cfg_exclusions <= shadow_config[41:26];
+      cfg_status_page <= shadow_config[42];
     end
   end
 
@@ -134,12 +137,16 @@
 
   // The load keeps its condition, because test_mode opens the gate on every
   // edge and the snapshot must not change while it crosses.
+  // Page 1 puts the exclusions over the counter's low bits and the sweep's
+  // high bits.
   always_ff @(posedge snapshot_clk) begin
     if (snapshot_load) begin
       status_snapshot <= {reports_dropped,
                           strobes_ignored,
-                          searches_completed,
-                          longest_sweep,
+                          searches_completed[6:5],
+                          cfg_status_page ? cfg_exclusions
+                                          : {searches_completed[4:0], longest_sweep[13:3]},
+                          longest_sweep[2:0],
                           busy,
                           cfg_enable,
                           cfg_code,
diff -ru a/rtl/bp_ring.sv b/rtl/bp_ring.sv
--- a/rtl/bp_ring.sv	2026-12-21 14:22:20.584272311 +0000
+++ b/rtl/bp_ring.sv	2026-12-21 14:22:20.698748887 +0000
@@ -7,7 +7,7 @@
   input  logic        ring_si,
   input  logic        ring_update,
   output logic        ring_so,
-  output logic [41:0] shadow_config,
+  output logic [42:0] shadow_config,
   output logic        shadow_good,
   output logic        update_toggle,
   input  logic [55:0] status_snapshot,
@@ -147,7 +147,7 @@
   // ring reset has begun, so a reset must not change them while they cross.
   always_ff @(posedge clk) begin
     if (update_edge && frame_good) begin
-      shadow_config <= shift_reg[49:8];
+      shadow_config <= shift_reg[50:8];
     end
   end
 
