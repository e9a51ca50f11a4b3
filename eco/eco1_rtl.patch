--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -85,6 +85,7 @@
   logic                   core_loaded;
   logic                   core_up;
   logic [7:0]             drop_gray;
+  logic [7:0]             late_gray;
 
   // PIXEL INPUT
   logic                   credit_return;
@@ -410,6 +411,7 @@
     .core_loaded      (core_loaded),
     .core_up          (core_up),
     .drop_gray        (drop_gray),
+    .late_gray        (late_gray),
     .cfg_valid        (cfg_valid),
     .cfg_next_sel     (cfg_next_sel),
     .cfg_enable       (cfg_enable),
@@ -447,7 +449,8 @@
     .core_loaded (core_loaded),
     .core_valid  (cfg_valid),
     .core_up     (core_up),
-    .drop_gray   (drop_gray)
+    .drop_gray   (drop_gray),
+    .late_gray   (late_gray)
   );
 
   // SCAN
--- a/rtl/dmu_apb.sv
+++ b/rtl/dmu_apb.sv
@@ -35,7 +35,8 @@
   input  logic                        core_loaded,
   input  logic                        core_valid,
   input  logic                        core_up,
-  input  logic [7:0]                  drop_gray
+  input  logic [7:0]                  drop_gray,
+  input  logic [7:0]                  late_gray
 );
 
   localparam int P = NUM_PLANES;
@@ -65,6 +66,7 @@
   logic       valid_sync;
   logic       core_up_sync;
   logic [7:0] drop_gray_sync;
+  logic [7:0] late_gray_sync;
 
   dmu_sync u_commit_ack_sync (
     .clk   (pclk),
@@ -119,13 +121,27 @@
     );
   end
 
-  // DROP COUNT FROM GRAY
+  for (genvar i = 0; i < 8; i++) begin : g_late_sync
+    dmu_sync u_sync (
+      .clk   (pclk),
+      .rst_n (rst_n_local),
+      .in    (late_gray[i]),
+      .out   (late_gray_sync[i])
+    );
+  end
+
+  // COUNTS FROM GRAY
   logic [7:0] drop_count;
+  logic [7:0] late_count;
 
   for (genvar i = 0; i < 8; i++) begin : g_drop_count
     assign drop_count[i] = ^drop_gray_sync[7:i];
   end
 
+  for (genvar i = 0; i < 8; i++) begin : g_late_count
+    assign late_count[i] = ^late_gray_sync[7:i];
+  end
+
   // ACCESS PHASES
   logic write_access;
   logic setup_phase;
@@ -293,6 +309,7 @@
       end
       ADDR_DROP_COUNT: begin
         read_value[7:0] = drop_count;
+        read_value[15:8] = late_count;
       end
       default: begin
         mapped = 1'b0;
--- a/rtl/dmu_cdc.sv
+++ b/rtl/dmu_cdc.sv
@@ -37,6 +37,7 @@
   output logic                             core_loaded,
   output logic                             core_up,
   output logic [7:0]                       drop_gray,
+  output logic [7:0]                       late_gray,
 
   // CONFIGURATION COPIES
   output logic                             cfg_valid,
@@ -186,6 +187,23 @@
     end
   end
 
+  // LATE COUNT
+  // A late line sets one or both late events in the same cycle and counts once.
+  logic [7:0] late_count;
+  logic [7:0] late_next;
+
+  assign late_next = late_count + 8'(ev_row_late | ev_weights_late);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_local) begin
+      late_count <= '0;
+      late_gray <= '0;
+    end else begin
+      late_count <= late_next;
+      late_gray <= late_next ^ (late_next >> 1);
+    end
+  end
+
   // CORE UP
   always_ff @(posedge clk) begin
     if (!rst_n_local) begin
