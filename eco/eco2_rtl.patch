diff -ru a/rtl/hiu.sv b/rtl/hiu.sv
--- a/rtl/hiu.sv
+++ b/rtl/hiu.sv
@@ -297,7 +297,7 @@
   logic               memory_down;
   logic [HOSTS*5-1:0] queue_count;
   logic [HOSTS*7-1:0] line_count;
-  logic [HOSTS*3-1:0] reject_count;
+  logic [HOSTS*4-1:0] reject_count;
   logic [2:0]         tracker_pick_host;
   logic               tracker_pick_exclude;
   logic [5:0]         tracker_pick_slot;
diff -ru a/rtl/hiu_containment.sv b/rtl/hiu_containment.sv
--- a/rtl/hiu_containment.sv
+++ b/rtl/hiu_containment.sv
@@ -19,7 +19,7 @@
   input  logic [HOSTS-1:0]    release_request,
   output logic [HOSTS-1:0]    release_allowed,
   input  logic [HOSTS*7-1:0]  host_open,
-  input  logic [HOSTS*3-1:0]  reject_count,
+  input  logic [HOSTS*4-1:0]  reject_count,
 
   // Isolation state
   output logic [HOSTS-1:0]    host_isolated,
@@ -211,7 +211,7 @@
                                  & (host_open[host*7 +: 7] == 7'd0)
                                  & (poison_pending == 7'd0)
                                  & (poison_added_late == 3'd0)
-                                 & (reject_count[host*3 +: 3] == 3'd0)
+                                 & (reject_count[host*4 +: 4] == 4'd0)
                                  & ~walk_pending[host]
                                  & ~memory_error[host]
                                  & ~(walk_active & walk_host == host[2:0]);
diff -ru a/rtl/hiu_ingress.sv b/rtl/hiu_ingress.sv
--- a/rtl/hiu_ingress.sv
+++ b/rtl/hiu_ingress.sv
@@ -55,7 +55,7 @@
   input  logic [HOSTS*7-1:0]                      host_open,
   input  logic [HOSTS*5-1:0]                      queue_count,
   input  logic [HOSTS*7-1:0]                      line_count,
-  input  logic [HOSTS*3-1:0]                      reject_count,
+  input  logic [HOSTS*4-1:0]                      reject_count,
 
   // Commit in C2
   output logic [2:0]                              tracker_pick_host,
@@ -420,12 +420,12 @@
 
     assign tracker_used = {1'b0, host_open[host*7 +: 7]} + {4'd0, in_flight[host]} + {5'd0, pending};
     assign queue_used = {1'b0, queue_count[host*5 +: 5]} + {2'd0, in_flight[host]} + {3'd0, pending};
-    assign reject_used = {2'd0, reject_count[host*3 +: 3]} + {1'b0, in_flight[host]} + {2'd0, pending};
+    assign reject_used = {1'b0, reject_count[host*4 +: 4]} + {1'b0, in_flight[host]} + {2'd0, pending};
     assign lines_used = {1'b0, line_count[host*7 +: 7]} + {4'd0, writes_in_flight[host]}
                       + {6'd0, writes_pending};
 
-    assign two_free = (tracker_used <= 8'd62) & (queue_used <= 6'd14) & (reject_used <= 5'd2);
-    assign one_free = (tracker_used <= 8'd63) & (queue_used <= 6'd15) & (reject_used <= 5'd3);
+    assign two_free = (tracker_used <= 8'd62) & (queue_used <= 6'd14) & (reject_used <= 5'd6);
+    assign one_free = (tracker_used <= 8'd63) & (queue_used <= 6'd15) & (reject_used <= 5'd7);
 
     // Use a reserved line first, then the shared pool
     assign line_free = (lines_used <= 8'd7) | (shared_lines <= 7'd60);
diff -ru a/rtl/hiu_mem_issue.sv b/rtl/hiu_mem_issue.sv
--- a/rtl/hiu_mem_issue.sv
+++ b/rtl/hiu_mem_issue.sv
@@ -179,7 +179,10 @@
     end
   end
 
-  assign mem_up = ~stop & ~stale & ~pointer_rst;
+  // Register the flag, so that its synchronizer in the core takes one flop's output
+  always_ff @(posedge clk) begin
+    mem_up <= ~stop & ~stale & ~pointer_rst;
+  end
 
   // Never return more completions than requests
   always_ff @(posedge clk) begin
diff -ru a/rtl/hiu_merger.sv b/rtl/hiu_merger.sv
--- a/rtl/hiu_merger.sv
+++ b/rtl/hiu_merger.sv
@@ -51,7 +51,7 @@
   input  logic [2:0]              reject_host,
   input  logic                    reject_read,
   input  logic [TAG_W-1:0]        reject_tag,
-  output logic [HOSTS*3-1:0]      reject_count,
+  output logic [HOSTS*4-1:0]      reject_count,
 
   // Entries freed by a transfer
   output logic                    ndr_free_valid,
@@ -99,11 +99,11 @@
   logic [5:0]         reject_done_host;
 
   for (genvar host = 0; host < HOSTS; host++) begin : g_reject
-    logic [TAG_W:0] storage [4];
-    logic [1:0]     write_pointer;
-    logic [1:0]     read_pointer;
-    logic [2:0]     stored;
-    logic [2:0]     count;
+    logic [TAG_W:0] storage [8];
+    logic [2:0]     write_pointer;
+    logic [2:0]     read_pointer;
+    logic [3:0]     stored;
+    logic [3:0]     count;
     logic           push;
     logic [1:0]     returned;
 
@@ -117,17 +117,17 @@
 
     always_ff @(posedge clk) begin
       if (rst) begin
-        write_pointer <= 2'd0;
-        read_pointer <= 2'd0;
-        stored <= 3'd0;
+        write_pointer <= 3'd0;
+        read_pointer <= 3'd0;
+        stored <= 4'd0;
       end else begin
-        write_pointer <= write_pointer + {1'b0, push};
-        read_pointer <= read_pointer + {1'b0, reject_pop[host]};
-        stored <= stored + {2'd0, push} - {2'd0, reject_pop[host]};
+        write_pointer <= write_pointer + {2'd0, push};
+        read_pointer <= read_pointer + {2'd0, reject_pop[host]};
+        stored <= stored + {3'd0, push} - {3'd0, reject_pop[host]};
       end
     end
 
-    assign reject_head_valid[host] = (stored != 3'd0);
+    assign reject_head_valid[host] = (stored != 4'd0);
     assign {reject_head_read[host], reject_head_tag[host]} = storage[read_pointer];
 
     // Hold a credit until the header has transferred
@@ -142,19 +142,19 @@
 
     always_ff @(posedge clk) begin
       if (rst) begin
-        count <= 3'd0;
+        count <= 4'd0;
       end else begin
-        count <= count + {2'd0, push} - {1'b0, returned};
+        count <= count + {3'd0, push} - {2'd0, returned};
       end
     end
 
-    assign reject_count[host*3 +: 3] = count;
+    assign reject_count[host*4 +: 4] = count;
 
-    // Never take more than four rejections of one host
+    // Never take more than eight rejections of one host
     always_ff @(posedge clk) begin
       if (!rst) begin
-        assert (!(push && stored == 3'd4));
-        assert (count <= 3'd4);
+        assert (!(push && stored == 4'd8));
+        assert (count <= 4'd8);
       end
     end
   end
