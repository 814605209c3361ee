// Charadrius-HIU reference model

`timescale 1ns/1ps

package hiu_ref_pkg;

  import hiu_tb_pkg::*;

  class hiu_ref_model;

    int ranges_per_host = 2;
    real core_period = 1.0;
    bit verbose = 0;

    // Ranges and host state
    logic [45:0] range_base [HOSTS][MAX_RANGES];
    logic [45:0] range_limit [HOSTS][MAX_RANGES];
    bit range_enable [HOSTS][MAX_RANGES];
    int range_unstable [HOSTS];
    bit isolated [HOSTS];
    int isolation_cause [HOSTS];
    bit release_pending [HOSTS];

    // Interrupt state
    logic [7:0] irq_host_status;
    logic [8:0] irq_enable;
    bit irq_enable_known;

    // Isolation window and walk of each host
    realtime isolation_time [HOSTS];
    realtime accept_window_end [HOSTS];
    bit window_pending [HOSTS];
    int window_last_edge [HOSTS];
    int window_low_snapshot [HOSTS];
    int walk_remaining [HOSTS];
    bit walk_active [HOSTS];
    bit walk_poisoned [HOSTS];
    realtime walk_last_time [HOSTS];
    bit walk_ended [HOSTS];
    int walk_cycles [HOSTS];
    bit walk_done [HOSTS];

    // Requests
    int next_id;
    hiu_request open_by_tag [int];
    hiu_request order_queue [HOSTS * 2][$];
    hiu_request at_memory [INDICES];
    bit stale_at_memory [INDICES];
    int stale_total;
    hiu_request data_pending [INDICES];
    hiu_request read_busy [INDICES];
    bit mem_resetting;
    int flush_ndr;
    int flush_drs;

    // Error log, held to its depth
    log_entry_t log_expected [$];
    bit log_overflow;
    bit log_overflow_possible;
    bit log_full;
    realtime log_full_time;

    // Statistics
    int accepted [HOSTS];
    int rejected [HOSTS];
    int headers [HOSTS];
    int poisoned_headers [HOSTS];
    int issued [HOSTS];
    int completions [HOSTS];
    int data_beats;
    int drs_data_poisoned;
    int drs_nodata_accepted;
    int drs_nodata_rejected;
    int ndr_walked;

    function new();
      reset_core_state();
      next_id = 0;
      mem_resetting = 0;
      flush_ndr = 0;
      flush_drs = 0;
      data_beats = 0;
      stale_total = 0;
      drs_data_poisoned = 0;
      drs_nodata_accepted = 0;
      drs_nodata_rejected = 0;
      ndr_walked = 0;
      for (int index = 0; index < INDICES; index++) begin
        at_memory[index] = null;
        stale_at_memory[index] = 0;
        data_pending[index] = null;
        read_busy[index] = null;
      end
      for (int host = 0; host < HOSTS; host++) begin
        accepted[host] = 0;
        rejected[host] = 0;
        headers[host] = 0;
        poisoned_headers[host] = 0;
        issued[host] = 0;
        completions[host] = 0;
      end
    endfunction

    // Core reset: registers, isolation and the log return to reset values
    function void reset_core_state();
      for (int host = 0; host < HOSTS; host++) begin
        for (int range = 0; range < MAX_RANGES; range++) begin
          range_base[host][range] = '0;
          range_limit[host][range] = '0;
          range_enable[host][range] = 0;
        end
        range_unstable[host] = 0;
        isolated[host] = 0;
        isolation_cause[host] = 0;
        release_pending[host] = 0;
        clear_walk(host);
      end
      irq_host_status = '0;
      irq_enable = '0;
      irq_enable_known = 1;
      log_expected.delete();
      log_overflow = 0;
      log_overflow_possible = 0;
      log_full = 0;
      log_full_time = 0;
    endfunction

    function void clear_walk(int host);
      isolation_time[host] = 0;
      accept_window_end[host] = 0;
      window_pending[host] = 0;
      window_last_edge[host] = -1;
      window_low_snapshot[host] = 0;
      walk_remaining[host] = 0;
      walk_active[host] = 0;
      walk_poisoned[host] = 0;
      walk_last_time[host] = 0;
      walk_ended[host] = 0;
      walk_cycles[host] = -1;
      walk_done[host] = 0;
    endfunction

    // Range check
    function bit in_range(int host, logic [45:0] addr);
      for (int range = 0; range < ranges_per_host; range++)
        if (range_enable[host][range] && addr >= range_base[host][range] && addr <= range_limit[host][range])
          return 1;
      return 0;
    endfunction

    function bit has_range(int host);
      for (int range = 0; range < ranges_per_host; range++)
        if (range_enable[host][range] && range_base[host][range] <= range_limit[host][range]) return 1;
      return 0;
    endfunction

    function logic [45:0] pick_address(int host);
      int choices [$];
      int range;
      for (int candidate = 0; candidate < ranges_per_host; candidate++)
        if (range_enable[host][candidate] && range_base[host][candidate] <= range_limit[host][candidate])
          choices.push_back(candidate);
      if (choices.size() == 0) return random_address();
      range = choices[$urandom_range(choices.size() - 1)];
      return random_between(range_base[host][range], range_limit[host][range]);
    endfunction

    function bit tag_open(int host, logic [15:0] tag);
      return open_by_tag.exists({host, tag});
    endfunction

    function int open_requests(int host);
      int count = 0;
      foreach (open_by_tag[key]) if (open_by_tag[key].host == host) count++;
      return count;
    endfunction

    function int open_total();
      return open_by_tag.num();
    endfunction

    // Entries a host holds for certain: accepted, and no port has yet shown the entry freed
    function int occupancy_floor(int host);
      int count = 0;
      foreach (open_by_tag[key]) begin
        hiu_request request = open_by_tag[key];
        if (request.host == host && !request.may_reject && !request.mem_done) count++;
      end
      return count;
    endfunction

    // Tracker entries of a host that the ports show as held: a read until its DRS header, any request until its
    // memory completion
    function int entries_held(int host);
      int count = 0;
      foreach (open_by_tag[key]) begin
        hiu_request request = open_by_tag[key];
        if (request.host != host || !request.may_accept || request.may_reject) continue;
        if (request.kind == KIND_READ || !request.mem_done) count++;
      end
      return count;
    endfunction

    // Tracker entries of a host that may still be held: all but those completed at memory and answered
    function int entries_unfreed(int host);
      int count = 0;
      foreach (open_by_tag[key])
        if (open_by_tag[key].host == host && open_by_tag[key].may_accept) count++;
      for (int index = host * INDICES_PER_HOST; index < (host + 1) * INDICES_PER_HOST; index++)
        if (stale_at_memory[index] || (at_memory[index] != null && at_memory[index].header_done)) count++;
      return count;
    endfunction

    // Rejected requests of a host whose poisoned header has not transferred
    function int rejections_outstanding(int host);
      int count = 0;
      foreach (open_by_tag[key])
        if (open_by_tag[key].host == host && !open_by_tag[key].may_accept) count++;
      return count;
    endfunction

    // Requests of a host accepted for certain that have not reached the east port
    function int waiting_for_issue(int host);
      int count = 0;
      for (int stream = 0; stream < 2; stream++)
        for (int position = 0; position < order_queue[host * 2 + stream].size(); position++) begin
          hiu_request request = order_queue[host * 2 + stream][position];
          if (!request.issued && !request.may_reject && !request.isolated_open && !request.flushed) count++;
        end
      return count;
    endfunction

    function int at_memory_count(int host);
      int count = 0;
      for (int index = host * INDICES_PER_HOST; index < (host + 1) * INDICES_PER_HOST; index++)
        if (at_memory[index] != null || stale_at_memory[index]) count++;
      return count;
    endfunction

    // Error log
    function void log_push(int cause, int other_cause, int host, logic [15:0] tag, logic [45:0] addr,
                           realtime now, bit optional);
      log_entry_t entry;

      // With the log full, an event close in time to the last one logged may have taken its place
      if (log_full) begin
        log_overflow_possible = 1;
        if (!optional) log_overflow = 1;
        if (now > log_full_time + LOG_REORDER_NS) return;
        for (int position = log_expected.size() - 1; position >= 0; position--)
          if (log_expected[position].event_time + LOG_REORDER_NS >= now) log_expected[position].optional = 1;
        optional = 1;
      end
      else if (log_expected.size() >= LOG_DEPTH) log_overflow_possible = 1;
      entry.cause = cause;
      entry.other_cause = other_cause;
      entry.host = host;
      entry.tag = tag;
      entry.addr = addr;
      entry.event_time = now;
      entry.optional = optional;

      // Keep the entries in order of their events
      for (int position = log_expected.size(); position >= 0; position--)
        if (position == 0 || log_expected[position - 1].event_time <= now) begin
          log_expected.insert(position, entry);
          break;
        end
      if (!log_full && log_required() >= LOG_DEPTH) begin
        log_full = 1;
        log_full_time = now;
      end
    endfunction

    function int log_required();
      int count = 0;
      foreach (log_expected[position]) if (!log_expected[position].optional) count++;
      return count;
    endfunction

    // Match a popped log entry against the expected ones, allowing reorder within a window of time
    function void log_pop_check(int cause, int host, logic [15:0] tag, logic [45:0] addr, realtime window);
      int found = -1;
      realtime limit;
      log_full = 0;
      if (log_expected.size() == 0) begin
        report_error($sformatf("log entry cause %0d host %0d tag 0x%04h addr 0x%012h was never caused", cause,
                               host, tag, addr));
        return;
      end
      limit = log_expected[log_expected.size() - 1].event_time + window;
      foreach (log_expected[position])
        if (!log_expected[position].optional) begin
          limit = log_expected[position].event_time + window;
          break;
        end
      foreach (log_expected[position]) begin
        log_entry_t entry = log_expected[position];
        if (entry.event_time > limit) continue;
        if ((entry.cause == cause || entry.other_cause == cause) && entry.host == host && entry.tag == tag &&
            entry.addr == addr) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        report_error($sformatf("log entry cause %0d host %0d tag 0x%04h addr 0x%012h, expected cause %0d host %0d tag 0x%04h addr 0x%012h",
                               cause, host, tag, addr, log_expected[0].cause, log_expected[0].host,
                               log_expected[0].tag, log_expected[0].addr));
        return;
      end

      // Optional entries well before the match were evidently not logged
      for (int position = found - 1; position >= 0; position--)
        if (log_expected[position].optional &&
            log_expected[position].event_time + window < log_expected[found].event_time) begin
          log_expected.delete(position);
          found--;
        end
      log_expected.delete(found);
    endfunction

    function int irq_expected();
      logic [8:0] status;
      int required;
      if (!irq_enable_known) return -1;
      required = log_required();
      status = {1'b0, irq_host_status};
      if ((status & irq_enable) != 0) return 1;
      if (!irq_enable[8]) return 0;

      // Once entries may have been dropped, the bench cannot tell when the log runs empty
      if (log_overflow_possible) return -1;
      if (required > 0) return 1;
      if (log_expected.size() > 0) return -1;
      return 0;
    endfunction

    // Isolation of a host at its error edge
    function void isolate(int host, int cause, realtime now, longint core_cycle, int mem_edge, int low_count,
                          bit memory_error);
      if (isolated[host]) return;
      isolated[host] = 1;
      isolation_cause[host] = cause;
      irq_host_status[host] = 1;
      isolation_time[host] = now;
      accept_window_end[host] = memory_error ? now + MEMORY_ERROR_ACCEPT_CYCLES * core_period + 0.01 : 0;
      walk_remaining[host] = 0;
      walk_active[host] = 1;
      walk_poisoned[host] = 0;
      walk_last_time[host] = 0;
      walk_ended[host] = 0;
      walk_done[host] = 0;
      walk_cycles[host] = -1;
      window_low_snapshot[host] = low_count;
      if (memory_error) begin
        window_pending[host] = 0;
        window_last_edge[host] = mem_edge + 4;
      end
      else begin
        window_pending[host] = 1;
        window_last_edge[host] = -1;
      end

      foreach (open_by_tag[key]) begin
        hiu_request request = open_by_tag[key];
        if (request.host != host || request.lost) continue;
        request.isolated_open = 1;
        if (!request.issued && request.may_accept && !request.may_reject &&
            request.core_cycle >= core_cycle - IN_FLIGHT_CYCLES) begin
          request.may_reject = 1;
          request.reject_cause = CAUSE_ISOLATED;
          log_push(CAUSE_ISOLATED, CAUSE_RANGE, host, request.tag, request.addr, request.transfer_time, 1);
        end
        if (request.kind != KIND_READ) begin
          request.walk_member = 1;
          walk_remaining[host]++;
        end
      end
      if (walk_remaining[host] == 0) finish_walk(host);
    endfunction

    // The isolation window of a viral or poisoned-write error starts at the next core edge
    function void core_edge(int mem_edge);
      for (int host = 0; host < HOSTS; host++)
        if (window_pending[host]) begin
          window_pending[host] = 0;
          window_last_edge[host] = mem_edge + 8;
        end
    endfunction

    function void finish_walk(int host);
      walk_active[host] = 0;
      walk_done[host] = 1;
      walk_ended[host] = walk_poisoned[host];
      if (walk_poisoned[host])
        walk_cycles[host] = int'($ceil((walk_last_time[host] - isolation_time[host]) / core_period - 0.001));
      else
        walk_cycles[host] = -1;
    endfunction

    function void release_host(int host);
      isolated[host] = 0;
      isolation_cause[host] = 0;
      clear_walk(host);
    endfunction

    // Viral report sampled at a core edge
    function void viral(int host, realtime now, longint core_cycle, int mem_edge, int low_count);
      log_push(CAUSE_VIRAL, 0, host, '0, '0, now, 0);
      isolate(host, CAUSE_VIRAL, now, core_cycle, mem_edge, low_count, 0);
    endfunction

    // M2S beat that transferred at a core edge
    function hiu_request m2s_beat(int stream, int host, logic [3:0] opcode, logic [15:0] tag, logic [45:0] addr,
                                  logic [511:0] data, bit poison, longint core_cycle, realtime now,
                                  int mem_edge, int low_count);
      hiu_request request = new();
      bit range_hit;
      request.id = next_id++;
      request.host = host;
      request.stream = stream;
      request.kind = request_kind(stream, opcode);
      request.opcode = opcode;
      request.tag = tag;
      request.addr = addr;
      request.data = data;
      request.poison_beat = poison;
      request.core_cycle = core_cycle;
      request.transfer_time = now;
      request.index = -1;

      if (open_by_tag.exists({host, tag}))
        report_error($sformatf("bench reused open tag 0x%04h of host %0d", tag, host));
      open_by_tag[{host, tag}] = request;
      range_hit = in_range(host, addr);

      // Decide the outcome
      if (stream == STREAM_RWD && poison) begin
        request.may_reject = 1;
        request.reject_cause = CAUSE_POISON;
        log_push(CAUSE_POISON, 0, host, tag, addr, now, 0);
        if (!isolated[host]) begin
          request.walk_member = 1;
          isolate(host, CAUSE_POISON, now, core_cycle, mem_edge, low_count, 0);
        end
      end
      else if (isolated[host] && !release_pending[host] && now <= accept_window_end[host]) begin
        request.may_reject = 1;
        request.may_accept = range_hit;
        request.isolated_open = 1;
        request.reject_cause = CAUSE_ISOLATED;
        log_push(CAUSE_ISOLATED, CAUSE_RANGE, host, tag, addr, now, 1);
      end
      else if (isolated[host] && !release_pending[host]) begin
        request.may_reject = 1;
        request.reject_cause = CAUSE_ISOLATED;
        log_push(CAUSE_ISOLATED, range_hit ? 0 : CAUSE_RANGE, host, tag, addr, now, 0);
      end
      else if (isolated[host]) begin
        request.may_reject = 1;
        request.may_accept = range_hit || range_unstable[host] > 0;
        request.reject_cause = CAUSE_ISOLATED;
        log_push(CAUSE_ISOLATED, CAUSE_RANGE, host, tag, addr, now, 1);
      end
      else if (range_unstable[host] > 0) begin
        request.may_accept = 1;
        request.may_reject = 1;
        request.reject_cause = CAUSE_RANGE;
        log_push(CAUSE_RANGE, 0, host, tag, addr, now, 1);
      end
      else if (range_hit) begin
        request.may_accept = 1;
      end
      else begin
        request.may_reject = 1;
        request.reject_cause = CAUSE_RANGE;
        log_push(CAUSE_RANGE, 0, host, tag, addr, now, 0);
      end

      if (request.may_accept) begin
        order_queue[host * 2 + stream].push_back(request);
        if (mem_resetting) begin
          request.flushed = 1;
          count_flush(request);
          meet_memory_reset(request);
        end
      end
      if (request.may_accept && !request.may_reject) accepted[host]++;
      if (!request.may_accept) rejected[host]++;
      return request;
    endfunction

    // Common part of both header kinds
    function void close_request(hiu_request request, bit poison, realtime now);
      request.header_done = 1;
      request.header_poison = poison;
      request.header_time = now;
      open_by_tag.delete({request.host, request.tag});
      headers[request.host]++;
      if (poison) poisoned_headers[request.host]++;
      if (request.walk_member && walk_active[request.host]) begin
        if (poison) begin
          walk_poisoned[request.host] = 1;
          if (now > walk_last_time[request.host]) walk_last_time[request.host] = now;
        end
        walk_remaining[request.host]--;
        if (walk_remaining[request.host] == 0) finish_walk(request.host);
      end
    endfunction

    function bit clean_allowed(hiu_request request);
      if (!request.may_accept || !request.mem_done || request.mem_error) return 0;
      if (isolated[request.host] && walk_ended[request.host]) return 0;
      if (request.isolated_open && request.mem_done_time > isolation_time[request.host] + ISOLATION_SETTLE_NS)
        return 0;
      if (request.flushed) return 0;
      return 1;
    endfunction

    function bit poison_allowed(hiu_request request);
      return request.may_reject || request.mem_error || request.isolated_open || request.flushed;
    endfunction

    // S2M NDR header that transferred at a core edge
    function void ndr(int host, logic [2:0] opcode, logic [15:0] tag, bit poison, realtime now);
      hiu_request request;
      if (!open_by_tag.exists({host, tag})) begin
        report_error($sformatf("NDR host %0d tag 0x%04h poison %0b has no open request", host, tag, poison));
        return;
      end
      request = open_by_tag[{host, tag}];
      if (verbose) $display("[%0.3f ns] NDR poison %0b: %s", now, poison, request.describe());
      if (opcode != 3'd0)
        report_error($sformatf("NDR opcode %0d for %s", opcode, request.describe()));
      if (request.kind == KIND_READ)
        report_error($sformatf("NDR answers a read: %s", request.describe()));
      else if (poison && !poison_allowed(request))
        report_error($sformatf("NDR poisoned without cause: %s", request.describe()));
      else if (!poison && !clean_allowed(request))
        report_error($sformatf("NDR not poisoned, but %s: %s", describe_state(request), request.describe()));
      if (poison && (request.isolated_open || request.flushed) && !request.mem_error) ndr_walked++;
      close_request(request, poison, now);
    endfunction

    // S2M DRS header that transferred at a core edge
    function void drs(int host, logic [2:0] opcode, logic [15:0] tag, bit poison, int index, bit nodata,
                      realtime now);
      hiu_request request;
      if (!open_by_tag.exists({host, tag})) begin
        report_error($sformatf("DRS host %0d tag 0x%04h poison %0b nodata %0b index %0d has no open request", host,
                               tag, poison, nodata, index));
        return;
      end
      request = open_by_tag[{host, tag}];
      if (verbose)
        $display("[%0.3f ns] DRS poison %0b nodata %0b index %0d: %s", now, poison, nodata, index, request.describe());
      if (opcode != 3'd0)
        report_error($sformatf("DRS opcode %0d for %s", opcode, request.describe()));
      if (request.kind != KIND_READ) begin
        report_error($sformatf("DRS answers a %s: %s", kind_name(request.kind), request.describe()));
        close_request(request, poison, now);
        return;
      end

      if (!nodata) begin
        if (!request.issued || !request.mem_done)
          report_error($sformatf("DRS with data before the read's memory completion: %s", request.describe()));
        else begin
          if (index != request.index)
            report_error($sformatf("DRS index %0d, read was issued as index %0d: %s", index, request.index,
                                   request.describe()));
          if (data_pending[request.index] != request)
            report_error($sformatf("DRS with data for index %0d has no data beat of its own: %s", request.index,
                                   request.describe()));
          else begin
            data_pending[request.index] = null;
            data_beats++;
          end
          if (poison && !poison_allowed(request))
            report_error($sformatf("DRS poisoned without cause: %s", request.describe()));
          if (poison) drs_data_poisoned++;
          if (!poison && !clean_allowed(request))
            report_error($sformatf("DRS not poisoned, but %s: %s", describe_state(request), request.describe()));
        end
      end
      else begin
        if (!poison)
          report_error($sformatf("DRS with nodata is not poisoned: %s", request.describe()));
        if (!request.may_accept && index != 0)
          report_error($sformatf("DRS of a rejected read has index %0d: %s", index, request.describe()));
        if (request.issued && (!request.flushed || request.mem_done))
          report_error($sformatf("DRS with nodata for a read that reached memory: %s", request.describe()));
        if (!request.may_reject && !request.isolated_open && !request.flushed)
          report_error($sformatf("DRS with nodata for a read that should complete: %s", request.describe()));
        if (request.issued && data_pending[request.index] == request) data_pending[request.index] = null;
        request.dead = 1;
        if (request.may_accept && (request.isolated_open || request.flushed)) drs_nodata_accepted++;
        else drs_nodata_rejected++;
      end
      if (request.issued && read_busy[request.index] == request) read_busy[request.index] = null;
      close_request(request, poison, now);
    endfunction

    function string describe_state(hiu_request request);
      if (!request.may_accept) return "it was rejected";
      if (!request.mem_done) return "memory has not completed it";
      if (request.mem_error) return "its completion carried an error";
      if (isolated[request.host] && walk_ended[request.host]) return "the walk of its host has ended";
      if (request.isolated_open) return "its completion came after the isolation of its host";
      if (request.flushed) return "it was open at a memory reset";
      return "no rule allows it";
    endfunction

    // Request that transferred at the east port
    function void mem_request(int index, int opcode, logic [45:0] addr, logic [511:0] data, int mem_edge,
                              int low_count, bit stale_allowed, realtime now);
      int host = index / INDICES_PER_HOST;
      int stream = (opcode == KIND_WRITE) ? STREAM_RWD : STREAM_REQ;
      int queue_number = host * 2 + stream;
      int found = -1;
      hiu_request request;

      if (opcode > 2) begin
        report_error($sformatf("memory opcode %0d at index %0d", opcode, index));
        return;
      end
      if (at_memory[index] != null || stale_at_memory[index])
        report_error($sformatf("index %0d issued again while memory can still return it", index));
      if (read_busy[index] != null)
        report_error($sformatf("index %0d issued again before the DRS header of %s", index,
                               read_busy[index].describe()));

      for (int position = 0; position < order_queue[queue_number].size(); position++) begin
        hiu_request candidate = order_queue[queue_number][position];
        if (candidate.kind == opcode && candidate.addr == addr && !candidate.dead && !candidate.issued &&
            (opcode != KIND_WRITE || candidate.data == data)) begin
          found = position;
          break;
        end
      end

      if (found < 0) begin
        if (!stale_allowed)
          report_error($sformatf("memory request index %0d %s addr 0x%012h matches no accepted request of host %0d",
                                 index, kind_name(opcode), addr, host));
        if (!stale_at_memory[index]) stale_total++;
        stale_at_memory[index] = 1;
        return;
      end
      if (stale_total > 0)
        report_error($sformatf("index %0d issued while memory still holds %0d requests from before a core reset",
                               index, stale_total));

      // Requests ahead of it in stream order must be ones that may be skipped
      for (int position = 0; position < found; position++) begin
        hiu_request skipped = order_queue[queue_number][0];
        if (!skipped.may_reject && !skipped.isolated_open && !skipped.flushed && !skipped.lost && !skipped.dead)
          report_error($sformatf("memory request index %0d overtook %s", index, skipped.describe()));
        skipped.dead = 1;
        void'(order_queue[queue_number].pop_front());
      end
      request = order_queue[queue_number].pop_front();

      request.issued = 1;
      request.index = index;
      if (verbose) $display("[%0.3f ns] issued as index %0d: %s", now, index, request.describe());
      issued[host]++;
      at_memory[index] = request;
      if (request.kind == KIND_READ) read_busy[index] = request;

      if (request.flushed)
        report_error($sformatf("request open at a memory reset reached memory afterwards: %s", request.describe()));
      if (isolated[host] && request.isolated_open && window_last_edge[host] >= 0 &&
          mem_edge > window_last_edge[host] + (low_count - window_low_snapshot[host]))
        report_error($sformatf("request of isolated host %0d reached the east port %0d clk_mem edges after the isolation window: %s",
                               host, mem_edge - window_last_edge[host], request.describe()));
    endfunction

    // Completion that transferred at the east port
    function void mem_completion(int index, bit error, realtime now, longint core_cycle, int mem_edge,
                                 int low_count);
      hiu_request request;
      int host = index / INDICES_PER_HOST;
      if (stale_at_memory[index]) begin
        stale_at_memory[index] = 0;
        stale_total--;
        return;
      end
      request = at_memory[index];
      at_memory[index] = null;
      if (request == null) return;
      if (verbose) $display("[%0.3f ns] completion error %0b of index %0d: %s", now, error, index, request.describe());
      request.mem_done = 1;
      request.mem_error = error;
      request.mem_done_time = now;
      completions[host]++;
      if (request.kind == KIND_READ) begin
        if (data_pending[index] != null)
          report_error($sformatf("data beat under index %0d while the beat of %s is unpaired", index,
                                 data_pending[index].describe()));
        data_pending[index] = request;
      end
      if (error) begin
        log_push(CAUSE_MEMORY, 0, host, request.tag, {6'd0, request.addr[39:0]}, now + MEMORY_LOG_CROSSING_NS, 0);
        isolate(host, CAUSE_MEMORY, now, core_cycle, mem_edge, low_count, 1);
      end
    endfunction

    // Core reset takes effect: requests in the block are lost
    function void core_reset();
      foreach (open_by_tag[key]) open_by_tag[key].lost = 1;
      open_by_tag.delete();
      for (int queue_number = 0; queue_number < HOSTS * 2; queue_number++) order_queue[queue_number].delete();
      for (int index = 0; index < INDICES; index++) begin
        if (at_memory[index] != null && !stale_at_memory[index]) begin
          stale_at_memory[index] = 1;
          stale_total++;
        end
        at_memory[index] = null;
        data_pending[index] = null;
        read_busy[index] = null;
      end
      reset_core_state();
    endfunction

    // Memory reset: completions taken before it are answered as usual, and every other open request is flushed
    function void mem_reset_begin(longint core_cycle);
      mem_resetting = 1;
      flush_ndr = 0;
      flush_drs = 0;
      for (int index = 0; index < INDICES; index++) begin
        at_memory[index] = null;
        stale_at_memory[index] = 0;
      end
      stale_total = 0;
      foreach (open_by_tag[key]) begin
        hiu_request request = open_by_tag[key];
        if (!request.may_accept || request.mem_done) continue;
        request.flushed = 1;
        count_flush(request);
        if (!request.issued && request.core_cycle >= core_cycle - IN_FLIGHT_CYCLES) meet_memory_reset(request);
      end
    endfunction

    // A request still in the check pipeline when the memory reset reaches the core is rejected with cause 2
    function void meet_memory_reset(hiu_request request);
      if (request.may_reject) return;
      request.may_reject = 1;
      request.reject_cause = CAUSE_ISOLATED;
      log_push(CAUSE_ISOLATED, CAUSE_RANGE, request.host, request.tag, request.addr, request.transfer_time, 1);
    endfunction

    function void count_flush(hiu_request request);
      if (request.kind == KIND_READ) flush_drs++;
      else flush_ndr++;
    endfunction

    // Ready bits return within 256 core cycles, and one more for each flush header beyond 64 on the busier port
    function int recovery_limit();
      int busier = flush_ndr > flush_drs ? flush_ndr : flush_drs;
      return MEM_RECOVERY_CYCLES + (busier > 64 ? busier - 64 : 0);
    endfunction

    function void mem_recovery_end();
      mem_resetting = 0;
    endfunction

    // Register writes take effect when the access completes
    function void register_written(logic [11:0] addr, logic [31:0] data);
      int host;
      int offset;
      int range;
      if (addr == REG_IRQ_STATUS) irq_host_status &= ~data[7:0];
      if (addr == REG_IRQ_ENABLE) begin
        irq_enable = data[8:0];
        irq_enable_known = 1;
      end
      if (addr < 12'h100 || addr >= 12'h500) return;
      host = (addr - 12'h100) / 12'h80;
      offset = (addr - 12'h100) % 12'h80;
      if (offset < 12'h10 || offset >= 12'h50) return;
      range = (offset - 12'h10) / 12'h10;
      if (range >= ranges_per_host) return;
      case ((offset - 12'h10) % 12'h10)
        0: range_base[host][range][31:0] = data;
        4: begin
          range_base[host][range][45:32] = data[13:0];
          range_enable[host][range] = data[31];
        end
        8: range_limit[host][range][31:0] = data;
        12: range_limit[host][range][45:32] = data[13:0];
        default: ;
      endcase
    endfunction

    function bit is_range_register(logic [11:0] addr, output int host);
      int offset;
      host = 0;
      if (addr < 12'h100 || addr >= 12'h500) return 0;
      host = (addr - 12'h100) / 12'h80;
      offset = (addr - 12'h100) % 12'h80;
      return offset >= 12'h10 && offset < 12'h50;
    endfunction

    // Expected read value; known is 0 where the value depends on timing the bench does not follow
    function void expected_read(logic [11:0] addr, output logic [31:0] data, output bit error, output bit known);
      int host;
      int offset;
      int range;
      data = '0;
      error = 0;
      known = 1;
      case (addr)
        REG_ID: data = ID_VALUE;
        REG_CONFIG: data = {16'd0, 8'd8, 5'd0, 3'(ranges_per_host)};
        REG_IRQ_STATUS: begin
          data[7:0] = irq_host_status;
          data[8] = log_required() > 0;
          if ((log_required() == 0 && log_expected.size() > 0) || log_overflow_possible) known = 0;
        end
        REG_IRQ_ENABLE: begin
          data[8:0] = irq_enable;
          known = irq_enable_known;
        end
        REG_LOG_STATUS, REG_LOG_HEAD, REG_LOG_ADDR_LO, REG_LOG_ADDR_HI: known = 0;
        REG_LOG_POP: known = 0;
        default: begin
          if (addr[1:0] != 0 || addr < 12'h100 || addr >= 12'h500) begin
            error = 1;
            return;
          end
          host = (addr - 12'h100) / 12'h80;
          offset = (addr - 12'h100) % 12'h80;
          if (offset == 0) begin
            data[0] = isolated[host];
            data[7:4] = 4'(isolation_cause[host]);
          end
          else if (offset == 4) known = 0;
          else if (offset >= 12'h10 && offset < 12'h50) begin
            range = (offset - 12'h10) / 12'h10;
            if (range < ranges_per_host)
              case ((offset - 12'h10) % 12'h10)
                0: data = range_base[host][range][31:0];
                4: data = {range_enable[host][range], 17'd0, range_base[host][range][45:32]};
                8: data = range_limit[host][range][31:0];
                12: data = {18'd0, range_limit[host][range][45:32]};
                default: ;
              endcase
          end
          else error = 1;
        end
      endcase
    endfunction

    // Requests still open, for the report at the end of a run
    function void list_open(int limit);
      int shown = 0;
      foreach (open_by_tag[key]) begin
        hiu_request request = open_by_tag[key];
        if (shown < limit)
          $display("  open: %s accept %0b reject %0b issued %0b index %0d mem_done %0b isolated %0b flushed %0b",
                   request.describe(), request.may_accept, request.may_reject, request.issued, request.index,
                   request.mem_done, request.isolated_open, request.flushed);
        shown++;
      end
    endfunction

    // Requests that had to reach memory and never did
    function int never_issued();
      int count = 0;
      for (int queue_number = 0; queue_number < HOSTS * 2; queue_number++)
        for (int position = 0; position < order_queue[queue_number].size(); position++) begin
          hiu_request request = order_queue[queue_number][position];
          if (!request.issued && !request.may_reject && !request.isolated_open && !request.flushed &&
              !request.lost && !request.dead) begin
            if (count < 5) report_error($sformatf("accepted request never reached memory: %s", request.describe()));
            count++;
          end
        end
      return count;
    endfunction

  endclass

endpackage
