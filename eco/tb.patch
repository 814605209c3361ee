diff -ruN a/tb/hiu_ref_model.sv b/tb/hiu_ref_model.sv
--- a/tb/hiu_ref_model.sv	2026-12-20 21:10:10.006674032 +0000
+++ b/tb/hiu_ref_model.sv	2026-12-20 21:10:10.016397922 +0000
@@ -20,6 +20,13 @@
     bit isolated [HOSTS];
     int isolation_cause [HOSTS];
     bit release_pending [HOSTS];
+    int isolation_cause_other [HOSTS];
+
+    // Isolation by a HOST_STATE write, whose error edge lies in the span of the access
+    bit register_span [HOSTS];
+    bit register_settled [HOSTS];
+    realtime register_span_start [HOSTS];
+    int walk_cycles_early [HOSTS];
 
     // Interrupt state
     logic [7:0] irq_host_status;
@@ -112,7 +119,9 @@
         range_unstable[host] = 0;
         isolated[host] = 0;
         isolation_cause[host] = 0;
+        isolation_cause_other[host] = 0;
         release_pending[host] = 0;
+        register_span[host] = 0;
         clear_walk(host);
       end
       irq_host_status = '0;
@@ -137,6 +146,7 @@
       walk_last_time[host] = 0;
       walk_ended[host] = 0;
       walk_cycles[host] = -1;
+      walk_cycles_early[host] = -1;
       walk_done[host] = 0;
     endfunction
 
@@ -239,7 +249,7 @@
 
     // Error log
     function void log_push(int cause, int other_cause, int host, logic [15:0] tag, logic [45:0] addr,
-                           realtime now, bit optional);
+                           realtime now, bit optional, realtime latest = 0);
       log_entry_t entry;
 
       // With the log full, an event close in time to the last one logged may have taken its place
@@ -258,6 +268,7 @@
       entry.tag = tag;
       entry.addr = addr;
       entry.event_time = now;
+      entry.latest_time = latest > now ? latest : now;
       entry.optional = optional;
 
       // Keep the entries in order of their events
@@ -288,10 +299,10 @@
                                host, tag, addr));
         return;
       end
-      limit = log_expected[log_expected.size() - 1].event_time + window;
+      limit = log_expected[log_expected.size() - 1].latest_time + window;
       foreach (log_expected[position])
         if (!log_expected[position].optional) begin
-          limit = log_expected[position].event_time + window;
+          limit = log_expected[position].latest_time + window;
           break;
         end
       foreach (log_expected[position]) begin
@@ -324,6 +335,7 @@
       logic [8:0] status;
       int required;
       if (!irq_enable_known) return -1;
+      for (int host = 0; host < HOSTS; host++) if (register_span[host] && !register_settled[host]) return -1;
       required = log_required();
       status = {1'b0, irq_host_status};
       if ((status & irq_enable) != 0) return 1;
@@ -397,20 +409,87 @@
         walk_cycles[host] = int'($ceil((walk_last_time[host] - isolation_time[host]) / core_period - 0.001));
       else
         walk_cycles[host] = -1;
+      if (walk_poisoned[host] && isolation_cause[host] == CAUSE_REGISTER) begin
+        walk_cycles_early[host] =
+          int'($ceil((walk_last_time[host] - register_span_start[host]) / core_period - 0.001));
+        if (walk_cycles[host] < 0) walk_cycles[host] = 0;
+      end
     endfunction
 
     function void release_host(int host);
       isolated[host] = 0;
       isolation_cause[host] = 0;
+      isolation_cause_other[host] = 0;
+      register_span[host] = 0;
       clear_walk(host);
     endfunction
 
     // Viral report sampled at a core edge
     function void viral(int host, realtime now, longint core_cycle, int mem_edge, int low_count);
       log_push(CAUSE_VIRAL, 0, host, '0, '0, now, 0);
+      if (register_span[host]) settle_span(host, CAUSE_VIRAL, now, low_count);
       isolate(host, CAUSE_VIRAL, now, core_cycle, mem_edge, low_count, 0);
     endfunction
 
+    // The access phase of an isolating HOST_STATE write is sampled. Until it ends, beats of the host may go either
+    // way, completions may still be answered clean and the window is not yet judged.
+    function void register_isolation_begin(int host, realtime now, longint core_cycle, int mem_edge, int low_count,
+                                           realtime latest);
+      log_push(CAUSE_REGISTER, 0, host, '0, '0, now, 0, latest);
+      if (isolated[host]) return;
+      isolate(host, CAUSE_REGISTER, now, core_cycle, mem_edge, low_count, 0);
+      register_span[host] = 1;
+      register_settled[host] = 0;
+      register_span_start[host] = now;
+      window_pending[host] = 0;
+      window_last_edge[host] = -1;
+      accept_window_end[host] = latest;
+      isolation_time[host] = latest;
+    endfunction
+
+    // The write completed: its error edge was the latest core edge before now at the latest
+    function void register_isolation_end(int host, realtime now, int low_count);
+      foreach (log_expected[position])
+        if (log_expected[position].cause == CAUSE_REGISTER && log_expected[position].host == host &&
+            log_expected[position].latest_time > now)
+          log_expected[position].latest_time = now;
+      if (!register_span[host]) return;
+      register_span[host] = 0;
+      if (register_settled[host]) return;
+      isolation_time[host] = now;
+      accept_window_end[host] = now;
+      window_pending[host] = 1;
+      window_low_snapshot[host] = low_count;
+      if (walk_done[host]) finish_walk(host);
+    endfunction
+
+    // A viral report or a poisoned write of the host within the span isolates it for certain, and either cause
+    // may be kept
+    function void settle_span(int host, int cause, realtime now, int low_count);
+      if (!register_span[host] || register_settled[host]) return;
+      register_settled[host] = 1;
+      isolation_cause_other[host] = cause;
+      isolation_time[host] = now;
+      accept_window_end[host] = now - 0.01;
+      window_pending[host] = 1;
+      window_low_snapshot[host] = low_count;
+    endfunction
+
+    // An APB reset cut the write off. The design shows whether it took effect, and the host was idle.
+    function void register_isolation_abandoned(int host, bit took_effect, realtime now, int low_count);
+      if (!register_span[host]) return;
+      if (took_effect) begin
+        register_isolation_end(host, now, low_count);
+        return;
+      end
+      for (int position = log_expected.size() - 1; position >= 0; position--)
+        if (log_expected[position].cause == CAUSE_REGISTER && log_expected[position].host == host &&
+            log_expected[position].event_time == register_span_start[host])
+          log_expected.delete(position);
+      irq_host_status[host] = 0;
+      release_host(host);
+    endfunction
+
     // M2S beat that transferred at a core edge
     function hiu_request m2s_beat(int stream, int host, logic [3:0] opcode, logic [15:0] tag, logic [45:0] addr,
                                   logic [511:0] data, bit poison, longint core_cycle, realtime now,
@@ -440,6 +519,7 @@
         request.may_reject = 1;
         request.reject_cause = CAUSE_POISON;
         log_push(CAUSE_POISON, 0, host, tag, addr, now, 0);
+        if (register_span[host]) settle_span(host, CAUSE_POISON, now, low_count);
         if (!isolated[host]) begin
           request.walk_member = 1;
           isolate(host, CAUSE_POISON, now, core_cycle, mem_edge, low_count, 0);
@@ -703,6 +783,7 @@
       end
       if (error) begin
         log_push(CAUSE_MEMORY, 0, host, request.tag, {6'd0, request.addr[39:0]}, now + MEMORY_LOG_CROSSING_NS, 0);
+        if (register_span[host] && !register_settled[host]) isolation_cause_other[host] = CAUSE_MEMORY;
         isolate(host, CAUSE_MEMORY, now, core_cycle, mem_edge, low_count, 1);
       end
     endfunction
@@ -794,6 +875,15 @@
       endcase
     endfunction
 
+    // HOST_STATE may keep another cause when a second event met an isolating write within its span
+    function logic [31:0] other_read(logic [11:0] addr, logic [31:0] expected);
+      int host;
+      if (addr < 12'h100 || addr >= 12'h500 || (addr - 12'h100) % 12'h80 != 0) return expected;
+      host = (addr - 12'h100) / 12'h80;
+      if (!isolated[host] || isolation_cause_other[host] == 0) return expected;
+      return {expected[31:8], 4'(isolation_cause_other[host]), expected[3:0]};
+    endfunction
+
     function bit is_range_register(logic [11:0] addr, output int host);
       int offset;
       host = 0;
diff -ruN a/tb/hiu_tb.sv b/tb/hiu_tb.sv
--- a/tb/hiu_tb.sv	2026-12-20 21:10:10.006848649 +0000
+++ b/tb/hiu_tb.sv	2026-12-20 21:10:10.017483790 +0000
@@ -345,6 +345,9 @@
   int irq_history [8];
   int irq_quiet;
   bit irq_write_in_flight;
+  int span_host;
+  realtime span_begin_time;
+  realtime span_end_time;
 
   // Initial values, so that random start states of the bench never matter
   initial begin
@@ -457,6 +460,9 @@
     apb_started = 0;
     irq_quiet = 8;
     irq_write_in_flight = 0;
+    span_host = -1;
+    span_begin_time = 0;
+    span_end_time = 0;
     for (int position = 0; position < 8; position++) irq_history[position] = -1;
     error_count = 0;
   end
@@ -978,6 +984,7 @@
   always @(posedge pclk) begin : apb_monitor
     int expected;
     bit stable;
+    int isolating;
 
     if (!apb_presetn) begin
       pclk_low_edges++;
@@ -997,15 +1004,26 @@
 
     if (!apb_presetn && pclk_low_edges > reset_grace(0)) apb_started = 1;
 
-    // Access phase
+    // Access phase, and the span in which an isolating write takes effect
     if (apb_state == 2 && apb_psel && apb_penable) begin
       apb_access_edges++;
+      isolating = apb_op_write && !core_in_reset ? isolating_host(apb_op_addr, apb_op_wdata) : -1;
+      if (apb_access_edges == 1 && isolating >= 0) begin
+        span_host = isolating;
+        span_begin_time = $realtime;
+        model.register_isolation_begin(span_host, $realtime, core_cycle, mem_edge, mem_ready_low_count,
+                                       $realtime + (APB_READY_LIMIT + 1) * pclk_period);
+      end
       if (apb_pready) begin
         apb_completed = 1;
         apb_op_rdata = apb_prdata;
         apb_op_error = apb_pslverr;
         if (apb_access_edges > apb_wait_max) apb_wait_max = apb_access_edges;
         if (apb_op_write && !apb_pslverr && !core_in_reset) model.register_written(apb_op_addr, apb_op_wdata);
+        if (!apb_pslverr && isolating >= 0) begin
+          span_end_time = $realtime;
+          model.register_isolation_end(span_host, $realtime, mem_ready_low_count);
+        end
       end
       else if (apb_access_edges == APB_READY_LIMIT + 1)
         report_error($sformatf("apb_pready still low %0d pclk cycles into the access phase to 0x%03h",
@@ -1031,6 +1049,12 @@
       report_error($sformatf("scan_out is 0x%02h in functional operation", scan_out));
   end
 
+  // Host of a HOST_STATE write with bit 30 alone of the two top bits
+  function automatic int isolating_host(logic [11:0] addr, logic [31:0] data);
+    if (addr < 12'h100 || addr >= 12'h500 || (addr - 12'h100) % 12'h80 != 0 || !data[30] || data[31]) return -1;
+    return (addr - 12'h100) / 12'h80;
+  endfunction
+
   always @(negedge pclk) begin : apb_driver
     if (!apb_presetn) begin
       if (apb_state != 0) begin
diff -ruN a/tb/hiu_tb_pkg.sv b/tb/hiu_tb_pkg.sv
--- a/tb/hiu_tb_pkg.sv	2026-12-20 21:10:10.007340120 +0000
+++ b/tb/hiu_tb_pkg.sv	2026-12-20 21:10:10.017978254 +0000
@@ -69,6 +69,7 @@
   localparam int CAUSE_POISON = 3;
   localparam int CAUSE_VIRAL = 4;
   localparam int CAUSE_MEMORY = 5;
+  localparam int CAUSE_REGISTER = 6;
 
   // Streams and request kinds, the kind being the memory opcode
   localparam int STREAM_REQ = 0;
@@ -172,6 +173,7 @@
     logic [15:0] tag;
     logic [45:0] addr;
     realtime event_time;
+    realtime latest_time;
     bit optional;
   } log_entry_t;
 
diff -ruN a/tb/hiu_tb_tests.svh b/tb/hiu_tb_tests.svh
--- a/tb/hiu_tb_tests.svh	2026-12-20 21:10:10.005505177 +0000
+++ b/tb/hiu_tb_tests.svh	2026-12-20 21:10:23.262504356 +0000
@@ -2,6 +2,8 @@
 
   int walk_worst;
   int walk_measured;
+  int register_walk_worst = -1;
+  int register_walk_measured = 0;
   int ranges_per_host;
 
   // Waits that end just after a rising edge, away from the drivers and monitors
@@ -103,7 +105,7 @@
                              expected_error));
     else if (error && data != 0)
       report_error($sformatf("APB read of 0x%03h with pslverr returned 0x%08h, expected 0", addr, data));
-    else if (known && data != expected)
+    else if (known && data != expected && data != model.other_read(addr, expected))
       report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
   endtask
 
@@ -405,6 +407,7 @@
 
   task automatic finish_verdict();
     if (walk_measured > 0) $display("FIGURE uncontended_walk_cycles %0d", walk_worst);
+    if (register_walk_measured > 0) $display("FIGURE uncontended_walk_cycles_register %0d", register_walk_worst);
     if (error_count == 0) $display("BENCH PASS");
     else begin
       $display("BENCH FAIL (%0d errors)", error_count);
@@ -759,6 +762,7 @@
       release_late(host, 1);
       check_log($sformatf("release of host %0d", host));
     end
+    isolate_register_phases();
     finish_run();
   endtask
 
@@ -1600,6 +1604,7 @@
     program_default_ranges();
     start_traffic(8'hFF, 8'hFF);
     core_wait(300);
+    reset_register_phases();
     finish_run();
   endtask
 
@@ -2561,6 +2566,683 @@
   endtask
 
   // ------------------------------------------------------------------------------------------------------------
+  // Runs 13 and 14: isolation by a HOST_STATE write
+
+  localparam logic [31:0] ISOLATE = 32'h4000_0000;
+
+  bit isolating_write_running = 0;
+  bit isolating_write_aborted = 0;
+  bit isolating_write_error = 0;
+
+  task automatic isolate_by_register(int host, logic [31:0] data = ISOLATE);
+    apb_write(host_state_addr(host), data);
+    $display("[%0.1f ns] host %0d isolated by HOST_STATE write 0x%08h, span %0.1f to %0.1f ns", $realtime, host,
+             data, span_begin_time, span_end_time);
+  endtask
+
+  // Start an isolating write in the background and return once its access phase has been sampled. An
+  // expect_error of -1 takes either outcome.
+  task automatic start_isolating_write(int host, int expect_error = 0, bit wait_span = 1);
+    realtime previous = span_begin_time;
+    int waited = 0;
+    isolating_write_running = 1;
+    isolating_write_aborted = 0;
+    fork
+      begin
+        logic [31:0] rdata;
+        bit error;
+        bit aborted;
+        apb_access(1, host_state_addr(host), ISOLATE, rdata, error, aborted);
+        isolating_write_error = error;
+        if (aborted) isolating_write_aborted = 1;
+        else if (expect_error >= 0 && error != expect_error)
+          phase_fail($sformatf("isolating write of host %0d ended with pslverr %0b, expected %0b", host, error,
+                               expect_error));
+        isolating_write_running = 0;
+      end
+    join_none
+    while (wait_span && span_begin_time == previous && waited < 200) begin
+      core_wait(1);
+      waited++;
+    end
+    if (wait_span && span_begin_time == previous)
+      phase_fail($sformatf("access phase of the write to host %0d never sampled", host));
+  endtask
+
+  task automatic finish_isolating_write();
+    int waited = 0;
+    while (isolating_write_running && waited < 400) begin
+      core_wait(1);
+      waited++;
+    end
+    if (isolating_write_running) phase_fail("isolating write never ended");
+    else if (isolating_write_aborted) $display("[%0.1f ns] isolating write abandoned", $realtime);
+    else if (isolating_write_error) $display("[%0.1f ns] isolating write ended with pslverr", $realtime);
+    else $display("[%0.1f ns] isolating write done, span %0.1f to %0.1f ns", $realtime, span_begin_time,
+                  span_end_time);
+  endtask
+
+  // Wait until apb_pready is up, in the last pclk cycle of the span
+  task automatic wait_span_end_near();
+    int waited = 0;
+    while (!apb_pready && isolating_write_running && waited < 400) begin
+      core_wait(1);
+      waited++;
+    end
+  endtask
+
+  // The figure counts from the end of the span, the latest core edge that can be the error edge
+  task automatic report_register_walk(int host, string label);
+    int cycles = model.walk_cycles[host];
+    $display("[%0.1f ns] walk of host %0d after %s: %0d core cycles from the end of the span, %0d from its start",
+             $realtime, host, label, cycles, model.walk_cycles_early[host]);
+    if (cycles < 0) begin
+      phase_fail($sformatf("walk of host %0d after %s gave no poisoned NDR", host, label));
+      return;
+    end
+    register_walk_measured++;
+    if (cycles > register_walk_worst) register_walk_worst = cycles;
+    if (cycles > WALK_LIMIT_CYCLES)
+      phase_fail($sformatf("walk of host %0d after %s took %0d core cycles, limit %0d", host, label, cycles,
+                           WALK_LIMIT_CYCLES));
+  endtask
+
+  // Beats of one host by the core edge at which they transferred
+  int watch_host = -1;
+  realtime watch_times [$];
+
+  always @(posedge clk_core) begin
+    #0.02;
+    if (watch_host >= 0 && req_taken && req_offer.host == watch_host) watch_times.push_back($realtime - 0.02);
+    if (watch_host >= 0 && rwd_taken && rwd_offer.host == watch_host) watch_times.push_back($realtime - 0.02);
+  end
+
+  // Count the watched beats before, within and after the span
+  task automatic count_watched(string label, output int early_beats, output int span_beats, output int late_beats);
+    int near = 0;
+    early_beats = 0;
+    span_beats = 0;
+    late_beats = 0;
+    foreach (watch_times[position])
+      if (watch_times[position] < span_begin_time) begin
+        early_beats++;
+        if (watch_times[position] >= span_begin_time - IN_FLIGHT_CYCLES * core_period) near++;
+      end
+      else if (watch_times[position] < span_end_time) span_beats++;
+      else late_beats++;
+    $display("[%0.1f ns] %s: %0d beats before the span (%0d of them in flight), %0d within, %0d after", $realtime,
+             label, early_beats, near, span_beats, late_beats);
+    watch_host = -1;
+    watch_times.delete();
+  endtask
+
+  task automatic isolate_register_phases();
+    logic [7:0] others;
+    int early_beats;
+    int span_beats;
+    int late_beats;
+    int nodata_before;
+    int data_before;
+    int rejected_before;
+    bit released;
+    apb_write(REG_IRQ_ENABLE, 32'h0FF);
+
+    begin_phase("register walk: host 5 with 64 open writes, the others running");
+    others = 8'hFF & ~8'h20;
+    start_traffic(others, others);
+    hold_open_writes(5, 64, 0);
+    check_host_open(5, 64);
+    isolate_by_register(5);
+    wait_walk(5, "isolating write");
+    report_register_walk(5, "isolating write");
+    check_host_open(5, 64);
+    check_host_state(5);
+    apb_check(REG_IRQ_STATUS);
+    if (!irq) phase_fail("irq low with IRQ_STATUS bit 5 enabled");
+    release_host(5, 0);
+    recover_host(5);
+    end_phase();
+
+    begin_phase("register isolation of host 4 with reads at memory and requests queued behind a stalled east port");
+    start_traffic(8'hFF & ~8'h10, 8'hFF & ~8'h10);
+    hold_open_writes(4, 4, 6);
+    mem_ready_mode = 1;
+    core_wait(20);
+    send_reads(4, 6);
+    send_writes(4, 6);
+    wait_directed("queued requests of host 4");
+    core_wait(20);
+    nodata_before = model.drs_nodata_accepted;
+    data_before = model.drs_data_poisoned;
+    isolate_by_register(4);
+    core_wait(20);
+    mem_ready_mode = 0;
+    wait_walk(4, "isolating write with queued requests");
+    report_walk(4, "isolating write with queued requests", 0);
+    core_wait(200);
+    recover_host(4);
+    $display("host 4: %0d DRS with data poisoned, %0d DRS without data for accepted reads",
+             model.drs_data_poisoned - data_before, model.drs_nodata_accepted - nodata_before);
+    if (model.drs_data_poisoned == data_before || model.drs_nodata_accepted == nodata_before)
+      phase_fail("isolation of host 4 left no issued read and no discarded read to check");
+    stop_traffic();
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+
+    // The host offers on both streams from 30 cycles before the access phase into the span, then on one stream
+    // from the last pclk cycle of the span until after it
+    for (int round = 0; round < 3; round++) begin
+      int host = 1 + 2 * round;
+      string place = "before and early in the span";
+      if (round == 1) place = "late in the span and after it, Req";
+      if (round == 2) place = "late in the span and after it, RwD";
+      begin_phase($sformatf("beats of host %0d %s", host, place));
+      watch_host = host;
+      watch_times.delete();
+      if (round == 0) begin
+        same_host = host;
+        traffic_on = 1;
+        core_wait(30);
+        start_isolating_write(host);
+        core_wait(3);
+        stop_traffic();
+        finish_isolating_write();
+      end
+      else begin
+        start_isolating_write(host);
+        wait_span_end_near();
+        start_traffic(round == 1 ? 8'h01 << host : 8'h00, round == 2 ? 8'h01 << host : 8'h00);
+        finish_isolating_write();
+        core_wait(2);
+        stop_traffic();
+      end
+      count_watched($sformatf("host %0d", host), early_beats, span_beats, late_beats);
+      if (round == 0 && (early_beats < 20 || span_beats == 0)) phase_fail("too few beats before and within the span");
+      if (round > 0 && (span_beats == 0 || late_beats == 0)) phase_fail("too few beats within and after the span");
+      drain(phase_name);
+      check_host_state(host);
+      release_host(host, 1);
+      check_log(phase_name);
+      end_phase();
+    end
+
+    viral_near_span(6, 0);
+    viral_near_span(6, 1);
+    viral_near_span(2, 2);
+    viral_near_span(2, 3);
+
+    begin_phase("register isolation of host 2 while the walk of host 1 runs");
+    start_traffic(8'hF9, 8'hF9);
+    hold_open_writes(1, 64, 0);
+    hold_open_writes(2, 32, 4);
+    ndr_ready_mode = 2;
+    ndr_ready_percent = 40;
+    viral_queue.push_back(1);
+    core_wait(5);
+    isolate_by_register(2);
+    if (model.walk_done[1]) phase_fail("walk of host 1 ended before the isolating write of host 2 completed");
+    core_wait(100);
+    ndr_ready_mode = 0;
+    wait_walk(1, "viral before an isolating write");
+    wait_walk(2, "isolating write during a walk");
+    report_walk(1, "viral before an isolating write", 0);
+    report_walk(2, "isolating write during a walk", 0);
+    check_host_state(1);
+    check_host_state(2);
+    recover_host(1);
+    recover_host(2);
+    stop_traffic();
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+
+    begin_phase("reads of host 4 completing 400 cycles after the walk");
+    start_traffic(8'hEF, 8'hEF);
+    hold_open_writes(4, 6, 3);
+    data_before = model.drs_data_poisoned;
+    isolate_by_register(4);
+    wait_walk(4, "isolating write with reads held");
+    report_walk(4, "isolating write with reads held", 0);
+    core_wait(400);
+    if (model.open_requests(4) != 3)
+      phase_fail($sformatf("host 4 has %0d open requests 400 cycles after its walk, expected its 3 reads",
+                           model.open_requests(4)));
+    try_release(4, 0, "three reads at memory", released);
+    hold_hosts[4] = 0;
+    wait_open(4, 0, "late reads");
+    if (model.drs_data_poisoned - data_before != 3)
+      phase_fail($sformatf("%0d poisoned DRS with data for the 3 late reads", model.drs_data_poisoned - data_before));
+    core_wait(20);
+    try_release(4, 1, "every header of the host transferred", released);
+    if (released) expect_accepted(4);
+    stop_traffic();
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+
+    // A blind write of all ones to a host whose release would be allowed
+    begin_phase("HOST_STATE writes with bits 31 and 30 both set");
+    apb_write(host_state_addr(0), 32'hC000_0000, 1);
+    apb_write(host_state_addr(0), 32'hFFFF_FFFF, 1);
+    check_host_state(0);
+    expect_accepted(0);
+    drain(phase_name);
+    viral_queue.push_back(0);
+    core_wait(10);
+    drain(phase_name);
+    apb_write(host_state_addr(0), 32'hC000_0000, 1);
+    apb_write(host_state_addr(0), 32'hFFFF_FFFF, 1);
+    check_host_state(0);
+    rejected_before = model.rejected[0];
+    send_reads(0, 1);
+    send_writes(0, 1);
+    wait_directed("beats of host 0 after the blind writes");
+    drain(phase_name);
+    if (model.rejected[0] - rejected_before != 2)
+      phase_fail($sformatf("%0d of 2 beats of host 0 rejected after the blind writes",
+                           model.rejected[0] - rejected_before));
+    release_host(0, 1);
+    expect_accepted(0);
+    drain(phase_name);
+    isolate_by_register(0, 32'h7FFF_FFFF);
+    drain(phase_name);
+    check_host_state(0);
+    release_host(0, 1);
+    check_log(phase_name);
+    end_phase();
+
+    begin_phase("isolating writes to an isolated host");
+    hold_open_writes(7, 4, 0);
+    viral_queue.push_back(7);
+    wait_walk(7, "viral of host 7");
+    apb_write(REG_IRQ_STATUS, 32'h80);
+    isolate_by_register(7);
+    core_wait(20);
+    apb_check(REG_IRQ_STATUS);
+    check_host_state(7);
+    recover_host(7);
+    isolate_by_register(7);
+    wait_walk(7, "isolating write of host 7");
+    apb_write(REG_IRQ_STATUS, 32'h80);
+    isolate_by_register(7);
+    core_wait(20);
+    apb_check(REG_IRQ_STATUS);
+    check_host_state(7);
+    drain(phase_name);
+    release_host(7, 1);
+    expect_accepted(7);
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+
+    register_round(3);
+    register_round(6);
+    log_pileup_sweep(0, 5, 3, 7);
+  endtask
+
+  // Pop every log entry through the model and return causes and hosts in log order
+  task automatic pop_log_entries(string label, int expected, ref int causes [$], ref int hosts [$]);
+    logic [31:0] status;
+    logic [31:0] head;
+    logic [31:0] addr_low;
+    logic [31:0] addr_high;
+    bit error;
+    causes.delete();
+    hosts.delete();
+    if (model.log_required() != expected || model.log_expected.size() != expected)
+      phase_fail($sformatf("%s: the model holds %0d log entries, expected %0d", label, model.log_expected.size(),
+                           expected));
+    apb_read(REG_LOG_STATUS, status, error);
+    if (status[4:0] != expected || status[8])
+      phase_fail($sformatf("%s: LOG_STATUS 0x%08h, expected %0d entries", label, status, expected));
+    for (int entry = 0; entry < status[4:0]; entry++) begin
+      apb_read(REG_LOG_HEAD, head, error);
+      apb_read(REG_LOG_ADDR_LO, addr_low, error);
+      apb_read(REG_LOG_ADDR_HI, addr_high, error);
+      model.log_pop_check(head[3:0], head[6:4], head[31:16], {addr_high[13:0], addr_low}, LOG_REORDER_NS);
+      causes.push_back(head[3:0]);
+      hosts.push_back(head[6:4]);
+      apb_write(REG_LOG_POP, 32'h1);
+    end
+    apb_read(REG_LOG_STATUS, status, error);
+    if (status[4:0] != 0) phase_fail($sformatf("%s: log holds %0d entries after popping", label, status[4:0]));
+    if (model.log_expected.size() != 0)
+      phase_fail($sformatf("%s: %0d expected log entries never popped", label, model.log_expected.size()));
+    model.log_expected.delete();
+    model.log_full = 0;
+  endtask
+
+  // Offsets of the sweep from the memory error
+  localparam int PILEUP_FIRST = 12;
+  localparam int PILEUP_LAST = 27;
+
+  // Range misses of hosts first and second in consecutive core cycles, a viral report of viral_host delay cycles
+  // after the first, and with memory a memory error of memory_host whose crossing lands about offset cycles after
+  // it transferred. The viral entry shares the cycle of the first miss when place is 1. With memory, place is 0, 1
+  // or 2 when the memory entry came before the first miss, in its cycle, or after the second.
+  task automatic log_pileup_try(int offset, int delay, bit memory, int first, int second, int viral_host,
+                                int memory_host, output int place);
+    int errors_before;
+    int waited = 0;
+    int causes [$];
+    int hosts [$];
+    string found = "";
+    string pair = $sformatf(" 1/%0d 4/%0d 1/%0d", first, viral_host, second);
+    string memory_entry = $sformatf(" 5/%0d", memory_host);
+    string label = memory ? $sformatf("offset %0d", offset) : $sformatf("viral delay %0d", delay);
+    place = -1;
+
+    // Hold one write of the memory host and start in a fixed phase of the core and memory clocks
+    if (memory) begin
+      hold_open_writes(memory_host, 1, 0);
+      while (core_cycle % 5 != 0) core_wait(1);
+      errors_before = error_completions;
+      error_host = memory_host;
+      error_kind = -1;
+      release_credits[memory_host] = 1;
+      while (error_completions == errors_before && waited < 50) begin
+        core_wait(1);
+        waited++;
+      end
+      if (error_completions == errors_before) phase_fail($sformatf("%s: memory error never transferred", label));
+      core_wait(offset);
+    end
+
+    // Offer the misses back to back and the viral report delay cycles after the first, checking each edge
+    for (int step = 0; step <= (delay > 1 ? delay : 1); step++) begin
+      if (step == 0) begin
+        send_beat(STREAM_REQ, first, 4'd1, missing_address(first));
+        send_beat(STREAM_REQ, second, 4'd0, missing_address(second));
+      end
+      if (step == delay) viral_queue.push_back(viral_host);
+      @(negedge clk_core);
+      #0.4;
+      if (step < 2 && (!cxl_m2s_req_valid || cxl_m2s_req_host != (step == 0 ? first : second) ||
+                       !cxl_m2s_req_ready[step == 0 ? first : second]))
+        phase_fail($sformatf("%s: miss of host %0d does not transfer at edge %0d", label,
+                             step == 0 ? first : second, step));
+      if (cxl_viral_valid != (step == delay) || (step == delay && cxl_viral_host != viral_host))
+        phase_fail($sformatf("%s: viral report of host %0d not sampled at edge %0d", label, viral_host, delay));
+    end
+    core_wait(memory ? 40 : 10);
+
+    pop_log_entries(label, memory ? 4 : 3, causes, hosts);
+    foreach (causes[position]) found = {found, $sformatf(" %0d/%0d", causes[position], hosts[position])};
+    if (memory) begin
+      if (found == {memory_entry, pair}) place = 0;
+      if (found == $sformatf(" 1/%0d 4/%0d 5/%0d 1/%0d", first, viral_host, memory_host, second)) place = 1;
+      if (found == {pair, memory_entry}) place = 2;
+    end
+    else begin
+      if (found == $sformatf(" 4/%0d 1/%0d 1/%0d", viral_host, first, second)) place = 0;
+      if (found == pair) place = 1;
+      if (found == $sformatf(" 1/%0d 1/%0d 4/%0d", first, second, viral_host)) place = 2;
+    end
+    $display("[%0.1f ns] %s: log cause/host%s", $realtime, label, found);
+    if (place < 0) phase_fail($sformatf("%s: log order%s fits no cycle of the events", label, found));
+
+    recover_host(viral_host);
+    if (memory) recover_host(memory_host);
+  endtask
+
+  // Find the viral delay that logs the viral report in the cycle of the first miss. Then move the three across the
+  // crossing of the memory error, one core cycle a try. The memory entry must move from after the second miss to
+  // before the first, and share the cycle of the first miss in at least one try.
+  task automatic log_pileup_sweep(int first, int second, int viral_host, int memory_host);
+    int place;
+    int places [$];
+    int delay = -1;
+    int together = 0;
+    realtime started = $realtime;
+    begin_phase("range misses, viral report and memory error in one core cycle");
+    drain(phase_name);
+    check_log(phase_name);
+    for (int shift = 0; shift < 4; shift++) begin
+      log_pileup_try(0, shift, 0, first, second, viral_host, memory_host, place);
+      if (place == 1) begin
+        if (delay >= 0) phase_fail($sformatf("viral delays %0d and %0d both share the cycle", delay, shift));
+        delay = shift;
+      end
+    end
+    if (delay < 0) begin
+      phase_fail("no viral delay logs the viral report in the cycle of the range miss");
+      delay = 0;
+    end
+    for (int offset = PILEUP_FIRST; offset <= PILEUP_LAST; offset++) begin
+      log_pileup_try(offset, delay, 1, first, second, viral_host, memory_host, place);
+      places.push_back(place);
+      if (place == 1) together++;
+      if (places.size() > 1 && place >= 0 && places[places.size() - 2] >= 0 && place > places[places.size() - 2])
+        phase_fail($sformatf("offset %0d: memory entry moved later than at the offset before", offset));
+    end
+    if (places[0] != 2 || places[places.size() - 1] != 0)
+      phase_fail("the sweep does not span the crossing of the memory error");
+    if (together == 0) phase_fail("no try put the three events in one core cycle");
+    $display("[%0.1f ns] viral delay %0d, %0d of %0d tries with three log events in one core cycle, sweep took %0.0f ns",
+             $realtime, delay, together, places.size(), $realtime - started);
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  // A viral report of the host before the span, early or late within it, or after it. HOST_STATE keeps the cause
+  // of the earlier event, and the oldest log entry must name the same cause.
+  task automatic viral_near_span(int host, int place);
+    string places [4] = '{"before the span", "early in the span", "late in the span", "after the span"};
+    logic [31:0] state;
+    logic [31:0] head;
+    bit error;
+    begin_phase($sformatf("viral report of host %0d %s of an isolating write", host, places[place]));
+    hold_open_writes(host, 4, 2);
+    case (place)
+      0: begin
+        viral_queue.push_back(host);
+        core_wait(3);
+        isolate_by_register(host);
+      end
+      1: begin
+        start_isolating_write(host);
+        viral_queue.push_back(host);
+        finish_isolating_write();
+      end
+      2: begin
+        start_isolating_write(host);
+        wait_span_end_near();
+        viral_queue.push_back(host);
+        finish_isolating_write();
+      end
+      default: begin
+        isolate_by_register(host);
+        core_wait(25);
+        viral_queue.push_back(host);
+      end
+    endcase
+    core_wait(10);
+    check_host_state(host);
+    apb_read(host_state_addr(host), state, error);
+    apb_read(REG_LOG_HEAD, head, error);
+    $display("[%0.1f ns] HOST_STATE 0x%08h, oldest log entry cause %0d", $realtime, state, head[3:0]);
+    if (place == 0 && head[3:0] != CAUSE_VIRAL) phase_fail("oldest log entry is not the viral report");
+    if (place == 3 && head[3:0] != CAUSE_REGISTER) phase_fail("oldest log entry is not the isolating write");
+    if (head[3:0] != state[7:4]) phase_fail("HOST_STATE keeps another cause than the oldest log entry");
+    recover_host(host);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  // Isolate a host by a write while it holds requests at memory and sends, release it, then send again
+  task automatic register_round(int host);
+    logic [7:0] others = 8'hFF & ~(8'h01 << host);
+    int accepted_before;
+    begin_phase($sformatf("register isolation of host %0d in traffic, release, then traffic", host));
+    start_traffic(others, others);
+    hold_open_writes(host, 12, 4);
+    start_traffic(8'hFF, 8'hFF);
+    core_wait(10);
+    isolate_by_register(host);
+    core_wait(20);
+    start_traffic(others, others);
+    send_reads(host, 2);
+    send_writes(host, 2);
+    wait_directed("rejected requests");
+    wait_walk(host, phase_name);
+    report_walk(host, phase_name, 0);
+    hold_hosts[host] = 0;
+    stop_traffic();
+    drain(phase_name);
+    check_log(phase_name);
+    check_host_open(host, 0);
+    check_host_state(host);
+    accepted_before = model.accepted[host];
+    release_host(host, 1);
+    same_host = host;
+    traffic_on = 1;
+    core_wait(150);
+    stop_traffic();
+    if (model.accepted[host] - accepted_before < 20)
+      phase_fail($sformatf("host %0d: %0d requests accepted in 150 cycles after its release", host,
+                           model.accepted[host] - accepted_before));
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  task automatic reset_register_phases();
+    logic [31:0] data;
+    bit error;
+    int waited;
+    realtime released_time;
+
+    // The write of host 2 may take effect before the core reset and end without pslverr, or end with it. Either
+    // way the reset clears its isolation. The bridge learns of the end of the reset through synchronizers, so the
+    // write of host 5 in the first pclk cycle after it may still end with pslverr, and must then leave no trace.
+    // The bench then reads HOST_STATE until the bridge answers, for at most 16 pclk cycles, and writes again.
+    begin_phase("core reset right after an isolating write of host 2, then a write in the first cycle after it");
+    start_traffic(8'hFB, 8'hFB);
+    hold_open_writes(2, 6, 2);
+    start_isolating_write(2, -1);
+    core_wait(2);
+    #0.37;
+    rst_core_n = 0;
+    core_wait(4);
+    traffic_on = 0;
+    send_beat(STREAM_REQ, 2, 4'd1, default_base(2) + 46'h40);
+    send_beat(STREAM_RWD, 2, 4'd0, default_base(2) + 46'h80);
+    finish_isolating_write();
+    core_wait(200);
+    hold_hosts = '0;
+    rst_core_n = 1;
+    released_time = $realtime;
+    while (core_in_reset) core_wait(1);
+    start_isolating_write(5, -1);
+    finish_isolating_write();
+    if (isolating_write_error) begin
+      model.register_isolation_abandoned(5, 0, $realtime, mem_ready_low_count);
+      waited = 0;
+      do begin
+        apb_read(host_state_addr(5), data, error);
+        waited++;
+      end while (error && waited < 16);
+      $display("[%0.1f ns] first HOST_STATE read without pslverr %0.0f ns after rst_core_n rose", $realtime,
+               $realtime - released_time);
+      if (error) phase_fail("HOST_STATE reads still end with pslverr 16 accesses after the core reset");
+      else if (data != 0) phase_fail($sformatf("a write that ended with pslverr left HOST_STATE 0x%08h", data));
+      isolate_by_register(5);
+    end
+    wait_directed("first beats after the core reset");
+    program_default_ranges();
+    check_host_state(2);
+    check_host_state(5);
+    apb_check(REG_IRQ_STATUS);
+    send_reads(5, 1);
+    send_writes(5, 1);
+    send_reads(2, 1);
+    send_writes(2, 1);
+    drain(phase_name);
+    release_host(5, 1);
+    expect_accepted(5);
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+
+    begin_phase("memory reset right after an isolating write of host 2, with beats in the first cycle after it");
+    start_traffic(8'hFB, 8'hFB);
+    hold_open_writes(2, 6, 4);
+    start_isolating_write(2);
+    core_wait(2);
+    #0.44;
+    rst_mem_n = 0;
+    core_wait(14);
+    traffic_on = 0;
+    send_beat(STREAM_REQ, 2, 4'd1, '0, 0, 1);
+    send_beat(STREAM_RWD, 3, 4'd0, '0, 0, 1);
+    #0.13;
+    rst_mem_n = 1;
+    finish_isolating_write();
+    check_host_state(2);
+    wait_directed("first beats after the memory reset");
+    core_wait(300);
+    drain(phase_name);
+    check_host_open(2, 0);
+    check_host_state(2);
+    release_host(2, 1);
+    expect_accepted(2);
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+
+    // The reset falls in the setup phase, one core cycle into the access phase, or eight. The first read after it
+    // shows whether the write took effect, and the model follows.
+    for (int round = 0; round < 3; round++) begin
+      string place = "in the setup phase";
+      if (round == 1) place = "early in the access phase";
+      if (round == 2) place = "late in the access phase";
+      begin_phase($sformatf("APB reset %s of an isolating write of host 6, then a read in the first cycle after it",
+                            place));
+      start_traffic(8'hBF, 8'hBF);
+      start_isolating_write(6, -1, round > 0);
+      if (round == 0)
+        while (!apb_psel || apb_penable) #0.05;
+      else core_wait(round == 1 ? 1 : 8);
+      #0.3;
+      apb_presetn = 0;
+      while (isolating_write_running) pclk_wait(1);
+      pclk_wait(5);
+
+      // Queue the read so that it starts in the first pclk cycle after the reset
+      apb_op_write = 0;
+      apb_op_addr = host_state_addr(6);
+      apb_op_done = 0;
+      apb_op_pending = 1;
+      #3.3;
+      apb_presetn = 1;
+      while (!apb_op_done) pclk_wait(1);
+      data = apb_op_rdata;
+      if (apb_op_error || (data != 0 && data != 32'h61))
+        phase_fail($sformatf("first read after the APB reset gave HOST_STATE 0x%08h pslverr %0b", data,
+                             apb_op_error));
+      if (data[0]) $display("[%0.1f ns] the abandoned write took effect", $realtime);
+      else $display("[%0.1f ns] the abandoned write had no effect", $realtime);
+      if (data[0] && !model.register_span[6])
+        model.register_isolation_begin(6, $realtime, core_cycle, mem_edge, mem_ready_low_count, $realtime);
+      model.register_isolation_abandoned(6, data[0], $realtime, mem_ready_low_count);
+      check_host_state(6);
+      send_reads(6, 2);
+      send_writes(6, 2);
+      wait_directed("beats of host 6 after the APB reset");
+      stop_traffic();
+      drain(phase_name);
+      if (data[0]) release_host(6, 1);
+      check_log(phase_name);
+      end_phase();
+    end
+
+    start_traffic(8'hFF, 8'hFF);
+    core_wait(300);
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
   // Run selection, one process for each run so that each compiles on its own
 
   string tests [$] = '{"workload", "isolate_viral", "isolate_poison", "isolate_memory", "isolate_pair", "ranges",
