diff -ru a/tb/hiu_ref_model.sv b/tb/hiu_ref_model.sv
--- a/tb/hiu_ref_model.sv
+++ b/tb/hiu_ref_model.sv
@@ -30,7 +30,7 @@
 
     // Interrupt state
     logic [7:0] irq_host_status;
-    logic [8:0] irq_enable;
+    logic [9:0] irq_enable;
     bit irq_enable_known;
 
     // Isolation window and walk of each host
@@ -67,6 +67,11 @@
     bit log_full;
     realtime log_full_time;
 
+    // Overflow bit, also IRQ_STATUS bit 9. An entry that may have been dropped leaves the bit uncertain until
+    // LOG_POP clears it.
+    bit overflow_uncertain;
+    realtime overflow_event_time;
+
     // Statistics
     int accepted [HOSTS];
     int rejected [HOSTS];
@@ -132,6 +137,8 @@
       log_overflow_possible = 0;
       log_full = 0;
       log_full_time = 0;
+      overflow_uncertain = 0;
+      overflow_event_time = 0;
     endfunction
 
     function void clear_walk(int host);
@@ -255,13 +262,19 @@
       // With the log full, an event close in time to the last one logged may have taken its place
       if (log_full) begin
         log_overflow_possible = 1;
+        overflow_uncertain = 1;
+        overflow_event_time = now;
         if (!optional) log_overflow = 1;
         if (now > log_full_time + LOG_REORDER_NS) return;
         for (int position = log_expected.size() - 1; position >= 0; position--)
           if (log_expected[position].event_time + LOG_REORDER_NS >= now) log_expected[position].optional = 1;
         optional = 1;
       end
-      else if (log_expected.size() >= LOG_DEPTH) log_overflow_possible = 1;
+      else if (log_expected.size() >= LOG_DEPTH) begin
+        log_overflow_possible = 1;
+        overflow_uncertain = 1;
+        overflow_event_time = now;
+      end
       entry.cause = cause;
       entry.other_cause = other_cause;
       entry.host = host;
@@ -331,23 +344,43 @@
       log_expected.delete(found);
     endfunction
 
-    function int irq_expected();
-      logic [8:0] status;
-      int required;
-      if (!irq_enable_known) return -1;
-      for (int host = 0; host < HOSTS; host++) if (register_span[host] && !register_settled[host]) return -1;
-      required = log_required();
-      status = {1'b0, irq_host_status};
-      if ((status & irq_enable) != 0) return 1;
-      if (!irq_enable[8]) return 0;
+    // Overflow bit: 1 or 0, or -1 while an entry may have been dropped
+    function int overflow_expected();
+      if (log_overflow) return 1;
+      if (overflow_uncertain) return -1;
+      return 0;
+    endfunction
 
+    // LOG_POP with bit 8 clears the overflow at a core edge within the access. An entry dropped close to the
+    // access may have set it again after that edge.
+    function void log_pop_written(logic [31:0] data, realtime access_start);
+      if (!data[8]) return;
+      log_overflow = 0;
+      if (overflow_event_time + LOG_REORDER_NS < access_start) overflow_uncertain = 0;
+    endfunction
+
+    // Bit 8 of IRQ_STATUS: 1 or 0, or -1 where the bench cannot tell
+    function int log_not_empty_expected();
       // Once entries may have been dropped, the bench cannot tell when the log runs empty
       if (log_overflow_possible) return -1;
-      if (required > 0) return 1;
+      if (log_required() > 0) return 1;
       if (log_expected.size() > 0) return -1;
       return 0;
     endfunction
 
+    function int irq_expected();
+      int overflow;
+      int not_empty;
+      if (!irq_enable_known) return -1;
+      for (int host = 0; host < HOSTS; host++) if (register_span[host] && !register_settled[host]) return -1;
+      if ((irq_host_status & irq_enable[7:0]) != 0) return 1;
+      overflow = irq_enable[9] ? overflow_expected() : 0;
+      not_empty = irq_enable[8] ? log_not_empty_expected() : 0;
+      if (overflow > 0 || not_empty > 0) return 1;
+      if (overflow < 0 || not_empty < 0) return -1;
+      return 0;
+    endfunction
+
     // Isolation of a host at its error edge
     function void isolate(int host, int cause, realtime now, longint core_cycle, int mem_edge, int low_count,
                           bit memory_error);
@@ -854,7 +887,7 @@
       int range;
       if (addr == REG_IRQ_STATUS) irq_host_status &= ~data[7:0];
       if (addr == REG_IRQ_ENABLE) begin
-        irq_enable = data[8:0];
+        irq_enable = data[9:0];
         irq_enable_known = 1;
       end
       if (addr < 12'h100 || addr >= 12'h500) return;
@@ -907,10 +940,12 @@
         REG_IRQ_STATUS: begin
           data[7:0] = irq_host_status;
           data[8] = log_required() > 0;
+          data[9] = log_overflow;
           if ((log_required() == 0 && log_expected.size() > 0) || log_overflow_possible) known = 0;
+          if (overflow_expected() < 0) known = 0;
         end
         REG_IRQ_ENABLE: begin
-          data[8:0] = irq_enable;
+          data[9:0] = irq_enable;
           known = irq_enable_known;
         end
         REG_LOG_STATUS, REG_LOG_HEAD, REG_LOG_ADDR_LO, REG_LOG_ADDR_HI: known = 0;
diff -ru a/tb/hiu_tb.sv b/tb/hiu_tb.sv
--- a/tb/hiu_tb.sv
+++ b/tb/hiu_tb.sv
@@ -1041,6 +1041,8 @@
         apb_op_error = apb_pslverr;
         if (apb_access_edges > apb_wait_max) apb_wait_max = apb_access_edges;
         if (apb_op_write && !apb_pslverr && !core_in_reset) model.register_written(apb_op_addr, apb_op_wdata);
+        if (apb_op_write && !apb_pslverr && !core_in_reset && apb_op_addr == REG_LOG_POP)
+          model.log_pop_written(apb_op_wdata, $realtime - (apb_access_edges - 1) * pclk_period);
         if (!apb_pslverr && isolating >= 0) begin
           span_end_time = $realtime;
           model.register_isolation_end(span_host, $realtime, mem_ready_low_count);
@@ -1052,7 +1054,7 @@
     end
 
     // The interrupt follows IRQ_STATUS and IRQ_ENABLE within four pclk cycles
-    // A write to IRQ_STATUS or IRQ_ENABLE may act before its access completes
+    // A write to IRQ_STATUS, IRQ_ENABLE or LOG_POP may act before its access completes
     expected = irq_write_in_flight ? -1 : model.irq_expected();
     stable = 1;
     for (int position = 7; position > 0; position--) irq_history[position] = irq_history[position - 1];
@@ -1103,7 +1105,8 @@
       else if (apb_state == 0 && apb_op_pending) begin
         apb_op_pending = 0;
         apb_op_aborted = 0;
-        irq_write_in_flight = apb_op_write && (apb_op_addr == REG_IRQ_STATUS || apb_op_addr == REG_IRQ_ENABLE);
+        irq_write_in_flight = apb_op_write && (apb_op_addr == REG_IRQ_STATUS || apb_op_addr == REG_IRQ_ENABLE ||
+                                               apb_op_addr == REG_LOG_POP);
         apb_psel <= 1;
         apb_penable <= 0;
         apb_pwrite <= apb_op_write;
diff -ru a/tb/hiu_tb_tests.svh b/tb/hiu_tb_tests.svh
--- a/tb/hiu_tb_tests.svh
+++ b/tb/hiu_tb_tests.svh
@@ -345,6 +345,7 @@
     model.log_expected.delete();
     model.log_overflow = 0;
     model.log_overflow_possible = 0;
+    model.overflow_uncertain = 0;
     if (overflow) $display("[%0.1f ns] %s: %0d log entries checked, overflow", $realtime, label, count);
     else $display("[%0.1f ns] %s: %0d log entries checked", $realtime, label, count);
   endtask
@@ -1620,6 +1621,8 @@
     start_traffic(8'hFF, 8'hFF);
     core_wait(300);
     reset_register_phases();
+    restart_run("the overflow phases");
+    overflow_reset_core_phases();
     finish_run();
   endtask
 
@@ -1968,6 +1971,8 @@
 
     start_traffic(8'hFF, 8'hFF);
     core_wait(300);
+    restart_run("the overflow phases");
+    overflow_reset_mem_phases();
     finish_run();
   endtask
 
@@ -2032,6 +2037,8 @@
     while (!apb_op_done) pclk_wait(1);
     if (apb_op_error) report_error("first write after the APB reset ended with pslverr");
     apb_check(REG_IRQ_ENABLE);
+    restart_run("the overflow phases");
+    overflow_reset_apb_phases();
     finish_checks();
     test_mode_phase();
     finish_verdict();
@@ -2293,6 +2300,7 @@
         if (error || data > INDICES_PER_HOST)
           report_error($sformatf("HOST_OPEN of host %0d reads %0d under traffic", host, data));
       end
+    overflow_register_phases();
     finish_run();
   endtask
 
@@ -3380,6 +3388,866 @@
   endtask
 
   // ------------------------------------------------------------------------------------------------------------
+  // Log overflow interrupt: IRQ_STATUS bit 9 and IRQ_ENABLE bit 9
+
+  localparam logic [31:0] OVERFLOW = 32'h0000_0200;
+
+  // Access phase and completion of the latest APB access, as the pclk edges sampled them
+  realtime access_time = 0;
+  realtime pready_time = 0;
+  bit access_seen = 0;
+  int pclk_edges = 0;
+  int access_edge = 0;
+  int pready_edge = 0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+    if (apb_psel && apb_penable && !access_seen) begin
+      access_time = $realtime;
+      access_edge = pclk_edges;
+    end
+    access_seen = apb_psel && apb_penable;
+    if (apb_psel && apb_penable && apb_pready) begin
+      pready_time = $realtime;
+      pready_edge = pclk_edges;
+    end
+  end
+
+  // pclk edge of the latest irq change, in the count above
+  int irq_rise_edge = -1;
+  int irq_fall_edge = -1;
+
+  always @(posedge irq) irq_rise_edge = pclk_edges;
+  always @(negedge irq) irq_fall_edge = pclk_edges;
+
+  // Level that irq must keep after every pclk edge, -1 while it may change
+  int irq_hold = -1;
+  string irq_hold_reason = "";
+
+  always @(posedge pclk) begin
+    #0.05;
+    if (irq_hold >= 0 && irq !== irq_hold[0])
+      phase_fail($sformatf("irq is %b, expected to stay %0d %s", irq, irq_hold, irq_hold_reason));
+  end
+
+  task automatic hold_irq(int level, string reason);
+    irq_hold = level;
+    irq_hold_reason = reason;
+  endtask
+
+  // Wait for irq to reach the level by the fourth pclk edge after the reference time plus an allowance, then
+  // hold it there
+  task automatic irq_reaches(bit level, realtime reference, realtime allowance, string what);
+    realtime deadline = reference + allowance + IRQ_DELAY_LIMIT * pclk_period;
+    irq_hold = -1;
+    while (irq !== level && $realtime < deadline) pclk_wait(1);
+    if (irq !== level) begin
+      phase_fail($sformatf("irq still %b %0d pclk cycles after %s", irq, IRQ_DELAY_LIMIT, what));
+      return;
+    end
+    $display("[%0.1f ns] irq %0b after %s", $realtime, level, what);
+    hold_irq(level, $sformatf("after %s", what));
+  endtask
+
+  // Write a register that changes irq. irq must keep its level until the access phase and reach the new one
+  // within four pclk cycles of the edge that samples apb_pready.
+  task automatic write_for_irq(logic [11:0] addr, logic [31:0] data, bit level, string what);
+    int change_edge;
+    hold_irq(-1, "");
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    apb_write(addr, data);
+    irq_reaches(level, pready_time, 0, what);
+    change_edge = level ? irq_rise_edge : irq_fall_edge;
+    if (change_edge >= 0 && change_edge < access_edge)
+      phase_fail($sformatf("irq changed to %0b %0d pclk edges before the access phase of %s", level,
+                           access_edge - change_edge, what));
+    if (change_edge >= 0)
+      $display("[%0.1f ns] irq changed at pclk edge %0d from the one that sampled apb_pready", $realtime,
+               change_edge - pready_edge);
+  endtask
+
+  // Read a register and compare it with an exact value
+  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what);
+    logic [31:0] data;
+    bit error;
+    apb_read(addr, data, error);
+    if (error || data !== expected)
+      phase_fail($sformatf("%s: 0x%03h reads 0x%08h (pslverr %0b), expected 0x%08h", what, addr, data, error,
+                           expected));
+  endtask
+
+  // LOG_STATUS, IRQ_STATUS and IRQ_ENABLE against the phase's own values and against the model
+  task automatic check_overflow_state(int entries, bit overflow, logic [31:0] enable, string what,
+                                      logic [7:0] hosts = '0);
+    logic [31:0] log_status;
+    logic [31:0] irq_status;
+    logic [31:0] model_value;
+    bit log_error;
+    bit irq_error;
+    bit model_error;
+    bit known;
+    apb_read(REG_IRQ_STATUS, irq_status, irq_error);
+    apb_read(REG_LOG_STATUS, log_status, log_error);
+    if (irq_status[9] !== log_status[8])
+      phase_fail($sformatf("%s: IRQ_STATUS bit 9 is %b, LOG_STATUS bit 8 is %b", what, irq_status[9],
+                           log_status[8]));
+    if (log_error || log_status !== {23'd0, overflow, 3'd0, 5'(entries)})
+      phase_fail($sformatf("%s: LOG_STATUS reads 0x%08h (pslverr %0b), expected %0d entries and overflow %0b", what,
+                           log_status, log_error, entries, overflow));
+    if (irq_error || irq_status !== {22'd0, overflow, entries != 0, hosts})
+      phase_fail($sformatf("%s: IRQ_STATUS reads 0x%08h (pslverr %0b), expected 0x%08h", what, irq_status, irq_error,
+                           {22'd0, overflow, entries != 0, hosts}));
+    expect_register(REG_IRQ_ENABLE, enable, what);
+
+    // The model must agree wherever it knows the value
+    if (model.overflow_expected() >= 0 && model.overflow_expected() != overflow)
+      phase_fail($sformatf("%s: the model expects overflow %0d", what, model.overflow_expected()));
+    model.expected_read(REG_IRQ_STATUS, model_value, model_error, known);
+    if (known && model_value !== irq_status)
+      phase_fail($sformatf("%s: the model expects IRQ_STATUS 0x%08h", what, model_value));
+    model.expected_read(REG_IRQ_ENABLE, model_value, model_error, known);
+    if (known && model_value !== enable)
+      phase_fail($sformatf("%s: the model expects IRQ_ENABLE 0x%08h", what, model_value));
+  endtask
+
+  // Range misses of the hosts in turn, each logged with cause 1
+  int miss_host = 0;
+
+  task automatic send_misses(int count, string what);
+    for (int miss = 0; miss < count; miss++) begin
+      send_beat(STREAM_REQ, miss_host, 4'd0, missing_address(miss_host));
+      miss_host = (miss_host + 1) % HOSTS;
+    end
+    wait_directed(what);
+  endtask
+
+  // The miss that overflows the log comes 30 cycles after the one that filled it, so that the model knows it was
+  // dropped and not reordered with the entries before it
+  task automatic overflow_miss();
+    core_wait(30);
+    send_misses(1, "miss into the full log");
+  endtask
+
+  // The log entry is written some core cycles after the miss transfers, so irq gets that allowance on top
+  task automatic overflow_raises_irq(string what);
+    hold_irq(-1, "");
+    overflow_miss();
+    irq_reaches(1, $realtime, LOG_REORDER_NS, what);
+  endtask
+
+  // Pop entries through the model as check_log does, with the LOG_POP value given
+  task automatic pop_entries(int count, logic [31:0] value = 32'h1);
+    logic [31:0] head;
+    logic [31:0] addr_low;
+    logic [31:0] addr_high;
+    bit error;
+    for (int entry = 0; entry < count; entry++) begin
+      apb_read(REG_LOG_HEAD, head, error);
+      apb_read(REG_LOG_ADDR_LO, addr_low, error);
+      apb_read(REG_LOG_ADDR_HI, addr_high, error);
+      model.log_pop_check(head[3:0], head[6:4], head[31:16], {addr_high[13:0], addr_low}, LOG_REORDER_NS);
+      apb_write(REG_LOG_POP, value);
+    end
+  endtask
+
+  // Fill an empty log and overflow it with IRQ_ENABLE bit 9 set, irq rising only with the overflow
+  task automatic overflow_enabled();
+    apb_write(REG_IRQ_ENABLE, OVERFLOW);
+    hold_irq(0, "with the log full but not overflowed");
+    send_misses(LOG_DEPTH, "misses that fill the log");
+    check_overflow_state(LOG_DEPTH, 0, OVERFLOW, "log full");
+    overflow_raises_irq("the overflow");
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "log overflowed");
+  endtask
+
+  // Queue a read, release a reset pin between two core edges just before a falling pclk edge, and check that the
+  // read's setup phase starts at that falling edge, the first pclk cycle after the release
+  int release_edges = 0;
+
+  task automatic release_with_read(int pin, logic [11:0] addr, output logic [31:0] data, output bit error);
+    while (apb_op_pending || apb_state != 0) pclk_wait(1);
+    case (pin)
+      0: hold_reset(core_fall_time, core_period);
+      1: hold_reset(mem_fall_time, mem_period);
+      default: hold_reset(apb_fall_time, pclk_period);
+    endcase
+    @(posedge pclk);
+    #(pclk_period / 2.0 - 2.0 * core_period);
+    @(posedge clk_core);
+    #(0.3 * core_period);
+    apb_op_write = 0;
+    apb_op_addr = addr;
+    apb_op_done = 0;
+    apb_op_pending = 1;
+    release_edges = pclk_edges;
+    irq_rise_edge = -1;
+    case (pin)
+      0: rst_core_n = 1;
+      1: rst_mem_n = 1;
+      default: apb_presetn = 1;
+    endcase
+    @(posedge pclk);
+    if (!apb_psel || apb_penable)
+      phase_fail($sformatf("read of 0x%03h not in its setup phase at the first pclk edge after the release", addr));
+    while (!apb_op_done) pclk_wait(1);
+    data = apb_op_rdata;
+    error = apb_op_error;
+    $display("[%0.1f ns] read of 0x%03h in the first pclk cycle after the release: 0x%08h pslverr %0b", $realtime,
+             addr, data, error);
+  endtask
+
+  // Pull apb_presetn low just after a pclk edge. irq falls at the third edge, when it was high.
+  task automatic apb_reset_fall();
+    int fall_edges;
+    bit was_high;
+    while (apb_op_pending || apb_state != 0) pclk_wait(1);
+    pclk_wait(1);
+    irq_hold = -1;
+    was_high = irq;
+    fall_edges = pclk_edges;
+    apb_presetn = 0;
+    pclk_wait(RESET_EDGE + 3);
+    if (irq) phase_fail("irq high during the APB reset");
+    else if (was_high && irq_fall_edge - fall_edges != RESET_EDGE)
+      phase_fail($sformatf("irq fell at pclk edge %0d after apb_presetn fell, expected %0d",
+                           irq_fall_edge - fall_edges, RESET_EDGE));
+    hold_irq(0, "during the APB reset");
+  endtask
+
+  // After the APB reset irq leaves its reset value no earlier than the third pclk edge and shows the status again
+  // within four cycles more
+  task automatic irq_after_apb_reset(bit level);
+    while (pclk_edges < release_edges + RESET_EDGE + IRQ_DELAY_LIMIT) pclk_wait(1);
+    if (irq !== level)
+      phase_fail($sformatf("irq is %b at pclk edge %0d after apb_presetn rose, expected %0b", irq,
+                           pclk_edges - release_edges, level));
+    else if (level && irq_rise_edge - release_edges < RESET_EDGE)
+      phase_fail($sformatf("irq rose at pclk edge %0d after apb_presetn rose, before the bridge left its reset",
+                           irq_rise_edge - release_edges));
+    else if (level && irq_rise_edge - release_edges > RESET_EDGE + IRQ_DELAY_LIMIT)
+      phase_fail($sformatf("irq rose at pclk edge %0d after apb_presetn rose, limit %0d",
+                           irq_rise_edge - release_edges, RESET_EDGE + IRQ_DELAY_LIMIT));
+    if (level) $display("[%0.1f ns] irq rose at pclk edge %0d after apb_presetn rose", $realtime,
+                        irq_rise_edge - release_edges);
+    hold_irq(level, "after the APB reset");
+  endtask
+
+  task automatic overflow_status_phases();
+    begin_phase("log filled to 16 entries without overflow");
+    send_misses(LOG_DEPTH - 1, "first 15 misses");
+    check_overflow_state(LOG_DEPTH - 1, 0, 0, "15 entries");
+    send_misses(1, "16th miss");
+    check_overflow_state(LOG_DEPTH, 0, 0, "16 entries");
+    end_phase();
+
+    begin_phase("17th miss overflows the log");
+    overflow_miss();
+    for (int read = 0; read < 3; read++) check_overflow_state(LOG_DEPTH, 1, 0, $sformatf("overflow, read %0d", read));
+    end_phase();
+
+    begin_phase("pops of single entries keep the overflow");
+    for (int entries = LOG_DEPTH - 1; entries >= 0; entries--) begin
+      pop_entries(1);
+      check_overflow_state(entries, 1, 0, $sformatf("%0d entries left", entries));
+    end
+    apb_write(REG_LOG_POP, 32'h0);
+    check_overflow_state(0, 1, 0, "LOG_POP written 0");
+    end_phase();
+
+    begin_phase("LOG_POP bit 8 clears the overflow of an empty log");
+    apb_write(REG_LOG_POP, 32'h100);
+    check_overflow_state(0, 0, 0, "LOG_POP bit 8");
+    send_misses(1, "first miss after the clear");
+    check_overflow_state(1, 0, 0, "one entry after the clear");
+    end_phase();
+
+    begin_phase("LOG_POP bit 8 clears the overflow of a full log");
+    send_misses(LOG_DEPTH - 1, "misses that fill the log");
+    check_overflow_state(LOG_DEPTH, 0, 0, "log full again");
+    overflow_miss();
+    check_overflow_state(LOG_DEPTH, 1, 0, "second overflow");
+    apb_write(REG_LOG_POP, 32'h100);
+    check_overflow_state(LOG_DEPTH, 0, 0, "LOG_POP bit 8 with the log full");
+    overflow_miss();
+    check_overflow_state(LOG_DEPTH, 1, 0, "third overflow");
+    end_phase();
+
+    begin_phase("one LOG_POP write pops an entry and clears the overflow");
+    pop_entries(1, 32'h101);
+    check_overflow_state(LOG_DEPTH - 1, 0, 0, "LOG_POP 0x101");
+    send_misses(1, "miss into the free entry");
+    check_overflow_state(LOG_DEPTH, 0, 0, "free entry taken");
+    overflow_miss();
+    check_overflow_state(LOG_DEPTH, 1, 0, "fourth overflow");
+    check_log(phase_name);
+    check_overflow_state(0, 0, 0, "log checked");
+    end_phase();
+  endtask
+
+  task automatic overflow_write_phases();
+    begin_phase("IRQ_STATUS bit 9 written with the overflow clear");
+    apb_write(REG_IRQ_ENABLE, OVERFLOW);
+    hold_irq(0, "with the overflow clear");
+    apb_write(REG_IRQ_STATUS, OVERFLOW);
+    check_overflow_state(0, 0, OVERFLOW, "bit 9 written, log empty");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    check_overflow_state(0, 0, OVERFLOW, "all ones written, log empty");
+    send_misses(LOG_DEPTH, "misses that fill the log");
+    apb_write(REG_IRQ_STATUS, OVERFLOW);
+    check_overflow_state(LOG_DEPTH, 0, OVERFLOW, "bit 9 written, log full");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    end_phase();
+
+    begin_phase("IRQ_STATUS bit 9 written with the overflow set");
+    overflow_raises_irq("the overflow");
+    apb_write(REG_IRQ_STATUS, OVERFLOW);
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "bit 9 written, overflow set");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "all ones written, overflow set");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    end_phase();
+
+    begin_phase("IRQ_STATUS bit 9 written beside the bit of an isolated host");
+    viral_queue.push_back(3);
+    core_wait(20);
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "host 3 isolated", 8'h08);
+    apb_write(REG_IRQ_STATUS, 32'h0000_0208);
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "bits 9 and 3 written");
+    recover_host(3);
+    end_phase();
+
+    begin_phase("IRQ_STATUS bit 9 written with the log empty and the overflow set");
+    pop_entries(LOG_DEPTH);
+    check_overflow_state(0, 1, OVERFLOW, "log emptied");
+    apb_write(REG_IRQ_STATUS, OVERFLOW);
+    check_overflow_state(0, 1, OVERFLOW, "bit 9 written, log empty");
+    apb_write(REG_IRQ_STATUS, 32'h0000_0300);
+    check_overflow_state(0, 1, OVERFLOW, "bits 9 and 8 written, log empty");
+    end_phase();
+
+    begin_phase("LOG_POP clears what the IRQ_STATUS writes left");
+    write_for_irq(REG_LOG_POP, 32'h100, 0, "LOG_POP bit 8");
+    check_overflow_state(0, 0, OVERFLOW, "overflow cleared");
+    apb_write(REG_IRQ_STATUS, OVERFLOW);
+    check_overflow_state(0, 0, OVERFLOW, "bit 9 written after the clear");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    hold_irq(-1, "");
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  task automatic overflow_irq_phases();
+    logic [31:0] patterns [$] = '{32'h0000_0200, 32'h0, 32'hFFFF_FFFF, 32'h0000_01FF, 32'h0000_03FF, 32'h0000_02AA,
+                                   32'h0000_0155, 32'hFFFF_FDFF, 32'hFFFF_FC00, 32'h0000_0200};
+
+    begin_phase("IRQ_ENABLE written and read back with every status bit clear");
+    hold_irq(0, "with every status bit clear");
+    for (int position = 0; position < 32; position++) begin
+      apb_write(REG_IRQ_ENABLE, 32'h1 << position);
+      expect_register(REG_IRQ_ENABLE, position <= 9 ? 32'h1 << position : 32'h0, $sformatf("bit %0d", position));
+      apb_check(REG_IRQ_ENABLE);
+    end
+    foreach (patterns[position]) begin
+      apb_write(REG_IRQ_ENABLE, patterns[position]);
+      expect_register(REG_IRQ_ENABLE, patterns[position] & 32'h3FF, $sformatf("pattern 0x%08h", patterns[position]));
+      apb_check(REG_IRQ_ENABLE);
+    end
+    end_phase();
+
+    begin_phase("irq from the overflow alone");
+    overflow_enabled();
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    end_phase();
+
+    begin_phase("IRQ_ENABLE bit 9 cleared and set with the overflow set");
+    write_for_irq(REG_IRQ_ENABLE, 32'h0, 0, "IRQ_ENABLE written 0");
+    check_overflow_state(LOG_DEPTH, 1, 0, "enable cleared");
+    write_for_irq(REG_IRQ_ENABLE, OVERFLOW, 1, "IRQ_ENABLE written 0x200");
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "enable set");
+    end_phase();
+
+    begin_phase("other enables with the log empty and the overflow set");
+    pop_entries(LOG_DEPTH);
+    check_overflow_state(0, 1, OVERFLOW, "log emptied");
+    write_for_irq(REG_IRQ_ENABLE, 32'h1FF, 0, "IRQ_ENABLE written 0x1FF");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    write_for_irq(REG_IRQ_ENABLE, 32'h3FF, 1, "IRQ_ENABLE written 0x3FF");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    write_for_irq(REG_IRQ_ENABLE, 32'h100, 0, "IRQ_ENABLE written 0x100");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    write_for_irq(REG_IRQ_ENABLE, OVERFLOW, 1, "IRQ_ENABLE written 0x200");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    end_phase();
+
+    begin_phase("irq falls when LOG_POP clears the overflow of an empty log");
+    write_for_irq(REG_LOG_POP, 32'h100, 0, "LOG_POP bit 8");
+    check_overflow_state(0, 0, OVERFLOW, "overflow cleared");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    end_phase();
+
+    begin_phase("irq falls when LOG_POP clears the overflow of a full log");
+    send_misses(LOG_DEPTH, "misses that fill the log");
+    overflow_raises_irq("the second overflow");
+    write_for_irq(REG_LOG_POP, 32'h100, 0, "LOG_POP bit 8");
+    check_overflow_state(LOG_DEPTH, 0, OVERFLOW, "overflow cleared, log full");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    hold_irq(-1, "");
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
+  // Overflow in the core cycle of the LOG_POP write that clears it
+
+  // Directed misses by the core edge at which they transferred
+  bit watch_misses = 0;
+  realtime miss_times [$];
+  logic [18:0] miss_entries [$];
+
+  always @(posedge clk_core) begin
+    #0.02;
+    if (watch_misses && req_taken && req_offer.directed) begin
+      miss_times.push_back($realtime - 0.02);
+      miss_entries.push_back({3'(req_offer.host), req_offer.tag});
+    end
+  end
+
+  // Host and tag of every entry the log holds, oldest first
+  logic [18:0] log_content [$];
+
+  // Send misses and follow which of them the log takes
+  task automatic follow_misses(int count, bit taken);
+    miss_entries.delete();
+    miss_times.delete();
+    send_misses(count, "misses of the sweep");
+    if (miss_entries.size() != count)
+      phase_fail($sformatf("%0d of %0d misses seen", miss_entries.size(), count));
+    if (taken) foreach (miss_entries[position]) log_content.push_back(miss_entries[position]);
+  endtask
+
+  // Bring the log back to 16 entries with the overflow set
+  task automatic refill_overflowed();
+    logic [31:0] status;
+    bit error;
+    apb_read(REG_LOG_STATUS, status, error);
+    if (status[4:0] < LOG_DEPTH) follow_misses(LOG_DEPTH - status[4:0], 1);
+    if (!status[8] || status[4:0] < LOG_DEPTH) begin
+      core_wait(30);
+      follow_misses(1, 0);
+    end
+    core_wait(10);
+    expect_register(REG_LOG_STATUS, 32'h0000_0110, "log refilled");
+  endtask
+
+  // Every try starts on a pclk edge at the same phase of clk_core, so that the LOG_POP write reaches the core at
+  // the same core edge in every try
+  int try_phase_ps = -1;
+
+  task automatic pclk_at_try_phase();
+    int phase;
+    for (int searched = 0; searched < 2000; searched++) begin
+      @(posedge pclk);
+      phase = whole_ps($realtime - core_rise_last);
+      if (try_phase_ps < 0) try_phase_ps = phase;
+      if (phase == try_phase_ps) break;
+    end
+    if (phase != try_phase_ps) phase_fail($sformatf("no pclk edge %0d ps after a core edge", try_phase_ps));
+    #0.05;
+  endtask
+
+  // Write LOG_POP with the value while one miss transfers delay core cycles after the pclk edge the write starts
+  // from. The offset is the miss's core edge counted from the first edge of the access phase.
+  task automatic same_cycle_try(logic [31:0] value, int delay, output int offset, output int entries,
+                                output bit overflow);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [31:0] irq_status;
+    bit error;
+    bit aborted;
+    pclk_at_try_phase();
+    miss_entries.delete();
+    miss_times.delete();
+    fork
+      apb_access(1, REG_LOG_POP, value, rdata, error, aborted);
+      begin
+        core_wait(delay);
+        send_misses(1, "miss of the try");
+      end
+    join
+    if (error || aborted) phase_fail($sformatf("LOG_POP write of 0x%03h ended with pslverr %0b", value, error));
+    offset = miss_times.size() == 1 ? $rtoi($floor((miss_times[0] - access_time) / core_period + 0.5)) : -1000;
+    if (miss_times.size() != 1) phase_fail("miss of the try not seen");
+    core_wait(40);
+
+    // Bit 9 must read as the overflow bit in every try
+    apb_read(REG_LOG_STATUS, status, error);
+    apb_read(REG_IRQ_STATUS, irq_status, error);
+    if (irq_status !== {22'd0, status[8], status[4:0] != 0, 8'd0})
+      phase_fail($sformatf("offset %0d: IRQ_STATUS reads 0x%08h with LOG_STATUS 0x%08h", offset, irq_status, status));
+    entries = status[4:0];
+    overflow = status[8];
+
+    // A pop removes the oldest entry, and the miss is the newest when the log took it
+    if (value[0]) void'(log_content.pop_front());
+    if (value[0] && entries == LOG_DEPTH) log_content.push_back(miss_entries[0]);
+    if (entries != (value[0] ? LOG_DEPTH - 1 : LOG_DEPTH) && !(value[0] && entries == LOG_DEPTH))
+      phase_fail($sformatf("offset %0d: %0d entries after LOG_POP 0x%03h", offset, entries, value));
+  endtask
+
+  // The LOG_POP write reaches the core at an edge that the ports do not show. The bench therefore moves one miss
+  // across it a core edge per try, every try starting at the same phase of pclk against clk_core, so that one try
+  // puts the overflow in the core cycle of the write. The pop of a write of 0x101 marks that cycle. A miss before
+  // it is dropped and its overflow cleared (15 entries, overflow clear), and a miss after it is taken (16 entries).
+  // A miss in the cycle of the pop is either taken into the freed entry, or dropped with its overflow kept
+  // (15 entries, overflow set). A write of 0x100 must keep the overflow of a miss from that same offset on, and a
+  // design in which clearing wins keeps it only from the next offset. Dropping the miss with clearing winning
+  // looks at the ports exactly like taking it with setting winning, so both outcomes at the pop are accepted.
+  task automatic overflow_same_cycle_phases();
+    int offset;
+    int entries;
+    bit overflow;
+    int coarse_delay;
+    int pop_outcome [int];
+    int clear_outcome [int];
+    int pop_cycle;
+    int clear_cycle;
+    int marked;
+    int lowest;
+    int highest;
+    int skew;
+    string outcome;
+    logic [31:0] head;
+    bit error;
+
+    begin_phase("log full with the overflow set");
+    watch_misses = 1;
+    log_content.delete();
+    follow_misses(LOG_DEPTH, 1);
+    core_wait(30);
+    follow_misses(1, 0);
+    core_wait(10);
+    check_overflow_state(LOG_DEPTH, 1, 0, "log overflowed");
+    end_phase();
+
+    begin_phase("coarse sweep of LOG_POP 0x100 against one miss");
+    coarse_delay = -1;
+    for (int delay = 0; delay <= 120 && coarse_delay < 0; delay += 6) begin
+      same_cycle_try(32'h100, delay, offset, entries, overflow);
+      $display("[%0.1f ns] delay %0d, offset %0d: %0d entries, overflow %0b", $realtime, delay, offset, entries,
+               overflow);
+      if (overflow) coarse_delay = delay;
+      refill_overflowed();
+    end
+    if (coarse_delay < 12) phase_fail($sformatf("a miss at delay %0d kept the overflow", coarse_delay));
+    end_phase();
+
+    begin_phase("fine sweep of LOG_POP 0x101 and 0x100 against one miss");
+    lowest = 1000;
+    highest = -1000;
+    skew = 1000;
+    for (int delay = coarse_delay - 12; delay <= coarse_delay + 4; delay++) begin
+      same_cycle_try(32'h101, delay, offset, entries, overflow);
+      pop_outcome[offset] = entries == LOG_DEPTH ? 2 : overflow;
+      refill_overflowed();
+      if (skew == 1000) skew = offset - delay;
+      if (offset - delay != skew) phase_fail($sformatf("delay %0d gave offset %0d, not %0d", delay, offset, delay + skew));
+      same_cycle_try(32'h100, delay, offset, entries, overflow);
+      clear_outcome[offset] = overflow;
+      refill_overflowed();
+      if (offset - delay != skew) phase_fail($sformatf("delay %0d gave offset %0d, not %0d", delay, offset, delay + skew));
+      if (offset < lowest) lowest = offset;
+      if (offset > highest) highest = offset;
+      outcome = "miss dropped, overflow clear";
+      if (pop_outcome[offset] == 1) outcome = "miss dropped, overflow set";
+      if (pop_outcome[offset] == 2) outcome = "miss taken";
+      $display("[%0.1f ns] offset %0d: after 0x101 %s, after 0x100 overflow %0b", $realtime, offset, outcome,
+               clear_outcome[offset]);
+    end
+
+    // Both sweeps step once, at the same offset
+    pop_cycle = 1000;
+    clear_cycle = 1000;
+    marked = 0;
+    foreach (pop_outcome[key]) begin
+      if (pop_outcome[key] == 1) marked++;
+      if (pop_outcome[key] != 0 && key < pop_cycle) pop_cycle = key;
+    end
+    foreach (clear_outcome[key]) if (clear_outcome[key] && key < clear_cycle) clear_cycle = key;
+    foreach (pop_outcome[key])
+      if (key == pop_cycle ? pop_outcome[key] == 0 : pop_outcome[key] != (key < pop_cycle ? 0 : 2))
+        phase_fail($sformatf("offset %0d: LOG_POP 0x101 gave outcome %0d, the cycle of the pop is offset %0d", key,
+                             pop_outcome[key], pop_cycle));
+    foreach (clear_outcome[key])
+      if (clear_outcome[key] != (key >= clear_cycle))
+        phase_fail($sformatf("offset %0d: overflow %0b after LOG_POP 0x100, first kept at offset %0d", key,
+                             clear_outcome[key], clear_cycle));
+    if (pop_cycle <= lowest || pop_cycle > highest || clear_cycle <= lowest || clear_cycle > highest)
+      phase_fail($sformatf("offsets %0d to %0d do not span both steps, at %0d and %0d", lowest, highest, pop_cycle,
+                           clear_cycle));
+    if (clear_cycle != pop_cycle)
+      phase_fail($sformatf("the miss at offset %0d met the pop, but the overflow was kept first at offset %0d",
+                           pop_cycle, clear_cycle));
+    outcome = marked > 0 ? "dropped" : "taken";
+    $display("[%0.1f ns] the miss at offset %0d meets the LOG_POP write and is %s, and its overflow stays", $realtime,
+             pop_cycle, outcome);
+    end_phase();
+
+    begin_phase("log content after the sweep");
+    watch_misses = 0;
+    if (log_content.size() != LOG_DEPTH)
+      phase_fail($sformatf("the sweep followed %0d entries, expected %0d", log_content.size(), LOG_DEPTH));
+    foreach (log_content[position]) begin
+      apb_read(REG_LOG_HEAD, head, error);
+      if (error || head !== {log_content[position][15:0], 9'd0, log_content[position][18:16], 4'(CAUSE_RANGE)})
+        phase_fail($sformatf("entry %0d: LOG_HEAD reads 0x%08h, expected host %0d tag 0x%04h", position, head,
+                             log_content[position][18:16], log_content[position][15:0]));
+      apb_write(REG_LOG_POP, 32'h1);
+    end
+    apb_write(REG_LOG_POP, 32'h100);
+    expect_register(REG_LOG_STATUS, 32'h0, "log emptied");
+    expect_register(REG_IRQ_STATUS, 32'h0, "log emptied");
+
+    // The sweep followed the log itself, so the model's copy is dropped
+    model.log_expected.delete();
+    model.log_full = 0;
+    model.log_overflow = 0;
+    model.log_overflow_possible = 0;
+    model.overflow_uncertain = 0;
+    end_phase();
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
+  // Overflow interrupt across the three resets
+
+  task automatic overflow_reset_core_phases();
+    logic [31:0] data;
+    bit error;
+    int reads;
+
+    begin_phase("both bit 9s set, host 7 flooding misses into the full log");
+    overflow_enabled();
+    reject_hosts = 8'h80;
+    start_traffic(8'hFF, 8'hFF);
+    core_wait(400);
+    end_phase();
+
+    begin_phase("core reset in mid-traffic");
+    hold_irq(-1, "");
+    #0.37;
+    rst_core_n = 0;
+    core_wait(4);
+    traffic_on = 0;
+    reject_hosts = '0;
+    irq_reaches(0, core_reset_effect_time, 0, "the core reset");
+    apb_read(REG_IRQ_ENABLE, data, error);
+    if (!error || data != 0)
+      phase_fail($sformatf("IRQ_ENABLE read during the core reset gave 0x%08h pslverr %0b", data, error));
+    apb_read(REG_IRQ_STATUS, data, error);
+    if (!error || data != 0)
+      phase_fail($sformatf("IRQ_STATUS read during the core reset gave 0x%08h pslverr %0b", data, error));
+    core_wait(20);
+
+    // The bridge learns of the end of the reset through synchronizers, so the first read may still end with
+    // pslverr, and then reads 0 as during the reset
+    release_with_read(0, REG_IRQ_ENABLE, data, error);
+    if (data != 0) phase_fail($sformatf("IRQ_ENABLE reads 0x%08h in the first cycle after the core reset", data));
+    reads = 1;
+    while (error && reads < APB_READY_LIMIT) begin
+      apb_read(REG_IRQ_ENABLE, data, error);
+      reads++;
+    end
+    if (error) phase_fail($sformatf("IRQ_ENABLE reads end with pslverr %0d accesses after the core reset", reads));
+    else $display("[%0.1f ns] read %0d after the core reset is the first without pslverr", $realtime, reads);
+    check_overflow_state(0, 0, 0, "after the core reset");
+    expect_register(REG_LOG_HEAD, 32'h0, "after the core reset");
+    expect_register(REG_LOG_ADDR_LO, 32'h0, "after the core reset");
+    expect_register(REG_LOG_ADDR_HI, 32'h0, "after the core reset");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    end_phase();
+
+    begin_phase("overflow after the core reset with IRQ_ENABLE at its reset value");
+    wait_ready_all("after the core reset", 4000);
+    send_misses(LOG_DEPTH, "misses that fill the log");
+    overflow_miss();
+    core_wait(10);
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    check_overflow_state(LOG_DEPTH, 1, 0, "overflow after the core reset");
+    write_for_irq(REG_IRQ_ENABLE, OVERFLOW, 1, "IRQ_ENABLE written 0x200");
+    write_for_irq(REG_IRQ_ENABLE, 32'h0, 0, "IRQ_ENABLE written 0");
+    hold_irq(-1, "");
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+    program_default_ranges();
+  endtask
+
+  task automatic overflow_reset_mem_phases();
+    logic [31:0] data;
+    bit error;
+
+    begin_phase("both bit 9s set, host 7 flooding misses into the full log");
+    overflow_enabled();
+    reject_hosts = 8'h80;
+    start_traffic(8'hFF, 8'hFF);
+    core_wait(400);
+    end_phase();
+
+    begin_phase("memory reset in mid-traffic");
+    hold_irq(1, "through the memory reset");
+    #0.44;
+    rst_mem_n = 0;
+    core_wait(20);
+    release_with_read(1, REG_IRQ_STATUS, data, error);
+    if (error || data != 32'h0000_0300)
+      phase_fail($sformatf("IRQ_STATUS reads 0x%08h (pslverr %0b) in the first cycle after the memory reset", data,
+                           error));
+    expect_register(REG_IRQ_ENABLE, OVERFLOW, "after the memory reset");
+    expect_register(REG_LOG_STATUS, 32'h0000_0110, "after the memory reset");
+    core_wait(300);
+    traffic_on = 0;
+    reject_hosts = '0;
+    drain(phase_name);
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "after the memory reset");
+    end_phase();
+
+    begin_phase("overflow cleared and set again after the memory reset");
+    write_for_irq(REG_LOG_POP, 32'h100, 0, "LOG_POP bit 8");
+    check_overflow_state(LOG_DEPTH, 0, OVERFLOW, "overflow cleared");
+    overflow_raises_irq("a new overflow");
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "overflow set again");
+    hold_irq(-1, "");
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  task automatic overflow_reset_apb_phases();
+    logic [31:0] data;
+    bit error;
+
+    begin_phase("both bit 9s set under traffic");
+    overflow_enabled();
+    start_traffic(8'hFF, 8'hFF);
+    core_wait(200);
+    end_phase();
+
+    begin_phase("APB reset with both bit 9s set");
+    apb_reset_fall();
+    pclk_wait(3);
+    hold_irq(-1, "");
+    release_with_read(2, REG_IRQ_ENABLE, data, error);
+    if (error || data != OVERFLOW)
+      phase_fail($sformatf("IRQ_ENABLE reads 0x%08h (pslverr %0b) in the first cycle after the APB reset", data,
+                           error));
+    irq_after_apb_reset(1);
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "after the APB reset");
+    end_phase();
+
+    begin_phase("APB reset with the overflow set and its enable clear");
+    write_for_irq(REG_IRQ_ENABLE, 32'h0, 0, "IRQ_ENABLE written 0");
+    apb_reset_fall();
+    pclk_wait(3);
+    release_with_read(2, REG_IRQ_STATUS, data, error);
+    if (error || data != 32'h0000_0300)
+      phase_fail($sformatf("IRQ_STATUS reads 0x%08h (pslverr %0b) in the first cycle after the APB reset", data,
+                           error));
+    irq_after_apb_reset(0);
+    check_overflow_state(LOG_DEPTH, 1, 0, "after the APB reset");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    write_for_irq(REG_IRQ_ENABLE, OVERFLOW, 1, "IRQ_ENABLE written 0x200");
+    end_phase();
+
+    begin_phase("APB reset with the enable set and the overflow clear");
+    write_for_irq(REG_LOG_POP, 32'h100, 0, "LOG_POP bit 8");
+    apb_reset_fall();
+    pclk_wait(3);
+    release_with_read(2, REG_LOG_STATUS, data, error);
+    if (error || data != 32'h0000_0010)
+      phase_fail($sformatf("LOG_STATUS reads 0x%08h (pslverr %0b) in the first cycle after the APB reset", data,
+                           error));
+    irq_after_apb_reset(0);
+    check_overflow_state(LOG_DEPTH, 0, OVERFLOW, "after the APB reset");
+    pclk_wait(IRQ_DELAY_LIMIT + 4);
+    overflow_raises_irq("an overflow after the APB reset");
+    check_overflow_state(LOG_DEPTH, 1, OVERFLOW, "overflow after the APB reset");
+    hold_irq(-1, "");
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    stop_traffic();
+    drain(phase_name);
+    check_log(phase_name);
+    end_phase();
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
+  // Overflow phases within the register and reset runs
+
+  // Close what ran before with the end-of-run checks, then bring the block and the stimulus back to the state that
+  // start_run leaves, so that the overflow phases start as they would in a run of their own
+  task automatic restart_run(string label);
+    finish_checks();
+    $display("[%0.1f ns] restart before %s", $realtime, label);
+
+    // Restore the stimulus settings of a fresh run
+    latency_min = 30;
+    latency_max = 34;
+    ndr_ready_percent = 100;
+    drs_ready_percent = 100;
+    ndr_credits = 0;
+    drs_credits = 0;
+    error_host = -1;
+    error_kind = -1;
+    error_every = 0;
+    reject_hosts = '0;
+    check_mem_recovery_time = 1;
+    miss_host = 0;
+    hold_irq(-1, "");
+
+    // Drop the three resets on a whole pclk period. At the sign-off periods that puts every clock at the phase it
+    // has at time 0, and 45.8 ns later is where start_run releases them.
+    while (apb_op_pending || apb_state != 0) pclk_wait(1);
+    #(pclk_period * ($floor($realtime / pclk_period) + 1) - $realtime);
+    rst_core_n = 0;
+    rst_mem_n = 0;
+    apb_presetn = 0;
+    void'($urandom(seed));
+    #45.8;
+
+    // Release them in the order of start_run
+    hold_reset(core_fall_time, core_period);
+    rst_core_n = 1;
+    #1.7;
+    hold_reset(mem_fall_time, mem_period);
+    rst_mem_n = 1;
+    #5.1;
+    hold_reset(apb_fall_time, pclk_period);
+    apb_presetn = 1;
+    wait_ready_all("restart");
+    ndr_ready_mode = 0;
+    drs_ready_mode = 0;
+
+    apb_check(REG_ID);
+    apb_check(REG_CONFIG);
+    program_default_ranges();
+  endtask
+
+  task automatic overflow_register_phases();
+    restart_run("the overflow status phases");
+    overflow_status_phases();
+
+    restart_run("the overflow write phases");
+    overflow_write_phases();
+
+    restart_run("the overflow interrupt phases");
+    overflow_irq_phases();
+
+    restart_run("the overflow same-cycle phases");
+    overflow_same_cycle_phases();
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
   // Run selection, one process for each run so that each compiles on its own
 
   string tests [$] = '{"workload", "isolate_viral", "isolate_poison", "isolate_memory", "isolate_pair", "ranges",
