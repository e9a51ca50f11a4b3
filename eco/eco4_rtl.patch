--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -397,6 +397,7 @@ module dmu
     .ev_parity        (ev_parity),
     .ev_malformed     (ev_malformed),
     .ev_dropped       (ev_dropped),
+    .presetn          (presetn),
     .xfer_enable      (xfer_enable),
     .xfer_width       (xfer_width),
     .xfer_height      (xfer_height),
--- a/rtl/dmu_cdc.sv
+++ b/rtl/dmu_cdc.sv
@@ -19,6 +19,7 @@ module dmu_cdc
   input  logic                             ev_dropped,
 
   // CONFIGURATION TRANSFER (pclk domain)
+  input  logic                             presetn,
   input  logic                             xfer_enable,
   input  logic [11:0]                      xfer_width,
   input  logic [11:0]                      xfer_height,
@@ -70,6 +71,20 @@ module dmu_cdc
     .out   (commit_req_sync)
   );
 
+  // An APB reset returns the transfer register to its reset values, so no set is taken
+  // while the port is low, from two edges after it falls until two edges after it rises.
+  logic apb_up;
+  logic commit_live;
+
+  dmu_sync u_apb_up_sync (
+    .clk   (clk),
+    .rst_n (rst_n_local),
+    .in    (presetn),
+    .out   (apb_up)
+  );
+
+  assign commit_live = commit_req_sync && apb_up;
+
   dmu_sync u_clear_req_sync (
     .clk   (clk),
     .rst_n (rst_n_local),
@@ -109,7 +124,7 @@ module dmu_cdc
   // The spare copy is written only when no beat from stage 0 on still reads it.
   assign target_busy = (s0_valid && s0_sel == target)
                     || (stage_valid & ~(stage_sel ^ {DEPTH{target}})) != '0;
-  assign load = commit_req_sync && !commit_ack && !pending && !target_busy;
+  assign load = commit_live && !commit_ack && !pending && !target_busy;
 
   always_ff @(posedge clk) begin
     if (!rst_n_local) begin
@@ -129,7 +144,7 @@ module dmu_cdc
       if (load) begin
         cfg_valid <= 1'b1;
       end
-      if (!commit_req_sync) begin
+      if (!commit_live) begin
         commit_ack <= 1'b0;
       end else if (load) begin
         commit_ack <= 1'b1;
