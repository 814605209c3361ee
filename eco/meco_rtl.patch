diff -ru a/rtl/hiu_regs.sv b/rtl/hiu_regs.sv
--- a/rtl/hiu_regs.sv
+++ b/rtl/hiu_regs.sv
@@ -109,7 +109,7 @@
   logic [ADDR_W-1:0] limit_q [RANGE_COUNT];
   logic [RANGE_COUNT-1:0] enable_q;
   logic [HOSTS-1:0] irq_status;
-  logic [8:0] irq_enable;
+  logic [9:0] irq_enable;
   logic [HOSTS-1:0] status_clear;
   logic log_not_empty;
 
@@ -339,9 +339,9 @@
     end else begin
       irq_status <= (irq_status & ~status_clear) | isolation_event;
       if (write_access && irq_enable_hit) begin
-        irq_enable <= bridge_wdata[8:0];
+        irq_enable <= bridge_wdata[9:0];
       end
-      irq_core <= |({log_not_empty, irq_status} & irq_enable);
+      irq_core <= |({log_overflow, log_not_empty, irq_status} & irq_enable);
     end
   end
 
@@ -435,9 +435,9 @@
       read_data[2:0] = 3'(RANGES_PER_HOST);
       read_data[15:8] = 8'(HOSTS);
     end else if (irq_status_hit) begin
-      read_data[8:0] = {log_not_empty, irq_status};
+      read_data[9:0] = {log_overflow, log_not_empty, irq_status};
     end else if (irq_enable_hit) begin
-      read_data[8:0] = irq_enable;
+      read_data[9:0] = irq_enable;
     end else if (log_status_hit) begin
       read_data[4:0] = log_count;
       read_data[8] = log_overflow;
