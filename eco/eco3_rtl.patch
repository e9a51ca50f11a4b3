--- a/rtl/dmu_apb.sv
+++ b/rtl/dmu_apb.sv
@@ -156,6 +156,7 @@
   logic [P-1:0][9:0]   shadow_level;
   logic [P-2:0][15:0]  shadow_recip;
   logic [4:0]          irq_enable;
+  logic                irq_enable_loaded;     // IRQ_ENABLE[8], LOADED as a source
 
   always_ff @(posedge pclk) begin
     if (!rst_n_local) begin
@@ -165,6 +166,7 @@
       shadow_level <= '0;
       shadow_recip <= '0;
       irq_enable <= '0;
+      irq_enable_loaded <= 1'b0;
     end else if (write_access) begin
       if (apb_paddr == ADDR_CTRL) begin
         ctrl_enable <= apb_pwdata[0];
@@ -177,6 +179,7 @@
       end
       if (apb_paddr == ADDR_IRQ_ENABLE) begin
         irq_enable <= apb_pwdata[4:0];
+        irq_enable_loaded <= apb_pwdata[8];
       end
       for (int p = 0; p < P; p++) begin
         if (apb_paddr == ADDR_LEVEL + 12'(4 * p)) begin
@@ -306,6 +309,7 @@
       end
       ADDR_IRQ_ENABLE: begin
         read_value[4:0] = irq_enable;
+        read_value[8] = irq_enable_loaded;
       end
       ADDR_DROP_COUNT: begin
         read_value[7:0] = drop_count;
@@ -343,7 +347,7 @@
       if (setup_phase) begin
         apb_prdata <= read_value;
       end
-      irq <= (flags_sync & irq_enable) != 5'b0;
+      irq <= (flags_sync & irq_enable) != 5'b0 || (loaded_sync && irq_enable_loaded);
     end
   end
 
