diff -ru a/tb/hiu_tb.sv b/tb/hiu_tb.sv
--- a/tb/hiu_tb.sv
+++ b/tb/hiu_tb.sv
@@ -302,6 +302,7 @@
   bit error_every;
   int error_completions;
   int cpl_next;
+  bit completions_in_order;
   bit mem_busy [INDICES];
   int mem_due [INDICES];
   int mem_kind [INDICES];
@@ -399,6 +400,7 @@
     for (int host = 0; host < HOSTS; host++) rejections_max[host] = 0;
     core_gate_open = 1;
     cpl_next = -1;
+    completions_in_order = 0;
     focus_host = 0;
     check_occupancy = 0;
     occupancy_max = 0;
@@ -948,7 +950,7 @@
     if (!rst_mem_n && mem_low_edges > reset_grace(0)) mem_started = 1;
   end
 
-  // Next completion, in any order among those due
+  // Next completion, in any order among those due, or the oldest due one
   function automatic int pick_completion();
     int candidates [$];
     foreach (mem_list[position]) begin
@@ -958,7 +960,7 @@
       if (hold_hosts[host] && release_credits[host] == 0 && index != cpl_next) continue;
       if (error_host == host && error_kind >= 0 && mem_kind[index] != error_kind) continue;
       candidates.push_back(index);
-      if (candidates.size() >= 6) break;
+      if (completions_in_order || candidates.size() >= 6) break;
     end
     if (candidates.size() == 0) return -1;
     return candidates[$urandom_range(candidates.size() - 1)];
diff -ru a/tb/hiu_tb_pkg.sv b/tb/hiu_tb_pkg.sv
--- a/tb/hiu_tb_pkg.sv
+++ b/tb/hiu_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam int QUEUE_PER_HOST = 16;
   localparam int LOG_DEPTH = 16;
   localparam int MAX_RANGES = 4;
-  localparam int REJECT_CREDITS = 4;
+  localparam int REJECT_CREDITS = 8;
 
   // Time bounds
   localparam int WALK_LIMIT_CYCLES = 135;
diff -ru a/tb/hiu_tb_tests.svh b/tb/hiu_tb_tests.svh
--- a/tb/hiu_tb_tests.svh
+++ b/tb/hiu_tb_tests.svh
@@ -633,9 +633,85 @@
 
     free_sweeps(6);
     check_log("entry freeing");
+    one_host_phase();
     finish_run();
   endtask
 
+  // Count the east port transfers of exactly this many clk_mem edges
+  task automatic measure_mem_edges(int edges);
+    @(posedge clk_mem);
+    #0.05;
+    measure_edges = 0;
+    measure_requests = 0;
+    measure_writes = 0;
+    measuring = 1;
+    repeat (edges) @(posedge clk_mem);
+    #0.05;
+    measuring = 0;
+    if (measure_edges != edges)
+      phase_fail($sformatf("window counted %0d clk_mem edges, expected %0d", measure_edges, edges));
+  endtask
+
+  // Host 0 offers on one stream in every core cycle, with its ready bit high or low, so that no cycle with the bit
+  // high goes unused. A write window counts write lines, a read window every request.
+  task automatic one_host_window(int stream, string figure);
+    string label = stream == STREAM_REQ ? "host 0 alone on Req" : "host 0 alone on RwD";
+    string unit = "requests";
+    int beats_before;
+    int beats;
+    int count;
+    int per_kcycle;
+    if (stream == STREAM_RWD) unit = "write lines";
+
+    // Offer on one stream and let the queues settle
+    if (stream == STREAM_REQ) start_traffic(8'h01, 8'h00);
+    else start_traffic(8'h00, 8'h01);
+    core_wait(2000);
+
+    // Count over 1000 clk_mem cycles
+    beats_before = stream == STREAM_REQ ? transfers_req[0] : transfers_rwd[0];
+    measure_mem_edges(1000);
+    beats = (stream == STREAM_REQ ? transfers_req[0] : transfers_rwd[0]) - beats_before;
+    count = stream == STREAM_REQ ? measure_requests : measure_writes;
+    per_kcycle = count * 1000 / measure_edges;
+    $display("[%0.1f ns] %s: %0d beats at the west port, %0d %s at the east port in %0d clk_mem cycles", $realtime,
+             label, beats, count, unit, measure_edges);
+    $display("FIGURE %s %0d", figure, per_kcycle);
+    if (per_kcycle < 1000)
+      phase_fail($sformatf("%s is %0d, short of one request per clk_mem cycle (1000)", figure, per_kcycle));
+
+    stop_traffic();
+    drain(label);
+  endtask
+
+  // Single-host throughput after the workload, from a fresh reset
+  task automatic one_host_phase();
+    int workload_read_percent = read_percent;
+    restart_run("the single-host phase");
+    begin_phase("one host alone: host 0 reads on Req, then writes on RwD");
+    program_range(0, 0, '0, '1, 1);
+
+    // Set up memory and the west driver. The model offers a completion after the edge at which it falls due, so a
+    // latency of 23 lets it transfer on the 24th clk_mem edge after its request.
+    latency_min = 23;
+    latency_max = 23;
+    completions_in_order = 1;
+    offer_blind = 1;
+    read_percent = 100;
+
+    one_host_window(STREAM_REQ, "one_host_requests_per_kcycle");
+    one_host_window(STREAM_RWD, "one_host_write_lines_per_kcycle");
+
+    // Restore the workload settings
+    latency_min = 30;
+    latency_max = 34;
+    completions_in_order = 0;
+    offer_blind = 0;
+    read_percent = workload_read_percent;
+    check_log(phase_name);
+    end_phase();
+  endtask
+
   // ------------------------------------------------------------------------------------------------------------
   // Runs 2 to 4: isolation by each event, with the walk length
 
