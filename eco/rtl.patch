diff -ru a/rtl/hiu.sv b/rtl/hiu.sv
--- a/rtl/hiu.sv
+++ b/rtl/hiu.sv
@@ -238,6 +238,7 @@
   logic [HOSTS*RANGES_PER_HOST-1:0]        range_enable;
   logic [HOSTS-1:0]                        release_request;
   logic [HOSTS-1:0]                        release_allowed;
+  logic [HOSTS-1:0]                        isolate_request;
   logic [HOSTS*4-1:0]                      host_cause;
   logic [HOSTS*7-1:0]                      host_open;
   logic [HOSTS-1:0]                        isolation_event;
@@ -272,6 +273,7 @@
     .range_enable    (range_enable),
     .release_request (release_request),
     .release_allowed (release_allowed),
+    .isolate_request (isolate_request),
     .host_isolated   (host_isolated),
     .host_cause      (host_cause),
     .host_open       (host_open),
@@ -479,6 +481,7 @@
     .poison_valid     (poison_valid),
     .poison_host      (poison_host),
     .memory_error     (memory_error_core),
+    .isolate_request  (isolate_request),
     .release_request  (release_request),
     .release_allowed  (release_allowed),
     .host_open        (host_open),
diff -ru a/rtl/hiu_containment.sv b/rtl/hiu_containment.sv
--- a/rtl/hiu_containment.sv
+++ b/rtl/hiu_containment.sv
@@ -13,6 +13,7 @@
   input  logic                poison_valid,
   input  logic [2:0]          poison_host,
   input  logic [HOSTS-1:0]    memory_error,
+  input  logic [HOSTS-1:0]    isolate_request,
 
   // Release from the registers
   input  logic [HOSTS-1:0]    release_request,
@@ -128,6 +129,10 @@
     always_comb begin
       isolate[host] = 1'b0;
       isolate_cause[host] = CAUSE_NONE;
+      if (isolate_request[host]) begin
+        isolate[host] = 1'b1;
+        isolate_cause[host] = CAUSE_REGISTER;
+      end
       if (memory_error[host] && !memory_error_seen[host]) begin
         isolate[host] = 1'b1;
         isolate_cause[host] = CAUSE_MEMORY_ERROR;
diff -ru a/rtl/hiu_pkg.sv b/rtl/hiu_pkg.sv
--- a/rtl/hiu_pkg.sv
+++ b/rtl/hiu_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [3:0] CAUSE_POISON = 4'd3;
   localparam logic [3:0] CAUSE_VIRAL = 4'd4;
   localparam logic [3:0] CAUSE_MEMORY_ERROR = 4'd5;
+  localparam logic [3:0] CAUSE_REGISTER = 4'd6;
 
   // Request kinds, equal to the memory opcodes
   localparam logic [1:0] KIND_READ = 2'd0;
diff -ru a/rtl/hiu_regs.sv b/rtl/hiu_regs.sv
--- a/rtl/hiu_regs.sv
+++ b/rtl/hiu_regs.sv
@@ -3,6 +3,7 @@
 module hiu_regs
   import hiu_pkg::HOSTS, hiu_pkg::ADDR_W, hiu_pkg::TAG_W;
   import hiu_pkg::CAUSE_RANGE, hiu_pkg::CAUSE_POISON, hiu_pkg::CAUSE_VIRAL, hiu_pkg::CAUSE_MEMORY_ERROR;
+  import hiu_pkg::CAUSE_REGISTER;
 #(
   parameter int RANGES_PER_HOST = hiu_pkg::RANGES_PER_HOST
 ) (
@@ -27,6 +28,7 @@
   output logic [HOSTS*RANGES_PER_HOST-1:0]        range_enable,
   output logic [HOSTS-1:0]                       release_request,
   input  logic [HOSTS-1:0]                       release_allowed,
+  output logic [HOSTS-1:0]                       isolate_request,
   input  logic [HOSTS-1:0]                       host_isolated,
   input  logic [HOSTS*4-1:0]                     host_cause,
   input  logic [HOSTS*7-1:0]                     host_open,
@@ -101,6 +103,8 @@
 
   // Register state
   logic write_access;
+  logic isolate_write;
+  logic state_conflict;
   logic [ADDR_W-1:0] base_q [RANGE_COUNT];
   logic [ADDR_W-1:0] limit_q [RANGE_COUNT];
   logic [RANGE_COUNT-1:0] enable_q;
@@ -116,11 +120,11 @@
   logic [4:0] log_count;
   logic log_overflow;
   log_entry_t log_head;
-  log_entry_t candidate [3];
-  logic [2:0] candidate_valid;
-  logic [2:0] candidate_kept;
-  logic [1:0] candidate_slot [3];
-  logic [1:0] append_count;
+  log_entry_t candidate [4];
+  logic [3:0] candidate_valid;
+  logic [3:0] candidate_kept;
+  logic [1:0] candidate_slot [4];
+  logic [2:0] append_count;
   logic log_dropped;
   logic log_pop;
   logic overflow_clear;
@@ -226,7 +230,7 @@
       end
     end else if (access_start) begin
       access_applied <= 1'b1;
-      response_error <= decode_error;
+      response_error <= decode_error | state_conflict;
       response_data <= (bridge_write || decode_error) ? '0 : read_data;
     end else if (access_applied) begin
       access_applied <= 1'b0;
@@ -266,6 +270,10 @@
 
   assign write_access = access_start & bridge_write;
 
+  // Refuse a state write that asks for both release and isolation
+  assign state_conflict = bridge_write && host_state_hit && bridge_wdata[31] && bridge_wdata[30];
+  assign isolate_write = write_access && host_state_hit && bridge_wdata[30] && !bridge_wdata[31];
+
   // Hold the address ranges
   for (genvar host = 0; host < HOSTS; host++) begin : g_host
     for (genvar range = 0; range < RANGES_PER_HOST; range++) begin : g_range
@@ -306,12 +314,20 @@
       release_request <= '0;
     end else begin
       release_request <= '0;
-      if (write_access && host_state_hit && bridge_wdata[31]) begin
+      if (write_access && host_state_hit && bridge_wdata[31] && !bridge_wdata[30]) begin
         release_request[host_index] <= 1'b1;
       end
     end
   end
 
+  // Isolate the host in the cycle the write is applied
+  always_comb begin
+    isolate_request = '0;
+    if (isolate_write) begin
+      isolate_request[host_index] = 1'b1;
+    end
+  end
+
   assign status_clear = (write_access && irq_status_hit) ? bridge_wdata[HOSTS-1:0] : '0;
 
   // Set and clear the interrupt status
@@ -343,21 +359,23 @@
   assign candidate[1] = '{cause: CAUSE_VIRAL, host: log_viral_host, tag: '0, addr: '0};
   assign candidate_valid[2] = log_memerr_valid;
   assign candidate[2] = '{cause: CAUSE_MEMORY_ERROR, host: log_memerr_host, tag: log_memerr_tag, addr: ADDR_W'(log_memerr_addr)};
+  assign candidate_valid[3] = isolate_write;
+  assign candidate[3] = '{cause: CAUSE_REGISTER, host: host_index, tag: '0, addr: '0};
 
   // A pop in the same cycle frees its entry before the new ones are counted.
   assign free_entries = 5'(LOG_DEPTH) - log_count + {4'd0, log_pop};
 
   // Place each event or drop it
   always_comb begin
-    append_count = 2'd0;
+    append_count = 3'd0;
     log_dropped = 1'b0;
     candidate_kept = '0;
-    for (int source = 0; source < 3; source++) begin
-      candidate_slot[source] = append_count;
+    for (int source = 0; source < 4; source++) begin
+      candidate_slot[source] = 2'(append_count);
       if (candidate_valid[source]) begin
         if (5'(append_count) < free_entries) begin
           candidate_kept[source] = 1'b1;
-          append_count = append_count + 2'd1;
+          append_count = append_count + 3'd1;
         end else begin
           log_dropped = 1'b1;
         end
@@ -367,7 +385,7 @@
 
   // Store kept entries
   always_ff @(posedge clk_core) begin
-    for (int source = 0; source < 3; source++) begin
+    for (int source = 0; source < 4; source++) begin
       if (!core_rst && candidate_kept[source]) begin
         log_entries[log_write_ptr + 4'(candidate_slot[source])] <= candidate[source];
       end
