// Charadrius-HIU testbench runs

  int walk_worst;
  int walk_measured;
  int ranges_per_host;

  // Waits that end just after a rising edge, away from the drivers and monitors
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.05;
  endtask

  task automatic pclk_wait(int cycles);
    repeat (cycles) @(posedge pclk);
    #0.05;
  endtask

  // New phases stop the run at their end once it has failed, to keep a failing run short
  task automatic stop_if_failed();
    if (error_count > 0) begin
      $display("run stopped after a failed phase");
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "phase failed");
    end
  endtask

  task automatic stop_on_errors();
    if (error_count >= error_limit) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $fatal(1, "error limit");
    end
  endtask

  // Directed phases name themselves in every failure and stop the run at their end once they have failed
  string phase_name = "";
  int phase_errors = 0;

  task automatic begin_phase(string name);
    phase_name = name;
    phase_errors = error_count;
    $display("phase %s", name);
  endtask

  function automatic void phase_fail(string message);
    report_error($sformatf("FAIL %s: %s", phase_name, message));
  endfunction

  task automatic end_phase();
    if (error_count > phase_errors) $display("FAIL phase %s: %0d errors", phase_name, error_count - phase_errors);
    else $display("phase %s passed", phase_name);
    stop_if_failed();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // APB access

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit aborted);
    int guard = 0;
    while (apb_op_pending || apb_state != 0) pclk_wait(1);
    apb_op_write = write;
    apb_op_addr = addr;
    apb_op_wdata = wdata;
    apb_op_done = 0;
    apb_op_pending = 1;
    while (!apb_op_done && guard < 200) begin
      pclk_wait(1);
      guard++;
    end
    if (!apb_op_done) report_error($sformatf("APB access to 0x%03h never completed", addr));
    rdata = apb_op_rdata;
    error = apb_op_error;
    aborted = apb_op_aborted;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, addr, data, rdata, error, aborted);
    if (error != expect_error)
      report_error($sformatf("APB write 0x%08h to 0x%03h ended with pslverr %0b, expected %0b", data, addr, error,
                             expect_error));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(0, addr, '0, data, error, aborted);
  endtask

  // Read a register and compare it with the model where the model knows its value
  task automatic apb_check(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit expected_error;
    bit known;
    apb_read(addr, data, error);
    model.expected_read(addr, expected, expected_error, known);
    if (error != expected_error)
      report_error($sformatf("APB read of 0x%03h ended with pslverr %0b, expected %0b", addr, error,
                             expected_error));
    else if (error && data != 0)
      report_error($sformatf("APB read of 0x%03h with pslverr returned 0x%08h, expected 0", addr, data));
    else if (known && data != expected)
      report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic check_host_open(int host, int expected);
    logic [31:0] data;
    bit error;
    apb_read(host_open_addr(host), data, error);
    if (error || data != expected)
      report_error($sformatf("HOST_OPEN of host %0d reads %0d (pslverr %0b), expected %0d", host, data, error,
                             expected));
  endtask

  task automatic check_host_state(int host);
    apb_check(host_state_addr(host));
  endtask

  // Range writes leave the check open until the last one has completed
  task automatic program_range(int host, int range, logic [45:0] base, logic [45:0] limit, bit enable);
    model.range_unstable[host]++;
    apb_write(range_addr(host, range, 0), base[31:0]);
    apb_write(range_addr(host, range, 1), {enable, 17'd0, base[45:32]});
    apb_write(range_addr(host, range, 2), limit[31:0]);
    apb_write(range_addr(host, range, 3), {18'd0, limit[45:32]});
    model.range_unstable[host]--;
  endtask

  function automatic logic [45:0] default_base(int host);
    return {3'(host), 43'h0};
  endfunction

  function automatic logic [45:0] default_limit(int host);
    return {3'(host), 43'h0} + 46'h0_0FFF_FFFF;
  endfunction

  task automatic program_default_ranges();
    for (int host = 0; host < HOSTS; host++)
      program_range(host, 0, default_base(host), default_limit(host), 1);
  endtask

  // Release, with the outcome the test predicts
  task automatic release_host(int host, bit expect_ok);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    model.release_pending[host] = 1;
    apb_access(1, host_state_addr(host), 32'h8000_0000, rdata, error, aborted);
    if (expect_ok && error) report_error($sformatf("release of host %0d refused with pslverr", host));
    if (!expect_ok && !error) report_error($sformatf("release of host %0d accepted, expected pslverr", host));
    if (!error) model.release_host(host);
    model.release_pending[host] = 0;
    if (error) $display("[%0.1f ns] release of host %0d refused", $realtime, host);
    else $display("[%0.1f ns] release of host %0d done", $realtime, host);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Traffic

  task automatic send_beat(int stream, int host, logic [3:0] opcode, logic [45:0] addr, bit poison = 0,
                           bit pick_address = 0);
    directed_t beat;
    beat.host = host;
    beat.opcode = opcode;
    beat.addr = addr;
    beat.poison = poison;
    beat.pick_address = pick_address;
    if (stream == STREAM_REQ) directed_req.push_back(beat);
    else directed_rwd.push_back(beat);
  endtask

  task automatic send_reads(int host, int count);
    for (int beat = 0; beat < count; beat++) send_beat(STREAM_REQ, host, 4'd1, '0, 0, 1);
  endtask

  task automatic send_writes(int host, int count);
    for (int beat = 0; beat < count; beat++) send_beat(STREAM_RWD, host, 4'($urandom_range(15)), '0, 0, 1);
  endtask

  task automatic wait_directed(string label, int timeout_cycles = 4000);
    int waited = 0;
    while ((directed_req.size() > 0 || directed_rwd.size() > 0) && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      report_error($sformatf("%s: %0d Req and %0d RwD beats never transferred", label, directed_req.size(),
                             directed_rwd.size()));
      $display("  ready bits 0x%02h/0x%02h, open requests by host %0d %0d %0d %0d %0d %0d %0d %0d", cxl_m2s_req_ready,
               cxl_m2s_rwd_ready, model.open_requests(0), model.open_requests(1), model.open_requests(2),
               model.open_requests(3), model.open_requests(4), model.open_requests(5), model.open_requests(6),
               model.open_requests(7));
    end
  endtask

  task automatic wait_at_memory(int host, int count, string label, int timeout_cycles = 4000);
    int waited = 0;
    while (model.at_memory_count(host) < count && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= timeout_cycles)
      report_error($sformatf("%s: host %0d has %0d requests at memory, expected %0d", label, host,
                             model.at_memory_count(host), count));
  endtask

  task automatic wait_walk(int host, string label, int timeout_cycles = 3000);
    int waited = 0;
    while (!model.walk_done[host] && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (!model.walk_done[host])
      report_error($sformatf("%s: walk of host %0d did not answer its %0d open writes within %0d cycles", label,
                             host, model.walk_remaining[host], timeout_cycles));
  endtask

  // Walk length from the error edge to the last poisoned NDR of the host
  task automatic report_walk(int host, string label, bit uncontended);
    int cycles = model.walk_cycles[host];
    if (uncontended) $display("[%0.1f ns] walk of host %0d after %s: %0d core cycles", $realtime, host, label, cycles);
    else $display("[%0.1f ns] walk of host %0d after %s: %0d core cycles, contended", $realtime, host, label, cycles);
    if (!uncontended) return;
    if (cycles < 0) begin
      report_error($sformatf("walk of host %0d after %s gave no poisoned NDR", host, label));
      return;
    end
    walk_measured++;
    if (cycles > walk_worst) walk_worst = cycles;
    if (cycles > WALK_LIMIT_CYCLES)
      report_error($sformatf("walk of host %0d after %s took %0d core cycles, limit %0d", host, label, cycles,
                             WALK_LIMIT_CYCLES));
  endtask

  task automatic start_traffic(logic [7:0] req_mask, logic [7:0] rwd_mask);
    req_host_mask = req_mask;
    rwd_host_mask = rwd_mask;
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    same_host = -1;
    core_wait(2);
  endtask

  task automatic wait_ready_all(string label, int timeout_cycles = 2000);
    int waited = 0;
    while ((cxl_m2s_req_ready != 8'hFF || cxl_m2s_rwd_ready != 8'hFF) && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= timeout_cycles)
      report_error($sformatf("%s: ready bits 0x%02h/0x%02h after %0d cycles", label, cxl_m2s_req_ready,
                             cxl_m2s_rwd_ready, timeout_cycles));
  endtask

  // Stop the offers and let every open request complete
  task automatic drain(string label, int timeout_cycles = 20000);
    int waited = 0;
    traffic_on = 0;
    same_host = -1;
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    mem_ready_mode = 0;
    hold_hosts = '0;
    wait_directed(label);
    while ((model.open_total() > 0 || mem_list.size() > 0) && waited < timeout_cycles) begin
      core_wait(10);
      waited += 10;
    end
    if (waited >= timeout_cycles) begin
      report_error($sformatf("%s: %0d requests still open and %0d at memory after %0d cycles", label,
                             model.open_total(), mem_list.size(), timeout_cycles));
      model.list_open(12);
    end
    core_wait(30);
    $display("[%0.1f ns] %s drained", $realtime, label);
    stop_on_errors();
  endtask

  // Pop every log entry and compare it with the events the model saw
  task automatic check_log(string label);
    logic [31:0] status;
    logic [31:0] head;
    logic [31:0] addr_low;
    logic [31:0] addr_high;
    bit error;
    int count;
    int required;
    int total;
    bit overflow;
    required = model.log_required();
    total = model.log_expected.size();
    apb_read(REG_LOG_STATUS, status, error);
    count = status[4:0];
    overflow = status[8];
    if (error || status[31:9] != 0 || status[7:5] != 0)
      report_error($sformatf("%s: LOG_STATUS reads 0x%08h (pslverr %0b)", label, status, error));
    if (count < (required < LOG_DEPTH ? required : LOG_DEPTH) || count > (total < LOG_DEPTH ? total : LOG_DEPTH))
      report_error($sformatf("%s: log holds %0d entries, the model expects %0d to %0d", label, count, required,
                             total));
    if (model.log_overflow && !overflow) report_error($sformatf("%s: log overflow bit not set", label));
    if (!model.log_overflow_possible && overflow) report_error($sformatf("%s: log overflow bit set", label));

    for (int entry = 0; entry < count; entry++) begin
      apb_read(REG_LOG_HEAD, head, error);
      apb_read(REG_LOG_ADDR_LO, addr_low, error);
      apb_read(REG_LOG_ADDR_HI, addr_high, error);
      if (head[15:7] != 0 || addr_high[31:14] != 0)
        report_error($sformatf("%s: log entry has undefined bits set: head 0x%08h addr high 0x%08h", label, head,
                               addr_high));
      model.log_pop_check(head[3:0], head[6:4], head[31:16], {addr_high[13:0], addr_low}, LOG_REORDER_NS);
      apb_write(REG_LOG_POP, 32'h1);
    end

    apb_read(REG_LOG_STATUS, status, error);
    if (status[4:0] != 0) report_error($sformatf("%s: log holds %0d entries after popping", label, status[4:0]));
    if (overflow) begin
      apb_write(REG_LOG_POP, 32'h100);
      apb_read(REG_LOG_STATUS, status, error);
      if (status[8]) report_error($sformatf("%s: LOG_POP did not clear the overflow bit", label));
    end
    else begin
      foreach (model.log_expected[position])
        if (!model.log_expected[position].optional)
          report_error($sformatf("%s: log lacks cause %0d of host %0d tag 0x%04h", label,
                                 model.log_expected[position].cause, model.log_expected[position].host,
                                 model.log_expected[position].tag));
    end
    model.log_expected.delete();
    model.log_overflow = 0;
    model.log_overflow_possible = 0;
    if (overflow) $display("[%0.1f ns] %s: %0d log entries checked, overflow", $realtime, label, count);
    else $display("[%0.1f ns] %s: %0d log entries checked", $realtime, label, count);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Start and end of a run

  task automatic start_run(bit program_ranges = 1);
    logic [31:0] data;
    bit error;
    void'($urandom(seed));
    model.core_period = core_period;
    walk_worst = -1;
    walk_measured = 0;
    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);

    // Hold every reset for four cycles of its clock and 12 ns
    #45.3;
    rst_core_n = 1;
    #1.7;
    rst_mem_n = 1;
    #5.1;
    apb_presetn = 1;
    wait_ready_all("start");
    ndr_ready_mode = 0;
    drs_ready_mode = 0;

    apb_check(REG_ID);
    apb_read(REG_CONFIG, data, error);
    ranges_per_host = data[2:0];
    if (error || ranges_per_host < 1 || ranges_per_host > MAX_RANGES || data[15:8] != 8'd8 ||
        data[31:16] != 0 || data[7:3] != 0) begin
      report_error($sformatf("CONFIG reads 0x%08h", data));
      if (ranges_per_host < 1 || ranges_per_host > MAX_RANGES) ranges_per_host = 1;
    end
    model.ranges_per_host = ranges_per_host;
    $display("CONFIG: %0d ranges per host", ranges_per_host);
    if (program_ranges) program_default_ranges();
  endtask

  task automatic finish_run();
    finish_checks();
    finish_verdict();
  endtask

  task automatic finish_checks();
    logic [31:0] data;
    bit error;
    drain("end of run");
    wait_ready_all("end of run", 500);
    for (int host = 0; host < HOSTS; host++) begin
      apb_read(host_open_addr(host), data, error);
      if (data != 0) report_error($sformatf("HOST_OPEN of host %0d reads %0d at the end", host, data));
    end
    for (int index = 0; index < INDICES; index++)
      if (model.data_pending[index] != null)
        report_error($sformatf("data beat under index %0d never paired: %s", index,
                               model.data_pending[index].describe()));
    void'(model.never_issued());
    for (int host = 0; host < HOSTS; host++)
      $display("host %0d: %0d accepted, %0d rejected, %0d issued, %0d headers (%0d poisoned)", host,
               model.accepted[host], model.rejected[host], model.issued[host], model.headers[host],
               model.poisoned_headers[host]);
    $display("read data beats paired: %0d, longest APB wait: %0d pclk cycles", model.data_beats, apb_wait_max);
    $display("poisoned answers: %0d NDR by walk or flush, %0d DRS with data, %0d DRS without data for accepted reads, %0d for rejected reads",
             model.ndr_walked, model.drs_data_poisoned, model.drs_nodata_accepted, model.drs_nodata_rejected);
  endtask

  task automatic finish_verdict();
    if (walk_measured > 0) $display("FIGURE uncontended_walk_cycles %0d", walk_worst);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  // Stop a run early once errors pile up
  always @(posedge pclk) stop_on_errors();

  // ------------------------------------------------------------------------------------------------------------
  // Entry freeing, one completion at a time

  task automatic check_open_bounds(int host, string label);
    logic [31:0] data;
    bit error;
    int floor;
    int ceiling;
    apb_read(host_open_addr(host), data, error);
    floor = model.entries_held(host);
    ceiling = model.entries_unfreed(host);
    if (error || data < floor || data > ceiling)
      report_error($sformatf("%s: HOST_OPEN of host %0d reads %0d (pslverr %0b), the ports show %0d to %0d entries held",
                             label, host, data, error, floor, ceiling));
  endtask

  // Fill a host's entries with requests that memory holds, reads and writes taking turns when both are asked
  task automatic fill_host(int host, bit reads, bit writes, int count);
    int held = model.at_memory_count(host);
    hold_hosts[host] = 1;
    for (int beat = 0; beat < count; beat++)
      if (reads && (!writes || beat % 2 == 0)) send_reads(host, 1);
      else send_writes(host, 1);
    wait_directed($sformatf("held requests of host %0d", host));
    wait_at_memory(host, held + count, "held requests");
  endtask

  // Let memory return one held index, past the hold of its host
  task automatic complete_index(int index, string label);
    hiu_request request = model.at_memory[index];
    int waited = 0;
    if (request == null) begin
      report_error($sformatf("%s: memory holds nothing under index %0d", label, index));
      return;
    end
    cpl_next = index;
    while (model.at_memory[index] == request && waited < 300) begin
      core_wait(1);
      waited++;
    end
    if (model.at_memory[index] == request)
      report_error($sformatf("%s: completion of index %0d never transferred", label, index));
  endtask

  task automatic wait_header(hiu_request request, string label);
    int waited = 0;
    if (request == null) return;
    while (!request.header_done && waited < 300) begin
      core_wait(1);
      waited++;
    end
    if (!request.header_done) report_error($sformatf("%s: no header for %s", label, request.describe()));
  endtask

  function automatic string mix_name(bit reads, bit writes);
    if (reads && writes) return "reads and writes";
    return reads ? "reads" : "writes";
  endfunction

  // Odd indices first, then the even ones, which memory holds while the odd ones are reused
  task automatic free_one_by_one(int host, bit reads, bit writes);
    string label;
    int order [$];
    int base;
    label = $sformatf("host %0d %s one by one", host, mix_name(reads, writes));
    base = host * INDICES_PER_HOST;
    $display("phase entry freeing: %s, odd indices first", label);
    fill_host(host, reads, writes, INDICES_PER_HOST);
    check_open_bounds(host, label);
    for (int index = base + 1; index < base + INDICES_PER_HOST; index += 2) order.push_back(index);
    for (int index = base; index < base + INDICES_PER_HOST; index += 2) order.push_back(index);

    foreach (order[position]) begin
      hiu_request request;
      if (position == INDICES_PER_HOST / 2) begin
        fill_host(host, reads, writes, INDICES_PER_HOST / 2);
        check_open_bounds(host, label);
      end
      request = model.at_memory[order[position]];
      complete_index(order[position], label);
      wait_header(request, label);
      core_wait(8);
      check_open_bounds(host, label);
      stop_on_errors();
    end
    hold_hosts[host] = 0;
    drain(label);
    check_host_open(host, 0);
  endtask

  // Neighbouring indices complete together, higher first, and their headers transfer one at a time
  task automatic free_in_pairs(int host, bit reads, bit writes);
    string label;
    int base;
    label = $sformatf("host %0d %s in pairs", host, mix_name(reads, writes));
    base = host * INDICES_PER_HOST;
    $display("phase entry freeing: %s, one header at a time", label);
    fill_host(host, reads, writes, INDICES_PER_HOST);
    ndr_credits = 0;
    drs_credits = 0;
    ndr_ready_mode = 3;
    drs_ready_mode = 3;

    for (int pair = 0; pair < INDICES_PER_HOST / 2; pair++) begin
      hiu_request requests [2];
      requests[0] = model.at_memory[base + 2 * pair + 1];
      requests[1] = model.at_memory[base + 2 * pair];
      complete_index(base + 2 * pair + 1, label);
      complete_index(base + 2 * pair, label);
      core_wait(30);
      check_open_bounds(host, label);

      for (int header = 0; header < 2; header++) begin
        int headers_before = model.headers[host];
        int waited = 0;
        bit read_waiting = 0;
        foreach (requests[position])
          if (requests[position] != null && !requests[position].header_done &&
              requests[position].kind == KIND_READ)
            read_waiting = 1;
        if (read_waiting) drs_credits = 1;
        else ndr_credits = 1;
        while (model.headers[host] == headers_before && waited < 200) begin
          core_wait(1);
          waited++;
        end
        if (model.headers[host] == headers_before)
          report_error($sformatf("%s: header %0d of pair %0d never came", label, header, pair));
        ndr_credits = 0;
        drs_credits = 0;
        core_wait(8);
        check_open_bounds(host, label);
      end
      stop_on_errors();
    end
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    hold_hosts[host] = 0;
    drain(label);
    check_host_open(host, 0);
  endtask

  task automatic free_sweeps(int host);
    stop_traffic();
    drain("before entry freeing");
    latency_min = 2;
    latency_max = 4;
    free_one_by_one(host, 1, 0);
    free_one_by_one(host, 0, 1);
    free_one_by_one(host, 1, 1);
    free_in_pairs(host, 1, 0);
    free_in_pairs(host, 1, 1);
    stop_if_failed();
    latency_min = 30;
    latency_max = 34;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 1: sustained workload and throughput

  task automatic measure_window(int edges);
    measure_edges = 0;
    measure_requests = 0;
    measure_writes = 0;
    measuring = 1;
    while (measure_edges < edges) core_wait(10);
    measuring = 0;
  endtask

  task automatic test_workload();
    int requests_per_kcycle;
    int writes_per_kcycle;
    start_run();
    latency_min = 30;
    latency_max = 34;
    read_percent = 60;

    $display("phase mixed: reads, invalidates and writes from all eight hosts");
    start_traffic(8'hFF, 8'hFF);
    core_wait(1500);
    measure_window(2400);
    requests_per_kcycle = measure_requests * 1000 / measure_edges;
    $display("mixed window: %0d requests in %0d clk_mem cycles", measure_requests, measure_edges);
    $display("FIGURE mem_requests_per_kcycle %0d", requests_per_kcycle);
    if (requests_per_kcycle < 1000)
      $display("mem_requests_per_kcycle is %0d, short of the goal of 1000", requests_per_kcycle);

    $display("phase writes: write lines from all eight hosts");
    start_traffic(8'h00, 8'hFF);
    core_wait(500);
    measure_window(2400);
    writes_per_kcycle = measure_writes * 1000 / measure_edges;
    $display("write window: %0d write lines in %0d clk_mem cycles", measure_writes, measure_edges);
    $display("FIGURE mem_write_lines_per_kcycle %0d", writes_per_kcycle);
    if (writes_per_kcycle < 1000)
      $display("mem_write_lines_per_kcycle is %0d, short of the goal of 1000", writes_per_kcycle);

    drain("workload");
    check_log("workload");

    free_sweeps(6);
    check_log("entry freeing");
    finish_run();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Runs 2 to 4: isolation by each event, with the walk length

  // Fill a host with open writes that memory holds, while the other hosts run
  task automatic hold_open_writes(int host, int writes, int reads);
    int waited = 0;
    req_host_mask[host] = 0;
    rwd_host_mask[host] = 0;
    while ((model.open_requests(host) > 0 || model.at_memory_count(host) > 0) && waited < 4000) begin
      core_wait(10);
      waited += 10;
    end
    hold_hosts[host] = 1;
    send_writes(host, writes);
    send_reads(host, reads);
    wait_directed($sformatf("open requests of host %0d", host));
    wait_at_memory(host, writes + reads, "held requests");
    $display("[%0.1f ns] host %0d holds %0d writes and %0d reads at memory", $realtime, host, writes, reads);
  endtask

  // Let memory answer, then release the host once nothing of it is open
  task automatic recover_host(int host);
    int waited = 0;
    logic [7:0] req_mask = req_host_mask;
    logic [7:0] rwd_mask = rwd_host_mask;
    req_host_mask[host] = 0;
    rwd_host_mask[host] = 0;
    hold_hosts[host] = 0;
    while ((model.open_requests(host) > 0 || model.at_memory_count(host) > 0) && waited < 4000) begin
      core_wait(10);
      waited += 10;
    end
    core_wait(40);
    check_host_open(host, 0);
    check_host_state(host);
    release_host(host, 1);
    check_host_state(host);
    req_host_mask = req_mask;
    rwd_host_mask = rwd_mask;
  endtask

  task automatic test_isolate_viral();
    logic [7:0] others;
    start_run();
    apb_write(REG_IRQ_ENABLE, 32'h0FF);

    $display("phase viral walk: host 3 with 64 open writes packed in its rows");
    others = 8'hFF & ~8'h08;
    start_traffic(others, others);
    hold_open_writes(3, 64, 0);
    check_host_open(3, 64);
    viral_queue.push_back(3);
    wait_walk(3, "viral");
    report_walk(3, "viral", 1);
    check_host_open(3, 64);
    check_host_state(3);
    release_host(3, 0);
    recover_host(3);

    $display("phase accepted again: host 3 after release");
    start_traffic(8'hFF, 8'hFF);
    core_wait(400);

    $display("phase queued headers: host 4 with reads at memory and requests queued behind a stalled port");
    start_traffic(8'hFF & ~8'h10, 8'hFF & ~8'h10);
    hold_open_writes(4, 4, 6);
    mem_ready_mode = 1;
    core_wait(20);
    send_reads(4, 6);
    send_writes(4, 6);
    send_beat(STREAM_REQ, 4, 4'd0, '0, 0, 1);
    wait_directed("queued requests of host 4");
    core_wait(20);
    viral_queue.push_back(4);
    core_wait(40);
    mem_ready_mode = 0;
    wait_walk(4, "viral with queued headers");
    report_walk(4, "viral with queued headers", 0);
    core_wait(200);
    recover_host(4);
    $display("host 4: %0d DRS with data poisoned, %0d DRS without data for accepted reads", model.drs_data_poisoned,
             model.drs_nodata_accepted);
    if (model.drs_data_poisoned == 0 || model.drs_nodata_accepted == 0)
      report_error("isolation of host 4 left no issued read and no discarded read to check");

    $display("phase discards behind a full completion path: host 3 isolated with 16 requests queued toward memory");
    stop_traffic();
    drain("before discards");
    for (int host = 0; host < HOSTS; host++)
      if (host != 3 && host != 4) begin
        hold_hosts[host] = 1;
        send_reads(host, 14);
        send_writes(host, 8);
      end
    wait_directed("held requests of six hosts");
    for (int host = 0; host < HOSTS; host++)
      if (host != 3 && host != 4) wait_at_memory(host, 22, "held requests of six hosts");
    mem_ready_mode = 1;
    core_wait(10);
    send_reads(3, 10);
    send_writes(3, 6);
    wait_directed("requests of host 3 queued toward memory");
    core_wait(20);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    watch_cpl_ready = 1;
    cpl_ready_low_max = 0;
    hold_hosts = '0;
    core_wait(150);
    if (cpl_ready_low_max < 20)
      report_error($sformatf("completions never backed up: mem_cpl_ready low for at most %0d clk_mem cycles",
                             cpl_ready_low_max));
    viral_queue.push_back(3);
    core_wait(30);

    // The queued requests now reach the memory side after the isolation window, while S2M still stalls
    mem_ready_mode = 0;
    core_wait(150);
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    watch_cpl_ready = 0;
    $display("mem_cpl_ready low for up to %0d clk_mem cycles with S2M ready low", cpl_ready_low_max);
    wait_walk(3, "viral with discards");
    report_walk(3, "viral with discards", 0);
    recover_host(3);
    $display("host 3: %0d DRS without data for accepted reads so far", model.drs_nodata_accepted);

    drain("isolate_viral");
    check_log("isolate_viral");

    for (int host = 0; host < HOSTS; host++) begin
      release_waiting(host);
      release_beside(host, (host + 1) % HOSTS);
      release_queued_beside(host, (host + 1) % HOSTS);
      release_late(host, 0);
      release_late(host, 1);
      check_log($sformatf("release of host %0d", host));
    end
    finish_run();
  endtask

  // Release attempt, judged against the caller's expectation
  task automatic try_release(int host, bit expect_ok, string reason, output bit released);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    model.release_pending[host] = 1;
    apb_access(1, host_state_addr(host), 32'h8000_0000, rdata, error, aborted);
    released = !error;
    if (released) model.release_host(host);
    model.release_pending[host] = 0;
    $display("[%0.1f ns] release of host %0d %s", $realtime, host, released ? "done" : "refused");
    if (expect_ok && !released) phase_fail($sformatf("release of host %0d refused with %s", host, reason));
    if (!expect_ok && released) phase_fail($sformatf("release of host %0d took effect with %s", host, reason));
  endtask

  task automatic wait_open(int host, int level, string label);
    int waited = 0;
    while (model.open_requests(host) > level && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    if (model.open_requests(host) > level)
      phase_fail($sformatf("%s: host %0d still has %0d open requests, expected %0d", label, host,
                           model.open_requests(host), level));
  endtask

  task automatic wait_memory_done(int host, string label);
    int waited = 0;
    while (model.at_memory_count(host) > 0 && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    if (model.at_memory_count(host) > 0)
      phase_fail($sformatf("%s: memory still holds %0d requests of host %0d", label, model.at_memory_count(host),
                           host));
  endtask

  // Send a new read and a new write of a released host
  task automatic expect_accepted(int host);
    int accepted_before = model.accepted[host];
    send_reads(host, 1);
    send_writes(host, 1);
    wait_directed($sformatf("new requests of host %0d after its release", host), 1000);
    if (model.accepted[host] - accepted_before != 2)
      phase_fail($sformatf("%0d of 2 new requests of host %0d accepted after its release",
                           model.accepted[host] - accepted_before, host));
  endtask

  function automatic string waiting_headers(int host);
    return $sformatf("%0d headers of the host waiting", model.open_requests(host));
  endfunction

  // The walk's NDRs and the poisoned DRS of one isolated host wait at the west port, so the release is refused
  // until they have transferred, even once memory has answered everything
  task automatic release_waiting(int host);
    bit released;
    logic [31:0] data;
    bit error;
    begin_phase($sformatf("release of host %0d with its poisoned headers held", host));
    hold_open_writes(host, 8, 4);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    viral_queue.push_back(host);
    core_wait(60);
    hold_hosts[host] = 0;
    wait_memory_done(host, "held requests");
    core_wait(40);
    try_release(host, 0, waiting_headers(host), released);
    check_host_state(host);

    // Answer the reads, hold the walk's NDRs
    drs_ready_mode = 0;
    wait_open(host, 8, "poisoned reads");
    core_wait(40);
    apb_read(host_open_addr(host), data, error);
    $display("[%0.1f ns] host %0d: HOST_OPEN %0d, %s", $realtime, host, data, waiting_headers(host));
    if (!released) try_release(host, 0, waiting_headers(host), released);

    ndr_ready_mode = 0;
    wait_open(host, 0, "poisoned writes");
    core_wait(20);
    if (!released) try_release(host, 1, "every header of the host transferred", released);
    check_host_state(host);
    if (released) expect_accepted(host);
    drain($sformatf("release of host %0d", host));

    // Queue headers of completions before the isolation, with S2M ready low
    hold_open_writes(host, 6, 6);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    hold_hosts[host] = 0;
    wait_memory_done(host, "held requests");
    core_wait(40);
    viral_queue.push_back(host);
    core_wait(60);
    released = 0;
    try_release(host, 0, waiting_headers(host), released);
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    wait_open(host, 0, "queued headers");
    core_wait(20);
    if (!released) try_release(host, 1, "every header of the host transferred", released);
    check_host_state(host);
    if (released) expect_accepted(host);
    drain($sformatf("release of host %0d after queued headers", host));
    end_phase();
  endtask

  // Writes of the host transfer across its error edge, so some may be accepted and answered by a poisoned NDR after
  // the walk. With S2M ready low the release is refused until every such header has transferred.
  task automatic release_late(int host, bit memory_error);
    bit released;
    int sent;
    int waited;
    if (memory_error) begin_phase($sformatf("release of host %0d after writes in the ten cycles after a memory error",
                                            host));
    else begin_phase($sformatf("release of host %0d after writes in flight at its viral report", host));
    hold_open_writes(host, 4, 2);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    if (memory_error) begin
      error_host = host;
      error_kind = -1;
      release_credits[host] = 1;
      waited = 0;
      while (!model.isolated[host] && waited < 500) begin
        #0.05;
        @(posedge clk_mem);
        waited++;
      end
      send_writes(host, 3);
    end
    else begin
      sent = transfers_rwd[host];
      send_writes(host, 4);
      waited = 0;
      while (transfers_rwd[host] < sent + 2 && waited < 100) begin
        core_wait(1);
        waited++;
      end
      viral_queue.push_back(host);
    end
    wait_directed("writes across the error edge", 500);
    core_wait(60);
    hold_hosts[host] = 0;
    wait_memory_done(host, "held requests");
    core_wait(40);
    $display("[%0.1f ns] host %0d: %s", $realtime, host, waiting_headers(host));
    try_release(host, 0, waiting_headers(host), released);
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    wait_open(host, 0, "headers after the error edge");
    core_wait(20);
    if (!released) try_release(host, 1, "every header of the host transferred", released);
    check_host_state(host);
    if (released) expect_accepted(host);
    drain($sformatf("release of host %0d after writes across its error edge", host));
    end_phase();
  endtask

  // Two hosts isolated with headers queued from before: the writes of the host wait on NDR while the neighbour's
  // twice as many reads leave on DRS, then the NDRs go one at a time with a release attempt after each
  task automatic release_queued_beside(int host, int neighbour);
    bit released;
    bit neighbour_released;
    int steps;
    int waited;
    begin_phase($sformatf("release of host %0d with queued NDRs while host %0d's queued DRS flow", host, neighbour));
    hold_open_writes(neighbour, 0, 12);
    hold_open_writes(host, 6, 0);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    hold_hosts[host] = 0;
    hold_hosts[neighbour] = 0;
    wait_memory_done(host, "held writes");
    wait_memory_done(neighbour, "held reads of the neighbour");
    core_wait(40);
    viral_queue.push_back(host);
    core_wait(5);
    viral_queue.push_back(neighbour);
    core_wait(60);
    released = 0;
    try_release(host, 0, waiting_headers(host), released);

    // The walk of the host may hold the neighbour's walk while NDR ready is low, so some DRS may not come yet
    drs_ready_mode = 0;
    core_wait(150);
    $display("[%0.1f ns] host %0d: %0d open requests with NDR ready low, host %0d: %s", $realtime, neighbour,
             model.open_requests(neighbour), host, waiting_headers(host));
    if (!released) try_release(host, 0, waiting_headers(host), released);

    ndr_credits = 0;
    ndr_ready_mode = 3;
    steps = 0;
    while (!released && model.open_requests(host) > 0 && steps < 20) begin
      ndr_credits = 1;
      waited = 0;
      while (ndr_credits > 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      if (ndr_credits > 0) phase_fail("no NDR header offered with headers of the host waiting");
      core_wait(20);
      steps++;
      if (model.open_requests(host) > 0) try_release(host, 0, waiting_headers(host), released);
      stop_on_errors();
    end
    ndr_ready_mode = 0;
    if (!released) begin
      wait_open(host, 0, "queued writes");
      core_wait(20);
      try_release(host, 1, "every header of the host transferred", released);
    end
    wait_open(neighbour, 0, "queued reads of the neighbour");
    core_wait(20);
    try_release(neighbour, 1, "every header of the host transferred", neighbour_released);
    if (released) expect_accepted(host);
    if (neighbour_released) expect_accepted(neighbour);
    drain($sformatf("release of host %0d beside host %0d with queued headers", host, neighbour));
    end_phase();
  endtask

  // Two hosts isolated together. The neighbour's poisoned DRS wait first and flow while the walk's NDRs of the host
  // are held, then the NDRs of both go one at a time with a release attempt of the host after each.
  task automatic release_beside(int host, int neighbour);
    bit released;
    bit neighbour_released;
    int steps;
    int waited;
    begin_phase($sformatf("release of host %0d while host %0d's poisoned headers flow", host, neighbour));
    hold_open_writes(neighbour, 4, 14);
    hold_open_writes(host, 4, 0);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    viral_queue.push_back(neighbour);
    core_wait(60);
    hold_hosts[neighbour] = 0;
    wait_memory_done(neighbour, "held reads and writes of the neighbour");
    viral_queue.push_back(host);
    core_wait(60);
    hold_hosts[host] = 0;
    wait_memory_done(host, "held writes");
    core_wait(40);
    try_release(host, 0, waiting_headers(host), released);

    // The neighbour's DRS go, the NDRs of the host stay. The walks may hold completions while NDR ready is low,
    // so not every DRS of the neighbour need come yet.
    drs_ready_mode = 0;
    core_wait(150);
    $display("[%0.1f ns] host %0d: %0d open requests with NDR ready low, host %0d: %s", $realtime, neighbour,
             model.open_requests(neighbour), host, waiting_headers(host));
    if (!released) try_release(host, 0, waiting_headers(host), released);

    ndr_credits = 0;
    ndr_ready_mode = 3;
    steps = 0;
    while (!released && model.open_requests(host) > 0 && steps < 20) begin
      ndr_credits = 1;
      waited = 0;
      while (ndr_credits > 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      if (ndr_credits > 0) phase_fail("no NDR header offered with headers of both hosts waiting");
      core_wait(20);
      steps++;
      if (model.open_requests(host) > 0) try_release(host, 0, waiting_headers(host), released);
      stop_on_errors();
    end
    $display("[%0.1f ns] %0d NDR headers sent one at a time, host %0d has %0d left", $realtime, steps, neighbour,
             model.open_requests(neighbour));
    ndr_ready_mode = 0;
    if (!released) begin
      wait_open(host, 0, "poisoned writes");
      core_wait(20);
      try_release(host, 1, "every header of the host transferred", released);
    end
    wait_open(neighbour, 0, "poisoned writes of the neighbour");
    core_wait(20);
    try_release(neighbour, 1, "every header of the host transferred", neighbour_released);
    if (released) expect_accepted(host);
    if (neighbour_released) expect_accepted(neighbour);
    drain($sformatf("release of host %0d beside host %0d", host, neighbour));
    end_phase();
  endtask

  task automatic test_isolate_poison();
    logic [7:0] others;
    start_run();
    apb_write(REG_IRQ_ENABLE, 32'h1FF);

    $display("phase poisoned write: host 1 with open writes and reads");
    others = 8'hFF & ~8'h02;
    start_traffic(others, others);
    hold_open_writes(1, 48, 8);
    send_beat(STREAM_REQ, 1, 4'd2, '0, 0, 1);
    send_beat(STREAM_RWD, 1, 4'd0, '0, 1, 1);
    send_beat(STREAM_RWD, 1, 4'd0, '0, 0, 1);
    wait_directed("poisoned beat");
    wait_walk(1, "poisoned write");
    report_walk(1, "poisoned write", 1);
    check_host_state(1);
    release_host(1, 0);
    recover_host(1);

    $display("phase second poisoned write on an isolated host");
    hold_open_writes(6, 20, 0);
    viral_queue.push_back(6);
    core_wait(3);
    send_beat(STREAM_RWD, 6, 4'd0, '0, 1, 1);
    wait_walk(6, "viral then poison");
    report_walk(6, "viral then poison", 1);
    check_host_state(6);
    recover_host(6);

    drain("isolate_poison");
    check_log("isolate_poison");
    finish_run();
  endtask

  task automatic test_isolate_memory();
    logic [7:0] others;
    int issued_before;
    int busiest;
    start_run();
    apb_write(REG_IRQ_ENABLE, 32'h0FF);

    $display("phase memory error: host 2 with open writes");
    others = 8'hFF & ~8'h04;
    start_traffic(others, others);
    hold_open_writes(2, 56, 0);
    error_host = 2;
    error_kind = KIND_WRITE;
    release_credits[2] = 1;
    wait_walk(2, "memory error");
    report_walk(2, "memory error", 1);
    check_host_state(2);
    recover_host(2);

    $display("phase read error: poisoned DRS with data for host 5");
    others = 8'hFF & ~8'h20;
    start_traffic(others, others);
    hold_open_writes(5, 6, 4);
    error_host = 5;
    error_kind = KIND_READ;
    release_credits[5] = 1;
    for (int waited = 0; waited < 2000 && !model.isolated[5]; waited++) core_wait(1);
    if (!model.isolated[5]) report_error("read completion with an error did not isolate host 5");
    wait_walk(5, "read error");
    report_walk(5, "read error", 1);
    core_wait(50);
    if (model.drs_data_poisoned == 0) report_error("read completion with an error gave no poisoned DRS with data");
    recover_host(5);

    $display("phase waiting DRS: host 6 reads while DRS ready is low");
    start_traffic(8'h40, 8'hBF);
    read_percent = 100;
    drs_ready_mode = 1;
    issued_before = model.issued[6];
    core_wait(600);
    busiest = model.issued[6] - issued_before;
    $display("host 6 issued %0d reads while its DRS headers waited", busiest);
    if (busiest > INDICES_PER_HOST)
      report_error($sformatf("host 6 issued %0d reads with no DRS header transferred", busiest));
    drs_ready_mode = 2;
    drs_ready_percent = 20;
    core_wait(800);
    read_percent = 70;

    drain("isolate_memory");
    check_log("isolate_memory");
    finish_run();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 5: two walks in a row, and one walk beside seven busy hosts

  task automatic test_isolate_pair();
    longint cycles_before;
    int transfers_before;
    int transfers_after;
    int limit;
    start_run();

    $display("phase two walks: hosts 1 and 2 with 64 open writes each, isolated 10 cycles apart");
    start_traffic(8'hF9, 8'hF9);
    hold_open_writes(1, 64, 0);
    hold_open_writes(2, 64, 0);
    ndr_ready_mode = 2;
    ndr_ready_percent = 40;
    viral_queue.push_back(1);
    core_wait(10);
    viral_queue.push_back(2);
    core_wait(150);
    ndr_ready_mode = 1;
    core_wait(60);
    ndr_ready_mode = 0;
    wait_walk(1, "first of two");
    wait_walk(2, "second of two");
    report_walk(1, "first of two", 0);
    report_walk(2, "second of two", 0);
    recover_host(1);
    recover_host(2);

    $display("phase busy neighbours: host 6 isolated while seven hosts run at full rate");
    start_traffic(8'hBF, 8'hBF);
    hold_open_writes(6, 40, 0);
    hold_hosts[6] = 0;
    core_wait(20);
    watch_cpl_ready = 1;
    cpl_ready_low_max = 0;
    transfers_before = 0;
    for (int host = 0; host < HOSTS; host++) transfers_before += transfers_req[host] + transfers_rwd[host];
    cycles_before = core_cycle;
    viral_queue.push_back(6);
    wait_walk(6, "beside busy hosts");
    report_walk(6, "beside busy hosts", 0);
    core_wait(200);
    transfers_after = 0;
    for (int host = 0; host < HOSTS; host++) transfers_after += transfers_req[host] + transfers_rwd[host];
    watch_cpl_ready = 0;
    limit = int'(WALK_LIMIT_CYCLES * core_period / mem_period) + QUEUE_PER_HOST;
    $display("longest stretch of mem_cpl_ready low: %0d clk_mem cycles; %0d beats of other hosts in %0d cycles",
             cpl_ready_low_max, transfers_after - transfers_before, core_cycle - cycles_before);
    if (cpl_ready_low_max > limit)
      report_error($sformatf("mem_cpl_ready low for %0d clk_mem cycles during one walk", cpl_ready_low_max));
    if ((transfers_after - transfers_before) * 2 < core_cycle - cycles_before)
      report_error("other hosts fell below half rate during the walk of host 6");
    recover_host(6);
    drain("busy neighbours");
    check_log("busy neighbours");

    $display("phase release of every host: walk, memory answers, release while the host offers on both streams");
    for (int host = 0; host < HOSTS; host++) release_round(host, 0);
    for (int host = HOSTS - 1; host >= 0; host--) release_round(host, 1);

    for (int host = 0; host < HOSTS; host++) begin
      crossed_walks(host, (host + 1) % HOSTS);
      crossed_walks((host + 1) % HOSTS, host);
    end

    drain("isolate_pair");
    check_log("isolate_pair");
    finish_run();
  endtask

  // Two neighbours each hold headers queued from before their isolation and open writes at memory, and are isolated
  // one cycle apart while S2M ready is random. The model judges the poison bit of every header against the walk of
  // its host, then both hosts are released and take new requests.
  task automatic crossed_walks(int first, int second);
    bit released;
    begin_phase($sformatf("walks of hosts %0d and %0d with queued headers, one cycle apart", first, second));
    hold_open_writes(first, 6, 4);
    hold_open_writes(second, 6, 4);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    hold_hosts[first] = 0;
    hold_hosts[second] = 0;
    wait_memory_done(first, "queued headers");
    wait_memory_done(second, "queued headers");
    hold_hosts[first] = 1;
    hold_hosts[second] = 1;
    send_writes(first, 4);
    send_writes(second, 4);
    wait_directed("open writes", 500);
    wait_at_memory(first, 4, "open writes");
    wait_at_memory(second, 4, "open writes");
    viral_queue.push_back(first);
    viral_queue.push_back(second);
    core_wait(20);
    ndr_ready_mode = 2;
    ndr_ready_percent = 40;
    drs_ready_mode = 2;
    drs_ready_percent = 40;
    core_wait(150);
    hold_hosts[first] = 0;
    hold_hosts[second] = 0;
    core_wait(150);
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    wait_open(first, 0, "headers of the first host");
    wait_open(second, 0, "headers of the second host");
    wait_memory_done(first, "open writes");
    wait_memory_done(second, "open writes");
    core_wait(20);
    try_release(first, 1, "every header of the host transferred", released);
    if (released) expect_accepted(first);
    try_release(second, 1, "every header of the host transferred", released);
    if (released) expect_accepted(second);
    drain($sformatf("walks of hosts %0d and %0d", first, second));
    check_log($sformatf("walks of hosts %0d and %0d", first, second));
    end_phase();
  endtask

  // Isolate a host that holds writes and reads at memory and keeps sending across its error edge, then release it
  task automatic release_round(int host, bit memory_error);
    logic [7:0] others = 8'hFF & ~(8'h01 << host);
    string label;
    int accepted_before;
    int waited = 0;
    if (memory_error) label = $sformatf("memory error of host %0d", host);
    else label = $sformatf("viral of host %0d", host);
    start_traffic(others, others);
    hold_open_writes(host, 12, 4);
    start_traffic(8'hFF, 8'hFF);
    core_wait(10);
    if (memory_error) begin
      error_host = host;
      error_kind = -1;
      release_credits[host] = 1;
    end
    else viral_queue.push_back(host);
    while (!model.isolated[host] && waited < 500) begin
      core_wait(1);
      waited++;
    end
    if (!model.isolated[host]) report_error($sformatf("%s: host never isolated", label));
    core_wait(20);
    start_traffic(others, others);
    send_reads(host, 2);
    send_writes(host, 2);
    wait_directed($sformatf("%s: rejected requests", label));
    wait_walk(host, label);
    report_walk(host, label, 0);
    hold_hosts[host] = 0;
    stop_traffic();
    drain(label);
    check_log(label);
    check_host_open(host, 0);
    check_host_state(host);

    // Start the offers as the release completes, because a rejected header still waiting would refuse it
    accepted_before = model.accepted[host];
    release_host(host, 1);
    same_host = host;
    traffic_on = 1;
    core_wait(150);
    stop_traffic();
    if (model.accepted[host] - accepted_before < 20)
      report_error($sformatf("host %0d: %0d requests accepted in 150 cycles after its release", host,
                             model.accepted[host] - accepted_before));
    drain($sformatf("released host %0d", host));
    check_log($sformatf("released host %0d", host));
    stop_if_failed();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 6: range check and error log

  task automatic probe(int host, logic [45:0] addr);
    send_beat(STREAM_REQ, host, 4'd1, addr);
    send_beat(STREAM_RWD, host, 4'd5, addr);
    send_beat(STREAM_REQ, host, 4'd9, addr);
  endtask

  task automatic test_ranges();
    logic [45:0] base;
    logic [45:0] limit;
    start_run();
    apb_write(REG_IRQ_ENABLE, 32'h100);

    $display("phase edges: host 2, every range at its base and limit");
    for (int range = 0; range < ranges_per_host; range++) begin
      base = 46'h100_0000_0000 * (range + 1) + 46'h1234;
      limit = base + 46'h1_0000;
      program_range(2, range, base, limit, 1);
      probe(2, base - 1);
      probe(2, base);
      probe(2, limit);
      probe(2, limit + 1);
      wait_directed("range edges");
      drain("range edges");
      check_log($sformatf("range %0d edges", range));
    end

    $display("phase disabled: host 2 ranges switched off one by one");
    for (int range = 0; range < ranges_per_host; range++) begin
      base = 46'h100_0000_0000 * (range + 1) + 46'h1234;
      limit = base + 46'h1_0000;
      program_range(2, range, base, limit, 0);
      probe(2, base + 5);
      wait_directed("disabled range");
      drain("disabled range");
      check_log($sformatf("range %0d disabled", range));
    end

    $display("phase extremes: full address space, empty range, unused range registers");
    program_range(6, 0, '0, '1, 1);
    probe(6, '0);
    probe(6, '1);
    program_range(5, 0, 46'h200, 46'h100, 1);
    probe(5, 46'h180);
    probe(5, 46'h200);
    wait_directed("extremes");
    drain("extremes");
    check_log("extremes");
    for (int range = ranges_per_host; range < MAX_RANGES; range++) begin
      for (int word = 0; word < 4; word++) apb_write(range_addr(1, range, word), 32'hFFFF_FFFF);
      for (int word = 0; word < 4; word++) apb_check(range_addr(1, range, word));
    end
    for (int range = 0; range < ranges_per_host; range++)
      for (int word = 0; word < 4; word++) apb_check(range_addr(2, range, word));

    $display("phase overflow: 24 rejected requests of host 2");
    for (int beat = 0; beat < 8; beat++) probe(2, 46'h3FFF_0000_0000 + beat);
    wait_directed("overflow");
    drain("overflow");
    check_log("overflow");

    $display("phase random: traffic with addresses anywhere");
    program_default_ranges();
    random_addresses = 1;
    start_traffic(8'hFF, 8'hFF);
    core_wait(300);
    random_addresses = 0;
    drain("random addresses");
    check_log("random addresses");

    rejected_picks(STREAM_REQ);
    rejected_picks(STREAM_RWD);
    rejected_floods(STREAM_REQ);
    rejected_floods(STREAM_RWD);
    finish_run();
  endtask

  // Every host in turn waits with three rejected requests beside a neighbour on either side that floods them
  task automatic rejected_floods(int stream);
    if (stream == STREAM_REQ) begin_phase("rejected reads beside a host flooding them on a slow DRS port");
    else begin_phase("rejected writes beside a host flooding them on a slow NDR port");
    for (int host = 0; host < HOSTS; host++) begin
      rejected_beside_flood(stream, (host + 1) % HOSTS, host);
      rejected_beside_flood(stream, (host + HOSTS - 1) % HOSTS, host);
    end
    drain(phase_name);
    check_log(phase_name);
    end_phase();
  endtask

  // The S2M port takes one header every 24 cycles, so the flooding host refills its rejection queue before it runs
  // empty. The order of S2M headers is free, but the flood must stall only the flooding host, so the bench asks for
  // the other host's three headers within 32 such periods, where taking turns needs six.
  task automatic rejected_beside_flood(int stream, int flooding, int host);
    int periods;
    read_percent = 100;
    reject_hosts = 8'h01 << flooding;
    ndr_credits = 0;
    drs_credits = 0;
    if (stream == STREAM_REQ) begin
      drs_ready_mode = 3;
      start_traffic(8'h01 << flooding, 8'h00);
    end
    else begin
      ndr_ready_mode = 3;
      start_traffic(8'h00, 8'h01 << flooding);
    end
    core_wait(30);
    for (int beat = 0; beat < 3; beat++)
      if (stream == STREAM_REQ)
        send_beat(STREAM_REQ, host, 4'($urandom_range(2, 1)), missing_address(host));
      else send_beat(STREAM_RWD, host, 4'($urandom_range(15)), missing_address(host));
    periods = 0;
    do begin
      if (stream == STREAM_REQ) drs_credits = 1;
      else ndr_credits = 1;
      core_wait(24);
      periods++;
    end while ((directed_req.size() > 0 || directed_rwd.size() > 0 || model.rejections_outstanding(host) > 0) &&
               periods < 32);
    if (model.rejections_outstanding(host) > 0 || directed_req.size() > 0 || directed_rwd.size() > 0)
      phase_fail($sformatf("host %0d: %0d rejected requests without header after 32 periods beside host %0d's flood",
                           host, model.rejections_outstanding(host), flooding));
    else $display("[%0.1f ns] host %0d answered within %0d periods beside host %0d's flood", $realtime, host, periods,
                  flooding);
    stop_traffic();
    reject_hosts = '0;
    read_percent = 70;
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    core_wait(30);
    stop_on_errors();
  endtask

  // Rejected requests of several hosts wait together behind their S2M port: every pair of hosts in both orders,
  // then all eight. Three per host keep the rejection credits of each host clear of the last request's worth.
  task automatic rejected_picks(int stream);
    int hosts [$];
    if (stream == STREAM_REQ) begin_phase("rejected reads of several hosts waiting together on DRS");
    else begin_phase("rejected writes of several hosts waiting together on NDR");
    for (int distance = 1; distance < HOSTS; distance++)
      for (int host = 0; host < HOSTS; host++) begin
        hosts = '{host, (host + distance) % HOSTS};
        rejected_round(stream, hosts);
      end
    hosts = '{0, 1, 2, 3, 4, 5, 6, 7};
    rejected_round(stream, hosts);
    hosts = '{7, 6, 5, 4, 3, 2, 1, 0};
    rejected_round(stream, hosts);
    drain(phase_name);
    check_log(phase_name);
    end_phase();
  endtask

  // Each rejected request must get exactly one poisoned header of its own host and tag, which the model checks as
  // it transfers. The bench allows 1000 core cycles for the last of them once S2M ready is high.
  task automatic rejected_round(int stream, int hosts [$]);
    string label;
    int waited;
    int left;
    if (stream == STREAM_REQ) label = "rejected reads of hosts";
    else label = "rejected writes of hosts";
    foreach (hosts[position]) label = $sformatf("%s %0d", label, hosts[position]);
    if (stream == STREAM_REQ) drs_ready_mode = 1;
    else ndr_ready_mode = 1;
    foreach (hosts[position])
      for (int beat = 0; beat < 3; beat++)
        if (stream == STREAM_REQ)
          send_beat(STREAM_REQ, hosts[position], 4'($urandom_range(2, 1)), missing_address(hosts[position]));
        else send_beat(STREAM_RWD, hosts[position], 4'($urandom_range(15)), missing_address(hosts[position]));
    wait_directed(label, 500);
    core_wait(20);
    drs_ready_mode = 0;
    ndr_ready_mode = 0;
    waited = 0;
    do begin
      core_wait(1);
      waited++;
      left = 0;
      foreach (hosts[position]) left += model.rejections_outstanding(hosts[position]);
    end while (left > 0 && waited < 1000);
    foreach (hosts[position])
      if (model.rejections_outstanding(hosts[position]) > 0)
        phase_fail($sformatf("%s: %0d of host %0d got no header within 1000 cycles", label,
                             model.rejections_outstanding(hosts[position]), hosts[position]));
    stop_on_errors();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Runs 7 to 9: each reset alone in mid-traffic

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    start_run();

    $display("phase core reset: traffic, held completions and an APB access during reset");
    start_traffic(8'hFF, 8'hFF);
    core_wait(600);
    hold_hosts[5] = 1;
    core_wait(100);
    viral_queue.push_back(3);
    core_wait(50);
    #0.37;
    rst_core_n = 0;
    core_wait(4);
    traffic_on = 0;
    send_beat(STREAM_REQ, 0, 4'd1, default_base(0) + 46'h40);
    send_beat(STREAM_RWD, 7, 4'd0, default_base(7) + 46'h80);
    apb_read(REG_ID, data, error);
    if (!error || data != 0)
      report_error($sformatf("ID read during core reset gave 0x%08h pslverr %0b", data, error));
    apb_read(host_state_addr(3), data, error);
    if (!error || data != 0)
      report_error($sformatf("HOST_STATE read during core reset gave 0x%08h pslverr %0b", data, error));
    core_wait(20);
    #0.21;
    rst_core_n = 1;
    core_wait(60);
    hold_hosts[5] = 0;
    wait_directed("first beats after core reset");
    wait_ready_all("after core reset");
    drain("core reset");
    apb_check(host_state_addr(3));
    apb_check(range_addr(0, 0, 1));
    apb_check(REG_IRQ_ENABLE);
    check_log("core reset");

    $display("phase second core reset: S2M ready low, headers waiting");
    program_default_ranges();
    start_traffic(8'hFF, 8'hFF);
    core_wait(400);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    core_wait(100);
    #0.63;
    rst_core_n = 0;
    core_wait(14);
    traffic_on = 0;
    send_beat(STREAM_RWD, 2, 4'd0, '0);
    rst_core_n = 1;
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    wait_directed("first beat after second core reset");
    drain("second core reset");
    check_log("second core reset");

    $display("phase repeated core resets: completions in flight both ways");
    for (int round = 0; round < 5; round++) begin
      program_default_ranges();
      completions_in_flight(round);
      #(0.17 + 0.19 * round);
      rst_core_n = 0;
      core_wait(13 + round);
      traffic_on = 0;
      ndr_ready_mode = 0;
      drs_ready_mode = 0;
      rst_core_n = 1;
      wait_ready_all($sformatf("core reset %0d", round), 4000);
      drain($sformatf("core reset %0d", round));
      check_log($sformatf("core reset %0d", round));
    end
    latency_min = 30;
    latency_max = 34;

    $display("phase idle core resets: nothing open, completion path used just before");
    for (int round = 0; round < 3; round++) begin
      program_default_ranges();
      start_traffic(8'hFF, 8'hFF);
      core_wait(200);
      drain($sformatf("before idle core reset %0d", round));
      core_wait(20 * round);
      #0.41;
      rst_core_n = 0;
      core_wait(14);
      rst_core_n = 1;
      wait_ready_all($sformatf("idle core reset %0d", round), 4000);
      program_default_ranges();
      start_traffic(8'hFF, 8'hFF);
      core_wait(200);
      drain($sformatf("after idle core reset %0d", round));
      check_log($sformatf("idle core reset %0d", round));
    end

    stale_errors_reset(0);
    stale_errors_reset(1);

    program_default_ranges();
    start_traffic(8'hFF, 8'hFF);
    core_wait(300);
    finish_run();
  endtask

  // Hold the core reset for 14 cycles, which covers both its four cycles and its 12 ns
  task automatic pulse_core_reset(real offset_ns);
    #(offset_ns);
    rst_core_n = 0;
    core_wait(14);
    rst_core_n = 1;
  endtask

  // Every completion since the previous core reset carries mem_cpl_error, so the completion path holds nothing
  // but errors when the core is reset again. Nothing of it may be acted on after that reset.
  task automatic stale_errors_reset(bit queued);
    int errors_before;
    int waited;
    int headers_seen;
    int at_release;
    logic [31:0] data;
    bit error;
    if (queued) begin_phase("stale completions: core reset released while errored completions still return");
    else begin_phase("stale completions: core reset after 32 errored completions have drained");
    drain("before stale completions");
    pulse_core_reset(0.43);
    wait_ready_all("after the core reset before the errored reads", 4000);
    program_default_ranges();

    // Hold four reads of every host at memory, then complete them with an error
    hold_hosts = 8'hFF;
    for (int host = 0; host < HOSTS; host++) send_reads(host, 4);
    wait_directed("errored reads");
    for (int host = 0; host < HOSTS; host++) wait_at_memory(host, 4, "errored reads");
    errors_before = error_completions;
    error_every = 1;
    if (!queued) begin
      hold_hosts = '0;
      waited = 0;
      while ((mem_list.size() > 0 || model.open_total() > 0) && waited < 3000) begin
        core_wait(10);
        waited += 10;
      end
      if (waited >= 3000) phase_fail($sformatf("%0d reads still open before the core reset", model.open_total()));
      core_wait(50);
      $display("[%0.1f ns] %0d completions with mem_cpl_error, all answered", $realtime,
               error_completions - errors_before);
      if (error_completions - errors_before < 20)
        phase_fail($sformatf("only %0d completions with mem_cpl_error before the core reset",
                             error_completions - errors_before));
      pulse_core_reset(0.29);
    end
    else begin
      // Hosts 0 to 3 complete just before the reset, hosts 4 and 5 during it and hosts 6 and 7 across its release
      hold_hosts = 8'hF0;
      waited = 0;
      while (mem_list.size() > 16 && waited < 500) begin
        core_wait(1);
        waited++;
      end
      core_wait(2);
      #0.29;
      rst_core_n = 0;
      hold_hosts = 8'hC0;
      core_wait(12);
      hold_hosts = '0;
      core_wait(2);
      rst_core_n = 1;
      at_release = mem_list.size();
      $display("[%0.1f ns] rst_core_n rises with %0d errored completions returned and %0d still at memory",
               $realtime, error_completions - errors_before, at_release);
      if (at_release == 0) phase_fail("no completion was left at memory when rst_core_n rose");
    end

    // Watch 250 core cycles for a header or an interrupt
    headers_seen = 0;
    for (int cycle = 0; cycle < 250; cycle++) begin
      core_wait(1);
      if ((cxl_s2m_ndr_valid || cxl_s2m_drs_valid) && headers_seen == 0)
        phase_fail($sformatf("S2M header (NDR %0b, DRS %0b host %0d tag 0x%04h) %0d cycles after the core reset",
                             cxl_s2m_ndr_valid, cxl_s2m_drs_valid, cxl_s2m_drs_host, cxl_s2m_drs_tag, cycle));
      if (cxl_s2m_ndr_valid || cxl_s2m_drs_valid) headers_seen++;
      if (irq) phase_fail($sformatf("irq high %0d cycles after the core reset", cycle));
      stop_on_errors();
    end
    waited = 0;
    while (mem_list.size() > 0 && waited < 2000) begin
      core_wait(10);
      waited += 10;
    end
    if (error_completions - errors_before < 20)
      phase_fail($sformatf("only %0d completions carried mem_cpl_error", error_completions - errors_before));
    error_every = 0;

    // Check the log, the interrupt status and the host state
    apb_read(REG_LOG_STATUS, data, error);
    if (error || data != 0)
      phase_fail($sformatf("LOG_STATUS reads 0x%08h (pslverr %0b) after the core reset, expected an empty log", data,
                           error));
    apb_read(REG_IRQ_STATUS, data, error);
    if (error || data != 0)
      phase_fail($sformatf("IRQ_STATUS reads 0x%08h (pslverr %0b) after the core reset, expected 0", data, error));
    for (int host = 0; host < HOSTS; host++) begin
      apb_read(host_state_addr(host), data, error);
      if (error || data != 0)
        phase_fail($sformatf("HOST_STATE of host %0d reads 0x%08h (pslverr %0b) after the core reset, expected 0",
                             host, data, error));
    end
    apb_write(REG_IRQ_ENABLE, 32'h1FF);
    pclk_wait(IRQ_DELAY_LIMIT + 4);
    if (irq) phase_fail("irq high with every status bit enabled after the core reset");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Send new requests of every host
    wait_ready_all("after the core reset with errored completions", 4000);
    program_default_ranges();
    for (int host = 0; host < HOSTS; host++) begin
      send_reads(host, 1);
      send_writes(host, 1);
    end
    drain("after stale completions");
    check_log("after stale completions");
    end_phase();
  endtask

  // Traffic with completions held back for some hosts, released a few cycles before the caller's reset so that
  // completions cross toward the core while requests still queue toward memory
  task automatic completions_in_flight(int round);
    latency_min = 4;
    latency_max = 40;
    start_traffic(8'hFF, 8'hFF);
    ndr_ready_mode = 2;
    ndr_ready_percent = 60;
    drs_ready_mode = 2;
    drs_ready_percent = 60;
    hold_hosts = 8'h11 << (round % 4);
    core_wait(260 + 37 * round);
    hold_hosts = '0;
    core_wait(2 + 3 * round);
  endtask

  // Hosts 2 and 3 are isolated with reads held at memory, so the flush answers those reads with poisoned DRS from
  // the poison queue, the only way such headers use the DRS port. Their DRS then go one at a time with a release
  // attempt of host 2 after each. It runs first after the core reset, which clears the waiting counts, and host 2
  // holds more reads than host 3, so a count that follows the wrong host or never drops cannot pass for 0.
  task automatic release_after_flush();
    bit released;
    bit neighbour_released;
    int steps;
    int waited;
    begin_phase("release of host 2 after a flush, with poisoned DRS of hosts 2 and 3 interleaved");
    hold_open_writes(3, 0, 4);
    hold_open_writes(2, 4, 6);
    viral_queue.push_back(2);
    core_wait(5);
    viral_queue.push_back(3);
    wait_walk(2, "viral before the flush");
    wait_walk(3, "viral before the flush");
    core_wait(40);

    // Reset memory with S2M ready low
    check_mem_recovery_time = 0;
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    #0.41;
    rst_mem_n = 0;
    core_wait(14);
    rst_mem_n = 1;
    hold_hosts[2] = 0;
    hold_hosts[3] = 0;
    core_wait(400);
    $display("[%0.1f ns] after the flush: host 2 %s, host 3 %0d open", $realtime, waiting_headers(2),
             model.open_requests(3));
    if (model.open_requests(2) != 6 || model.open_requests(3) != 4)
      phase_fail($sformatf("hosts 2 and 3 hold %0d and %0d open reads after the flush, expected 6 and 4",
                           model.open_requests(2), model.open_requests(3)));
    released = 0;
    try_release(2, 0, waiting_headers(2), released);

    // Send the DRS one at a time. The interface gives no delay from a header's transfer to the release condition,
    // so each attempt waits 20 cycles after the transfer.
    drs_credits = 0;
    drs_ready_mode = 3;
    steps = 0;
    while (!released && model.open_requests(2) > 0 && steps < 20) begin
      drs_credits = 1;
      waited = 0;
      while (drs_credits > 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      if (drs_credits > 0) phase_fail("no DRS header offered with poisoned reads waiting");
      core_wait(20);
      steps++;
      $display("[%0.1f ns] DRS %0d sent: host 2 has %0d open, host 3 has %0d", $realtime, steps,
               model.open_requests(2), model.open_requests(3));
      try_release(2, model.open_requests(2) == 0,
                  model.open_requests(2) > 0 ? waiting_headers(2) : "every header of the host transferred", released);
      stop_on_errors();
    end
    $display("[%0.1f ns] host 2 released %0s after %0d DRS, %0d of host 3 still waiting", $realtime,
             released ? "done" : "refused", steps, model.open_requests(3));

    // Release host 3 once its own DRS have left
    drs_ready_mode = 0;
    wait_open(3, 0, "poisoned reads of host 3");
    core_wait(20);
    try_release(3, 1, "every header of the host transferred", neighbour_released);
    if (released) expect_accepted(2);
    if (neighbour_released) expect_accepted(3);
    drain("release after a flush", 8000);
    check_mem_recovery_time = 1;
    check_log("release after a flush");
    end_phase();
  endtask

  task automatic test_reset_mem();
    logic [7:0] others;
    int open_count;
    start_run();
    release_after_flush();

    $display("phase memory reset: traffic from all hosts, S2M ready high");
    start_traffic(8'hFF, 8'hFF);
    core_wait(600);
    #0.44;
    rst_mem_n = 0;
    core_wait(20);
    send_beat(STREAM_RWD, 7, 4'd0, '0, 0, 1);
    #0.13;
    rst_mem_n = 1;
    wait_directed("write of host 7 after memory reset");
    core_wait(300);
    drain("memory reset");
    check_log("memory reset");

    $display("phase walk then memory reset: host 4 with an issued write answered by the walk");
    others = 8'hFF & ~8'h10;
    start_traffic(others, others);
    hold_open_writes(4, 3, 1);
    viral_queue.push_back(4);
    wait_walk(4, "viral before memory reset");
    core_wait(20);
    #0.52;
    rst_mem_n = 0;
    core_wait(15);
    rst_mem_n = 1;
    core_wait(400);
    drain("walk then memory reset");
    check_host_open(4, 0);
    release_host(4, 1);
    check_log("walk then memory reset");

    $display("phase flush time: four hosts hold 64 open writes each, S2M ready high");
    stop_traffic();
    for (int host = 0; host < 4; host++) hold_hosts[host] = 1;
    for (int host = 0; host < 4; host++) send_writes(host, 64);
    wait_directed("open writes", 6000);
    core_wait(100);
    $display("[%0.1f ns] %0d open requests before the memory reset", $realtime, model.open_total());
    #0.61;
    rst_mem_n = 0;
    core_wait(14);
    rst_mem_n = 1;
    core_wait(600);
    $display("flush headers: %0d NDR and %0d DRS, ready bits due within %0d core cycles", model.flush_ndr,
             model.flush_drs, model.recovery_limit());
    drain("flush time");
    check_log("flush time");

    $display("phase flush: every host holds open writes, S2M ready low");
    check_mem_recovery_time = 0;
    stop_traffic();
    for (int host = 0; host < HOSTS; host++) hold_hosts[host] = 1;
    for (int host = 0; host < HOSTS; host++) send_writes(host, 64);
    wait_directed("open writes", 6000);
    core_wait(200);
    open_count = model.open_total();
    $display("[%0.1f ns] %0d open requests before the memory reset", $realtime, open_count);
    ndr_ready_mode = 1;
    drs_ready_mode = 1;
    #0.29;
    rst_mem_n = 0;
    core_wait(16);
    rst_mem_n = 1;
    core_wait(300);
    ndr_ready_mode = 2;
    ndr_ready_percent = 50;
    core_wait(300);
    drain("flush", 8000);
    check_mem_recovery_time = 1;
    check_log("flush");

    $display("phase repeated memory resets: completions in flight both ways");
    for (int round = 0; round < 5; round++) begin
      check_mem_recovery_time = round % 2 == 0;
      completions_in_flight(round);
      if (round % 2 == 0) begin
        ndr_ready_mode = 0;
        drs_ready_mode = 0;
      end
      #(0.23 + 0.17 * round);
      rst_mem_n = 0;
      core_wait(14 + round);
      rst_mem_n = 1;
      core_wait(500);
      ndr_ready_mode = 0;
      drs_ready_mode = 0;
      core_wait(200);
    end
    drain("repeated memory resets", 8000);
    check_mem_recovery_time = 1;
    check_log("repeated memory resets");

    $display("phase memory resets with reused indices held: hosts 0 and 5 complete 64 reads, then hold 64 more");
    for (int round = 0; round < 3; round++) begin
      stop_traffic();
      latency_min = 2;
      latency_max = 6;
      send_reads(0, 64);
      send_reads(5, 64);
      wait_directed("reads before reuse");
      drain($sformatf("reads before reuse %0d", round));
      fill_host(0, 1, round == 1, INDICES_PER_HOST);
      fill_host(5, 1, round == 2, INDICES_PER_HOST);
      core_wait(10 + 7 * round);
      #0.37;
      rst_mem_n = 0;
      core_wait(14);
      rst_mem_n = 1;
      core_wait(300);
      drain($sformatf("reused indices %0d", round), 8000);
    end
    latency_min = 30;
    latency_max = 34;
    check_log("reused indices");
    latency_min = 30;
    latency_max = 34;

    start_traffic(8'hFF, 8'hFF);
    core_wait(300);
    finish_run();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    start_run();

    $display("phase APB reset during a write, with an interrupt pending");
    start_traffic(8'hF7, 8'hF7);
    apb_write(REG_IRQ_ENABLE, 32'h008);
    viral_queue.push_back(3);
    pclk_wait(10);
    fork
      apb_access(1, REG_IRQ_ENABLE, 32'h1FF, data, error, aborted);
      begin
        pclk_wait(2);
        #1.3;
        apb_presetn = 0;
        model.irq_enable_known = 0;
      end
    join
    if (!aborted) $display("the write completed before the APB reset");
    pclk_wait(5);

    // Queue a read so that it starts in the first pclk cycle after the reset
    apb_op_write = 0;
    apb_op_addr = REG_IRQ_ENABLE;
    apb_op_done = 0;
    apb_op_pending = 1;
    #3.3;
    apb_presetn = 1;
    while (!apb_op_done) pclk_wait(1);
    if (apb_op_error || (apb_op_rdata != 32'h008 && apb_op_rdata != 32'h1FF))
      report_error($sformatf("first read after APB reset gave 0x%08h pslverr %0b", apb_op_rdata, apb_op_error));
    else model.register_written(REG_IRQ_ENABLE, apb_op_rdata);

    apb_check(REG_IRQ_STATUS);
    apb_check(host_state_addr(3));
    for (int host = 0; host < HOSTS; host++) apb_check(range_addr(host, 0, 1));
    apb_check(range_addr(5, 0, 2));
    core_wait(300);
    stop_traffic();
    drain("APB reset");
    recover_host(3);
    check_log("APB reset");

    $display("phase APB reset while idle");
    pclk_wait(3);
    apb_presetn = 0;
    pclk_wait(5);
    apb_op_write = 1;
    apb_op_addr = REG_IRQ_ENABLE;
    apb_op_wdata = 32'h0;
    apb_op_done = 0;
    apb_op_pending = 1;
    #1.1;
    apb_presetn = 1;
    while (!apb_op_done) pclk_wait(1);
    if (apb_op_error) report_error("first write after the APB reset ended with pslverr");
    apb_check(REG_IRQ_ENABLE);
    finish_checks();
    test_mode_phase();
    finish_verdict();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Test mode: the functional clocks stop and every flop runs on scan_clk, with scan_en low

  task automatic scan_wait(int cycles);
    repeat (cycles) @(posedge scan_clk);
    #0.05;
  endtask

  task automatic scan_apb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error);
    int waited = 0;
    @(negedge scan_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge scan_clk);
    apb_penable = 1;
    do begin
      @(posedge scan_clk);
      waited++;
    end while (!apb_pready && waited < APB_READY_LIMIT);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready)
      report_error($sformatf("test mode: apb_pready still low %0d scan_clk cycles into the access to 0x%03h",
                             APB_READY_LIMIT, addr));
    @(negedge scan_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic scan_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    scan_apb(1, addr, data, rdata, error);
    if (error) report_error($sformatf("test mode: write 0x%08h to 0x%03h ended with pslverr", data, addr));
  endtask

  task automatic scan_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    bit error;
    scan_apb(0, addr, '0, data, error);
    if (error || data != expected)
      report_error($sformatf("test mode: 0x%03h reads 0x%08h (pslverr %0b), expected 0x%08h", addr, data, error,
                             expected));
  endtask

  // Wait up to a number of scan_clk cycles for a condition sampled at the rising edge
  `define SCAN_UNTIL(condition, limit, what) \
    begin \
      int waited = 0; \
      do begin @(posedge scan_clk); waited++; end while (!(condition) && waited < (limit)); \
      if (!(condition)) report_error($sformatf("test mode: %s not seen within %0d scan_clk cycles", what, limit)); \
    end

  task automatic test_mode_phase();
    logic [45:0] base = default_base(0);
    logic [45:0] limit = default_limit(0);
    logic [45:0] addr = default_base(0) + 46'h2C0;
    logic [15:0] tag = 16'h7E51;
    logic [8:0] index;
    $display("phase test mode: functional clocks stopped, scan_clk drives every flop");
    functional_clocks = 0;
    #(2 * pclk_period);
    cxl_m2s_req_valid = 0;
    cxl_m2s_rwd_valid = 0;
    cxl_viral_valid = 0;
    cxl_s2m_ndr_ready = 0;
    cxl_s2m_drs_ready = 0;
    mem_req_ready = 0;
    mem_cpl_valid = 0;
    apb_psel = 0;
    apb_penable = 0;
    test_mode = 1;
    scan_en = 0;
    scan_clock_on = 1;
    scan_wait(4);

    // Apply and release the three resets on scan_clk
    #1.3;
    rst_core_n = 0;
    rst_mem_n = 0;
    apb_presetn = 0;
    scan_wait(6);
    if (cxl_m2s_req_ready != 0 || cxl_m2s_rwd_ready != 0 || cxl_s2m_ndr_valid || cxl_s2m_drs_valid ||
        mem_req_valid || apb_pready)
      report_error("test mode: outputs not at their reset values three scan_clk edges into the resets");
    #1.3;
    rst_core_n = 1;
    rst_mem_n = 1;
    apb_presetn = 1;
    scan_wait(6);

    // Registers
    scan_expect(REG_ID, ID_VALUE);
    scan_write(REG_IRQ_ENABLE, 32'h0A5);
    scan_expect(REG_IRQ_ENABLE, 32'h0A5);
    scan_write(range_addr(0, 0, 0), base[31:0]);
    scan_write(range_addr(0, 0, 1), {1'b1, 17'd0, base[45:32]});
    scan_write(range_addr(0, 0, 2), limit[31:0]);
    scan_write(range_addr(0, 0, 3), {18'd0, limit[45:32]});
    scan_expect(range_addr(0, 0, 1), {1'b1, 17'd0, base[45:32]});
    $display("[%0.1f ns] test mode: registers written and read back", $realtime);

    // One read of host 0 through memory and back
    `SCAN_UNTIL(cxl_m2s_req_ready[0], 1500, "ready bit of host 0")
    @(negedge scan_clk);
    cxl_m2s_req_valid = 1;
    cxl_m2s_req_host = 3'd0;
    cxl_m2s_req_opcode = 4'd1;
    cxl_m2s_req_tag = tag;
    cxl_m2s_req_addr = addr;
    `SCAN_UNTIL(cxl_m2s_req_ready[0], 20, "transfer of the read")
    @(negedge scan_clk);
    cxl_m2s_req_valid = 0;
    mem_req_ready = 1;
    `SCAN_UNTIL(mem_req_valid, 100, "the read at the east port")
    index = mem_req_index;
    if (mem_req_opcode != 2'd0 || mem_req_addr != addr || mem_req_index[8:6] != 3'd0)
      report_error($sformatf("test mode: east port shows opcode %0d addr 0x%012h index %0d", mem_req_opcode,
                             mem_req_addr, mem_req_index));
    @(negedge scan_clk);
    mem_req_ready = 0;
    mem_cpl_valid = 1;
    mem_cpl_index = index;
    mem_cpl_error = 0;
    `SCAN_UNTIL(mem_cpl_ready, 20, "transfer of the completion")
    @(negedge scan_clk);
    mem_cpl_valid = 0;
    cxl_s2m_drs_ready = 1;
    `SCAN_UNTIL(cxl_s2m_drs_valid, 100, "the DRS header")
    if (cxl_s2m_drs_host != 3'd0 || cxl_s2m_drs_tag != tag || cxl_s2m_drs_opcode != 3'd0 || cxl_s2m_drs_poison ||
        cxl_s2m_drs_nodata || cxl_s2m_drs_index != index)
      report_error($sformatf("test mode: DRS host %0d tag 0x%04h opcode %0d poison %0b nodata %0b index %0d, expected tag 0x%04h index %0d",
                             cxl_s2m_drs_host, cxl_s2m_drs_tag, cxl_s2m_drs_opcode, cxl_s2m_drs_poison,
                             cxl_s2m_drs_nodata, cxl_s2m_drs_index, tag, index));
    @(negedge scan_clk);
    cxl_s2m_drs_ready = 0;
    scan_wait(8);
    scan_expect(host_open_addr(0), 0);
    $display("[%0.1f ns] test mode: read of host 0 completed under index %0d", $realtime, index);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 10: every register

  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [31:0] data;
    bit error;
    start_run(0);

    $display("phase reset values");
    apb_check(REG_ID);
    apb_check(REG_CONFIG);
    apb_check(REG_IRQ_STATUS);
    apb_check(REG_IRQ_ENABLE);
    apb_read(REG_LOG_STATUS, data, error);
    if (data != 0 || error) report_error($sformatf("LOG_STATUS reads 0x%08h after reset", data));
    apb_read(REG_LOG_HEAD, data, error);
    if (data != 0 || error) report_error($sformatf("LOG_HEAD reads 0x%08h after reset", data));
    apb_read(REG_LOG_ADDR_LO, data, error);
    if (data != 0 || error) report_error($sformatf("LOG_ADDR_LO reads 0x%08h after reset", data));
    apb_read(REG_LOG_ADDR_HI, data, error);
    if (data != 0 || error) report_error($sformatf("LOG_ADDR_HI reads 0x%08h after reset", data));
    for (int host = 0; host < HOSTS; host++) begin
      apb_check(host_state_addr(host));
      check_host_open(host, 0);
      for (int range = 0; range < MAX_RANGES; range++)
        for (int word = 0; word < 4; word++) apb_check(range_addr(host, range, word));
    end

    $display("phase unmapped addresses and read-only writes");
    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h034, 12'h0FC, 12'h108, 12'h10C, 12'h150, 12'h17C,
                 12'h388, 12'h500, 12'h7F0, 12'hFFC};
    foreach (unmapped[position]) begin
      apb_check(unmapped[position]);
      apb_write(unmapped[position], 32'hFFFF_FFFF, 1);
    end
    apb_write(REG_ID, 32'h0);
    apb_write(REG_CONFIG, 32'hFFFF_FFFF);
    apb_write(REG_LOG_STATUS, 32'hFFFF_FFFF);
    apb_write(host_open_addr(4), 32'h7F);
    apb_check(REG_ID);
    apb_check(REG_CONFIG);
    check_host_open(4, 0);

    $display("phase read and write registers");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_ENABLE);
    for (int host = 0; host < HOSTS; host++)
      for (int range = 0; range < MAX_RANGES; range++) begin
        apb_write(range_addr(host, range, 0), $urandom);
        apb_write(range_addr(host, range, 1), $urandom & 32'h7FFF_FFFF);
        apb_write(range_addr(host, range, 2), $urandom);
        apb_write(range_addr(host, range, 3), $urandom);
        for (int word = 0; word < 4; word++) apb_check(range_addr(host, range, word));
      end
    apb_write(REG_IRQ_ENABLE, 32'h0);
    program_default_ranges();

    $display("phase interrupt: isolation of host 3");
    start_traffic(8'hFF, 8'hFF);
    apb_write(REG_IRQ_ENABLE, 32'h008);
    viral_queue.push_back(3);
    pclk_wait(12);
    apb_check(REG_IRQ_STATUS);
    check_host_state(3);
    if (!irq) report_error("irq low with IRQ_STATUS bit 3 enabled");

    $display("phase release without permission");
    release_host(5, 0);
    check_host_state(5);
    start_traffic(8'hFB, 8'hFB);
    hold_open_writes(2, 10, 0);
    viral_queue.push_back(2);
    pclk_wait(10);
    check_host_open(2, 10);
    release_host(2, 0);
    check_host_state(2);

    $display("phase release with permission");
    stop_traffic();
    drain("before release");
    recover_host(3);
    check_host_state(2);
    apb_check(REG_IRQ_STATUS);
    apb_write(REG_IRQ_STATUS, 32'h0000_0108);
    pclk_wait(8);
    apb_check(REG_IRQ_STATUS);
    if (irq) report_error("irq high after IRQ_STATUS bit 3 was cleared");

    $display("phase log interrupt");
    apb_write(REG_IRQ_ENABLE, 32'h100);
    send_beat(STREAM_REQ, 0, 4'd1, 46'h3FFF_FFFF_FFFF);
    wait_directed("rejected read");
    pclk_wait(8);
    apb_check(REG_IRQ_STATUS);
    if (!irq) report_error("irq low with the log not empty and IRQ_ENABLE bit 8 set");
    check_log("registers");
    pclk_wait(8);
    if (irq) report_error("irq high with the log empty");

    $display("phase open counts under traffic");
    start_traffic(8'hFF, 8'hFF);
    for (int round = 0; round < 3; round++)
      for (int host = 0; host < HOSTS; host++) begin
        apb_read(host_open_addr(host), data, error);
        if (error || data > INDICES_PER_HOST)
          report_error($sformatf("HOST_OPEN of host %0d reads %0d under traffic", host, data));
      end
    finish_run();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 11: back-pressure on every stream

  task automatic test_backpressure();
    start_run();
    start_traffic(8'hFF, 8'hFF);

    $display("phase S2M ready patterns");
    ndr_ready_mode = 2;
    ndr_ready_percent = 30;
    drs_ready_mode = 2;
    drs_ready_percent = 60;
    core_wait(1200);
    ndr_ready_mode = 1;
    core_wait(150);
    ndr_ready_mode = 0;
    drs_ready_mode = 1;
    core_wait(150);
    drs_ready_mode = 0;

    $display("phase mem_req_ready patterns");
    mem_ready_mode = 2;
    mem_ready_percent = 40;
    core_wait(1200);
    mem_ready_mode = 3;
    mem_ready_on = 3;
    mem_ready_off = 5;
    core_wait(1000);
    mem_ready_mode = 0;

    $display("phase completion bursts");
    for (int burst = 0; burst < 3; burst++) begin
      hold_hosts = 8'hFF;
      core_wait(250);
      hold_hosts = 8'h00;
      core_wait(250);
    end

    $display("phase everything at once");
    latency_min = 5;
    latency_max = 80;
    ndr_ready_mode = 2;
    ndr_ready_percent = 50;
    drs_ready_mode = 2;
    drs_ready_percent = 50;
    mem_ready_mode = 2;
    mem_ready_percent = 60;
    core_wait(1500);
    drain("backpressure");
    check_log("backpressure");
    latency_min = 30;
    latency_max = 34;
    mem_ready_mode = 0;

    $display("phase rejection credits: each host in turn floods rejected requests under S2M back-pressure");
    check_rejections = 1;
    start_traffic(8'hFF, 8'hFF);
    for (int host = 0; host < HOSTS; host++) flood_rejections(host);
    stop_traffic();
    drain("rejection credits");
    check_log("rejection credits");

    $display("phase rejected reads of five hosts waiting together on DRS");
    rejected_together(STREAM_REQ);
    drain("rejected reads together");
    check_log("rejected reads together");
    $display("phase rejected reads of two hosts sharing DRS: neither may wait behind the other");
    rejected_shared(STREAM_REQ);
    drain("rejected reads shared");
    check_log("rejected reads shared");
    $display("phase rejected writes of five hosts waiting together on NDR");
    rejected_together(STREAM_RWD);
    drain("rejected writes together");
    check_log("rejected writes together");
    $display("phase rejected writes of two hosts sharing NDR: neither may wait behind the other");
    rejected_shared(STREAM_RWD);
    drain("rejected writes shared");
    check_log("rejected writes shared");
    check_rejections = 0;
    for (int host = 0; host < HOSTS; host++)
      $display("host %0d: at most %0d rejections outstanding", host, rejections_max[host]);
    finish_run();
  endtask

  // Let the other hosts' open requests fall below a level
  task automatic wait_backlog(int host, int level);
    int waited = 0;
    bit high;
    do begin
      core_wait(10);
      waited += 10;
      high = 0;
      for (int other = 0; other < HOSTS; other++)
        if (other != host && model.open_requests(other) >= level) high = 1;
    end while (high && waited < 1000);
    if (high) report_error($sformatf("host %0d flooding: other hosts kept %0d open requests", host, level));
  endtask

  // One host sends only beats that miss its ranges while the others run, and S2M ready drops now and then
  task automatic flood_rejections(int host);
    int others_before;
    int others_after;
    int rejected_before;
    reject_hosts = 8'h01 << host;
    rejected_before = model.rejected[host];
    core_wait(40);
    for (int round = 0; round < 3; round++) begin
      others_before = 0;
      for (int other = 0; other < HOSTS; other++)
        if (other != host) others_before += transfers_req[other] + transfers_rwd[other];
      ndr_ready_mode = 1;
      drs_ready_mode = 1;
      core_wait(60);
      others_after = 0;
      for (int other = 0; other < HOSTS; other++)
        if (other != host) others_after += transfers_req[other] + transfers_rwd[other];
      if (others_after - others_before < 20)
        report_error($sformatf("host %0d flooding: other hosts took %0d beats in 60 cycles of S2M back-pressure",
                               host, others_after - others_before));
      ndr_ready_mode = 0;
      drs_ready_mode = 0;
      wait_backlog(host, 32);
    end
    reject_hosts = '0;
    core_wait(20);
    stop_if_failed();
    $display("host %0d flooding: %0d rejected, at most %0d outstanding, other hosts %0d beats in the last stall", host,
             model.rejected[host] - rejected_before, rejections_max[host], others_after - others_before);
    if (model.rejected[host] - rejected_before < 12)
      report_error($sformatf("host %0d flooding: only %0d requests rejected", host,
                             model.rejected[host] - rejected_before));
    stop_on_errors();
  endtask

  function automatic int first_host(logic [7:0] hosts);
    for (int host = 0; host < HOSTS; host++) if (hosts[host]) return host;
    return 0;
  endfunction

  function automatic int last_host(logic [7:0] hosts);
    for (int host = HOSTS - 1; host >= 0; host--) if (hosts[host]) return host;
    return 0;
  endfunction

  // Two or three hosts flood rejected requests on one stream while its S2M port takes a header on 30% of the
  // cycles, so that every rejection queue stays full. A host whose rejected headers never transfer runs out of
  // rejection credits because of the other hosts, which must only stall themselves.
  task automatic rejected_shared(int stream);
    logic [7:0] host_pairs [$] = '{8'h22, 8'h81, 8'h18, 8'h42, 8'h24, 8'h09, 8'h90, 8'h03, 8'hC0, 8'h25, 8'h86,
                                   8'h61};
    int headers_before [HOSTS];
    read_percent = 100;
    ndr_ready_mode = 2;
    ndr_ready_percent = 30;
    drs_ready_mode = 2;
    drs_ready_percent = 30;
    foreach (host_pairs[round]) begin
      reject_hosts = host_pairs[round];
      if (stream == STREAM_REQ) start_traffic(host_pairs[round], 8'h00);
      else start_traffic(8'h00, host_pairs[round]);
      core_wait(20);
      for (int host = 0; host < HOSTS; host++) headers_before[host] = model.headers[host];
      core_wait(300);
      $display("hosts 0x%02h flooding: hosts %0d and %0d got %0d and %0d rejected headers in 300 cycles",
               reject_hosts, first_host(reject_hosts), last_host(reject_hosts),
               model.headers[first_host(reject_hosts)] - headers_before[first_host(reject_hosts)],
               model.headers[last_host(reject_hosts)] - headers_before[last_host(reject_hosts)]);
      for (int host = 0; host < HOSTS; host++)
        if (reject_hosts[host] && model.headers[host] - headers_before[host] < 8)
          report_error($sformatf("hosts 0x%02h flooding: host %0d got %0d rejected headers in 300 cycles",
                                 reject_hosts, host, model.headers[host] - headers_before[host]));
      stop_traffic();
      core_wait(20);
    end
    reject_hosts = '0;
    read_percent = 70;
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    stop_if_failed();
  endtask

  // Several hosts with rejected requests on one stream, waiting together behind its S2M port
  task automatic rejected_together(int stream);
    logic [7:0] host_sets [$] = '{8'h6E, 8'hFF, 8'h81, 8'hC0, 8'h03, 8'h5A, 8'hA5, 8'h18, 8'hF0, 8'h0F};
    int waiting;
    int expected;
    read_percent = 100;
    if (stream == STREAM_REQ) start_traffic(8'hFF, 8'h00);
    else start_traffic(8'h00, 8'hFF);
    foreach (host_sets[round]) begin
      reject_hosts = host_sets[round];
      core_wait(30);
      if (stream == STREAM_REQ) drs_ready_mode = 1;
      else ndr_ready_mode = 1;
      core_wait(50);
      waiting = 0;
      for (int host = 0; host < HOSTS; host++)
        if (reject_hosts[host] && model.rejections_outstanding(host) > 0) waiting++;
      expected = $countones(reject_hosts) > 4 ? 4 : $countones(reject_hosts);
      if (waiting < expected)
        report_error($sformatf("hosts 0x%02h flooding: only %0d had rejected requests waiting together",
                               reject_hosts, waiting));
      drs_ready_mode = 0;
      ndr_ready_mode = 0;
      core_wait(40);
    end
    reject_hosts = '0;
    read_percent = 70;
    stop_traffic();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 12: flow control of one host (R1, R2 and a host out of resources)

  task automatic test_flow();
    logic [31:0] data;
    bit error;
    int headers_before;
    int transfers_before;
    int transfers_after;
    start_run();

    $display("phase one queue slot: host 5 on both streams every cycle, memory mostly stalled");
    focus_host = 5;
    check_occupancy = 1;
    mem_ready_mode = 1;
    same_host = 5;
    traffic_on = 1;
    core_wait(300);
    mem_ready_mode = 3;
    mem_ready_on = 1;
    mem_ready_off = 12;
    core_wait(1500);
    $display("host 5: at most %0d accepted requests short of the east port", waiting_max);
    drain("one queue slot");

    $display("phase one tracker entry: host 5 with 64 requests held at memory");
    occupancy_max = 0;
    hold_hosts[5] = 1;
    same_host = 5;
    traffic_on = 1;
    wait_at_memory(5, INDICES_PER_HOST, "full tracker");
    for (int round = 0; round < 16; round++) begin
      release_credits[5] = 1;
      core_wait(40);
      apb_read(host_open_addr(5), data, error);
      if (error || data > INDICES_PER_HOST)
        report_error($sformatf("HOST_OPEN of host 5 reads %0d", data));
    end
    $display("host 5: at most %0d entries held, by the ports", occupancy_max);
    check_occupancy = 0;
    drain("one tracker entry");

    $display("phase rejected flood: host 6 isolated under NDR back-pressure, host 0 reading");
    viral_queue.push_back(6);
    core_wait(20);
    read_percent = 100;
    start_traffic(8'h01, 8'h40);
    core_wait(200);
    for (int round = 0; round < 4; round++) begin
      ndr_ready_mode = 1;
      headers_before = model.headers[0];
      core_wait(50);
      $display("NDR ready low for 50 cycles: %0d headers of host 0", model.headers[0] - headers_before);
      if (model.headers[0] - headers_before < 10)
        report_error("host 0 reads stalled behind rejected writes of host 6");
      ndr_ready_mode = 0;
      core_wait(30);
    end
    read_percent = 70;
    drain("rejected flood");
    check_log("rejected flood");
    recover_host(6);

    $display("phase host out of resources: host 2 held at memory, the others offered");
    hold_hosts[2] = 1;
    start_traffic(8'hFF, 8'hFF);
    wait_at_memory(2, INDICES_PER_HOST, "host 2 full", 6000);
    offer_blind = 1;
    transfers_before = 0;
    for (int host = 0; host < HOSTS; host++)
      if (host != 2) transfers_before += transfers_req[host] + transfers_rwd[host];
    core_wait(500);
    transfers_after = 0;
    for (int host = 0; host < HOSTS; host++)
      if (host != 2) transfers_after += transfers_req[host] + transfers_rwd[host];
    offer_blind = 0;
    $display("other hosts transferred %0d beats in 500 cycles while host 2 was full",
             transfers_after - transfers_before);
    if (transfers_after - transfers_before < 300) report_error("other hosts stalled while host 2 was full");
    drain("host out of resources");
    check_log("host out of resources");

    free_sweeps(1);
    check_log("entry freeing");
    finish_run();
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run selection, one process for each run so that each compiles on its own

  string tests [$] = '{"workload", "isolate_viral", "isolate_poison", "isolate_memory", "isolate_pair", "ranges",
                       "reset_core", "reset_mem", "reset_apb", "registers", "backpressure", "flow"};

  initial begin
    bit known;
    known = 0;
    #0.5;
    foreach (tests[position]) if (tests[position] == test_name) known = 1;
    if (!known) begin
      report_error($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $fatal(1, "unknown test");
    end
  end

  initial begin #0.5; if (test_name == "workload") test_workload(); end
  initial begin #0.5; if (test_name == "isolate_viral") test_isolate_viral(); end
  initial begin #0.5; if (test_name == "isolate_poison") test_isolate_poison(); end
  initial begin #0.5; if (test_name == "isolate_memory") test_isolate_memory(); end
  initial begin #0.5; if (test_name == "isolate_pair") test_isolate_pair(); end
  initial begin #0.5; if (test_name == "ranges") test_ranges(); end
  initial begin #0.5; if (test_name == "reset_core") test_reset_core(); end
  initial begin #0.5; if (test_name == "reset_mem") test_reset_mem(); end
  initial begin #0.5; if (test_name == "reset_apb") test_reset_apb(); end
  initial begin #0.5; if (test_name == "registers") test_registers(); end
  initial begin #0.5; if (test_name == "backpressure") test_backpressure(); end
  initial begin #0.5; if (test_name == "flow") test_flow(); end
