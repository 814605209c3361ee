// M2S ingress and commit

module hiu_ingress
  import hiu_pkg::HOSTS;
  import hiu_pkg::ADDR_W;
  import hiu_pkg::TAG_W;
  import hiu_pkg::INDEX_W;
  import hiu_pkg::LINE_W;
  import hiu_pkg::KIND_READ;
  import hiu_pkg::KIND_WRITE;
  import hiu_pkg::KIND_INVALIDATE;
  import hiu_pkg::CAUSE_NONE;
  import hiu_pkg::CAUSE_RANGE;
  import hiu_pkg::CAUSE_ISOLATED;
  import hiu_pkg::CAUSE_POISON;
#(
  parameter int RANGES_PER_HOST = hiu_pkg::RANGES_PER_HOST
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // M2S Req
  input  logic                                    cxl_m2s_req_valid,
  output logic [HOSTS-1:0]                        cxl_m2s_req_ready,
  input  logic [2:0]                              cxl_m2s_req_host,
  input  logic [3:0]                              cxl_m2s_req_opcode,
  input  logic [TAG_W-1:0]                        cxl_m2s_req_tag,
  input  logic [ADDR_W-1:0]                       cxl_m2s_req_addr,

  // M2S RwD
  input  logic                                    cxl_m2s_rwd_valid,
  output logic [HOSTS-1:0]                        cxl_m2s_rwd_ready,
  input  logic [2:0]                              cxl_m2s_rwd_host,
  // Every RwD opcode is a full-line write, so the opcode is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                              cxl_m2s_rwd_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]                        cxl_m2s_rwd_tag,
  input  logic [ADDR_W-1:0]                       cxl_m2s_rwd_addr,
  input  logic [511:0]                            cxl_m2s_rwd_data,
  input  logic                                    cxl_m2s_rwd_poison,

  // Ranges and isolation
  input  logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_base,
  input  logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_limit,
  input  logic [HOSTS*RANGES_PER_HOST-1:0]        range_enable,
  input  logic [HOSTS-1:0]                        host_isolated,
  input  logic [HOSTS-1:0]                        host_isolated_next,

  // Resource counts
  input  logic [HOSTS-1:0]                        memory_isolated,
  input  logic                                    ready_enable,
  input  logic                                    memory_reject,
  input  logic                                    memory_down,
  input  logic [HOSTS*7-1:0]                      host_open,
  input  logic [HOSTS*5-1:0]                      queue_count,
  input  logic [HOSTS*7-1:0]                      line_count,
  input  logic [HOSTS*3-1:0]                      reject_count,

  // Commit in C2
  output logic [2:0]                              tracker_pick_host,
  output logic                                    tracker_pick_exclude,
  input  logic [5:0]                              tracker_pick_slot,
  output logic                                    tracker_alloc_valid,
  output logic [INDEX_W-1:0]                      tracker_alloc_index,
  output logic [63:0]                             tracker_alloc_word,
  output logic                                    queue_write_valid,
  output logic [2:0]                              queue_write_host,
  output logic [63:0]                             queue_write_word,
  output logic                                    line_alloc_valid,
  output logic [2:0]                              line_alloc_host,
  output logic [511:0]                            line_alloc_data,
  input  logic [LINE_W-1:0]                       line_alloc_line,

  // Rejections
  output logic                                    reject_valid,
  output logic [2:0]                              reject_host,
  output logic                                    reject_read,
  output logic [TAG_W-1:0]                        reject_tag,
  output logic                                    log_reject_valid,
  output logic [3:0]                              log_reject_cause,
  output logic [2:0]                              log_reject_host,
  output logic [TAG_W-1:0]                        log_reject_tag,
  output logic [ADDR_W-1:0]                       log_reject_addr,

  // Poisoned write beat
  output logic                                    poison_valid,
  output logic [2:0]                              poison_host,

  output logic                                    pipeline_empty
);

  // Beat as carried from C0 to C1: host, kind, tag, address
  localparam int HEADER_W = 3 + 2 + TAG_W + ADDR_W;

  // Sample the ports
  logic                req_port_valid;
  logic [HEADER_W-1:0] req_port_header;
  logic                rwd_port_valid;
  logic [HEADER_W-1:0] rwd_port_header;
  logic [511:0]        rwd_port_data;
  logic                rwd_port_poison;
  logic [1:0]          req_kind;

  assign req_kind = (cxl_m2s_req_opcode == 4'd1 || cxl_m2s_req_opcode == 4'd2) ? KIND_READ : KIND_INVALIDATE;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_port_valid <= 1'b0;
      rwd_port_valid <= 1'b0;
    end else begin
      req_port_valid <= cxl_m2s_req_valid & cxl_m2s_req_ready[cxl_m2s_req_host];
      rwd_port_valid <= cxl_m2s_rwd_valid & cxl_m2s_rwd_ready[cxl_m2s_rwd_host];
    end
  end

  always_ff @(posedge clk) begin
    req_port_header <= {cxl_m2s_req_host, req_kind, cxl_m2s_req_tag, cxl_m2s_req_addr};
    rwd_port_header <= {cxl_m2s_rwd_host, KIND_WRITE, cxl_m2s_rwd_tag, cxl_m2s_rwd_addr};
    rwd_port_data <= cxl_m2s_rwd_data;
    rwd_port_poison <= cxl_m2s_rwd_poison;
  end

  // Isolate the host of a poisoned beat from the cycle after it transferred
  assign poison_valid = rwd_port_valid & rwd_port_poison;
  assign poison_host = rwd_port_header[HEADER_W-1 -: 3];

  // Two-entry skid buffer of each stream
  logic [HEADER_W-1:0] req_skid [2];
  logic [1:0]          req_skid_count;
  logic                req_skid_read;
  logic                req_head_valid;
  logic [HEADER_W-1:0] req_head;
  logic                req_take;

  logic [HEADER_W+512:0] rwd_skid [2];
  logic [1:0]            rwd_skid_count;
  logic                  rwd_skid_read;
  logic                  rwd_head_valid;
  logic [HEADER_W+512:0] rwd_head;
  logic                  rwd_take;

  assign req_head_valid = (req_skid_count != 2'd0) | req_port_valid;
  assign req_head = (req_skid_count != 2'd0) ? req_skid[req_skid_read] : req_port_header;
  assign rwd_head_valid = (rwd_skid_count != 2'd0) | rwd_port_valid;
  assign rwd_head = (rwd_skid_count != 2'd0) ? rwd_skid[rwd_skid_read]
                                             : {rwd_port_poison, rwd_port_data, rwd_port_header};

  always_ff @(posedge clk) begin
    if (rst) begin
      req_skid_count <= 2'd0;
      req_skid_read <= 1'b0;
    end else begin
      if (req_skid_count != 2'd0 || !req_take) begin
        req_skid_count <= req_skid_count + {1'b0, req_port_valid} - {1'b0, req_take};
      end
      if (req_skid_count != 2'd0 && req_take) begin
        req_skid_read <= ~req_skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_port_valid && (req_skid_count != 2'd0 || !req_take)) begin
      req_skid[req_skid_read ^ req_skid_count[0]] <= req_port_header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rwd_skid_count <= 2'd0;
      rwd_skid_read <= 1'b0;
    end else begin
      if (rwd_skid_count != 2'd0 || !rwd_take) begin
        rwd_skid_count <= rwd_skid_count + {1'b0, rwd_port_valid} - {1'b0, rwd_take};
      end
      if (rwd_skid_count != 2'd0 && rwd_take) begin
        rwd_skid_read <= ~rwd_skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rwd_port_valid && (rwd_skid_count != 2'd0 || !rwd_take)) begin
      rwd_skid[rwd_skid_read ^ rwd_skid_count[0]] <= {rwd_port_poison, rwd_port_data, rwd_port_header};
    end
  end

  // Alternate between the streams when both have a beat
  logic last_rwd;

  always_comb begin
    req_take = 1'b0;
    rwd_take = 1'b0;
    if (req_head_valid && rwd_head_valid) begin
      req_take = last_rwd;
      rwd_take = ~last_rwd;
    end else begin
      req_take = req_head_valid;
      rwd_take = rwd_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_rwd <= 1'b0;
    end else if (req_take || rwd_take) begin
      last_rwd <= rwd_take;
    end
  end

  // C1: the selected beat
  logic                c1_valid;
  logic [HEADER_W-1:0] c1_header;
  logic [511:0]        c1_data;
  logic                c1_poison;
  logic [2:0]          c1_host;
  logic [ADDR_W-1:0]   c1_addr;
  logic                c1_hit;
  logic [3:0]          c1_cause;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= req_take | rwd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rwd_take) begin
      c1_header <= rwd_head[HEADER_W-1:0];
      c1_data <= rwd_head[HEADER_W +: 512];
      c1_poison <= rwd_head[HEADER_W+512];
    end else if (req_take) begin
      c1_header <= req_head;
      c1_poison <= 1'b0;
    end
  end

  assign c1_host = c1_header[HEADER_W-1 -: 3];
  assign c1_addr = c1_header[ADDR_W-1:0];

  // Select the host's ranges on the way into C1, so that C1 holds only the compares
  logic [2:0]                              select_host;
  logic [RANGES_PER_HOST*ADDR_W-1:0]       c1_base;
  logic [RANGES_PER_HOST*ADDR_W-1:0]       c1_limit;
  logic [RANGES_PER_HOST-1:0]              c1_enable;

  assign select_host = rwd_take ? rwd_head[HEADER_W-1 -: 3] : req_head[HEADER_W-1 -: 3];

  always_ff @(posedge clk) begin
    if (req_take || rwd_take) begin
      c1_base <= range_base[select_host*RANGES_PER_HOST*ADDR_W +: RANGES_PER_HOST*ADDR_W];
      c1_limit <= range_limit[select_host*RANGES_PER_HOST*ADDR_W +: RANGES_PER_HOST*ADDR_W];
      c1_enable <= range_enable[select_host*RANGES_PER_HOST +: RANGES_PER_HOST];
    end
  end

  // Check the range and the isolation bit
  hiu_range_check #(.RANGES_PER_HOST(RANGES_PER_HOST)) u_range_check (
    .addr        (c1_addr),
    .range_base  (c1_base),
    .range_limit (c1_limit),
    .range_enable(c1_enable),
    .hit         (c1_hit)
  );

  always_comb begin
    c1_cause = CAUSE_NONE;
    if (c1_poison) begin
      c1_cause = CAUSE_POISON;
    end else if (host_isolated[c1_host] || memory_reject) begin
      c1_cause = CAUSE_ISOLATED;
    end else if (!c1_hit) begin
      c1_cause = CAUSE_RANGE;
    end
  end

  // C2: the registered verdict
  logic                c2_valid;
  logic [HEADER_W-1:0] c2_header;
  logic [511:0]        c2_data;
  logic [3:0]          c2_verdict;
  logic [3:0]          c2_cause;
  logic [2:0]          c2_host;
  logic [1:0]          c2_kind;
  logic [TAG_W-1:0]    c2_tag;
  logic [ADDR_W-1:0]   c2_addr;
  logic                c2_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  logic [5:0]          c2_slot;
  logic                c2_squash;
  logic                c2_write;
  logic [2:0]          c2_pick_host;

  // Keep own copies of the host and kind for the searches and counters, away from the header's fanout
  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_header <= c1_header;
      c2_data <= c1_data;
      c2_verdict <= c1_cause;
      c2_slot <= tracker_pick_slot;
      c2_squash <= host_isolated_next[c1_host];
      c2_write <= (c1_header[HEADER_W-4 -: 2] == KIND_WRITE);
      c2_pick_host <= c1_host;
    end
  end

  assign {c2_host, c2_kind, c2_tag, c2_addr} = c2_header;

  // Squash a request whose host was isolated at the edge that loaded C2, or that meets a memory reset
  assign c2_cause = (c2_verdict == CAUSE_NONE && (c2_squash || memory_reject)) ? CAUSE_ISOLATED : c2_verdict;
  assign c2_accept = c2_valid & (c2_cause == CAUSE_NONE);

  // Pick the entry in C1, past the one that C2 may allocate now
  assign tracker_pick_host = c1_host;
  assign tracker_pick_exclude = c2_valid;

  // Commit an accepted request
  assign tracker_alloc_valid = c2_accept;
  assign tracker_alloc_index = {c2_host, c2_slot};
  assign tracker_alloc_word = {6'd0, c2_kind, c2_addr[39:0], c2_tag};

  assign queue_write_valid = c2_accept & ~memory_down;
  assign queue_write_host = c2_host;
  assign queue_write_word = {line_alloc_line, c2_host, c2_slot, c2_kind, c2_addr};

  assign line_alloc_valid = c2_accept & ~memory_down & c2_write;
  assign line_alloc_host = c2_pick_host;
  assign line_alloc_data = c2_data;

  // Reject and log the others
  assign reject_valid = c2_valid & (c2_cause != CAUSE_NONE);
  assign reject_host = c2_host;
  assign reject_read = (c2_kind == KIND_READ);
  assign reject_tag = c2_tag;

  // Log the rejection a cycle later, off the verdict's path
  always_ff @(posedge clk) begin
    if (rst) begin
      log_reject_valid <= 1'b0;
    end else begin
      log_reject_valid <= reject_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_reject_cause <= c2_cause;
    log_reject_host <= c2_host;
    log_reject_tag <= c2_tag;
    log_reject_addr <= c2_addr;
  end

  assign pipeline_empty = ~req_port_valid
                        & ~rwd_port_valid
                        & (req_skid_count == 2'd0)
                        & (rwd_skid_count == 2'd0)
                        & ~c1_valid
                        & ~c2_valid;

  // Keep each stream within its skid buffer, counting the beat that may transfer now
  logic req_stream_ok;
  logic rwd_stream_ok;

  assign req_stream_ok = ({1'b0, req_skid_count} + {2'd0, req_port_valid} + {2'd0, |cxl_m2s_req_ready}
                          - {2'd0, req_take}) <= 3'd1;
  assign rwd_stream_ok = ({1'b0, rwd_skid_count} + {2'd0, rwd_port_valid} + {2'd0, |cxl_m2s_rwd_ready}
                          - {2'd0, rwd_take}) <= 3'd1;

  // Count the beats of each host between the ports and C2
  logic [3:0] in_flight [HOSTS];
  logic [3:0] writes_in_flight [HOSTS];
  logic [6:0] shared_lines;

  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    logic       req_here;
    logic       rwd_here;
    logic       leave_here;
    logic [2:0] pending;
    logic [1:0] writes_pending;
    logic [7:0] tracker_used;
    logic [5:0] queue_used;
    logic [4:0] reject_used;
    logic [7:0] lines_used;
    logic       two_free;
    logic       one_free;
    logic       line_free;
    logic       req_wanted;
    logic       rwd_wanted;
    logic       prefer_rwd;

    assign req_here = req_port_valid & (req_port_header[HEADER_W-1 -: 3] == host[2:0]);
    assign rwd_here = rwd_port_valid & (rwd_port_header[HEADER_W-1 -: 3] == host[2:0]);
    assign leave_here = c2_valid & (c2_host == host[2:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[host] <= 4'd0;
        writes_in_flight[host] <= 4'd0;
      end else begin
        in_flight[host] <= in_flight[host] + {3'd0, req_here} + {3'd0, rwd_here} - {3'd0, leave_here};
        writes_in_flight[host] <= writes_in_flight[host] + {3'd0, rwd_here}
                                - {3'd0, leave_here && c2_kind == KIND_WRITE};
      end
    end

    // Add the beats at the ports and those that the present ready bits may bring
    assign pending = {2'd0, req_here} + {2'd0, rwd_here}
                   + {2'd0, cxl_m2s_req_ready[host]} + {2'd0, cxl_m2s_rwd_ready[host]};
    assign writes_pending = {1'b0, rwd_here} + {1'b0, cxl_m2s_rwd_ready[host]};

    assign tracker_used = {1'b0, host_open[host*7 +: 7]} + {4'd0, in_flight[host]} + {5'd0, pending};
    assign queue_used = {1'b0, queue_count[host*5 +: 5]} + {2'd0, in_flight[host]} + {3'd0, pending};
    assign reject_used = {2'd0, reject_count[host*3 +: 3]} + {1'b0, in_flight[host]} + {2'd0, pending};
    assign lines_used = {1'b0, line_count[host*7 +: 7]} + {4'd0, writes_in_flight[host]}
                      + {6'd0, writes_pending};

    assign two_free = (tracker_used <= 8'd62) & (queue_used <= 6'd14) & (reject_used <= 5'd2);
    assign one_free = (tracker_used <= 8'd63) & (queue_used <= 6'd15) & (reject_used <= 5'd3);

    // Use a reserved line first, then the shared pool
    assign line_free = (lines_used <= 8'd7) | (shared_lines <= 7'd60);

    assign req_wanted = req_stream_ok;
    assign rwd_wanted = rwd_stream_ok & line_free;

    // With one request's worth free, offer the two streams in turn
    always_ff @(posedge clk) begin
      if (rst) begin
        cxl_m2s_req_ready[host] <= 1'b0;
        cxl_m2s_rwd_ready[host] <= 1'b0;
        prefer_rwd <= 1'b0;
      end else if (!ready_enable || (memory_isolated[host] && !host_isolated[host])) begin
        cxl_m2s_req_ready[host] <= 1'b0;
        cxl_m2s_rwd_ready[host] <= 1'b0;
      end else if (two_free) begin
        cxl_m2s_req_ready[host] <= req_wanted;
        cxl_m2s_rwd_ready[host] <= rwd_wanted;
      end else if (one_free) begin
        if (req_wanted && rwd_wanted) begin
          cxl_m2s_req_ready[host] <= ~prefer_rwd;
          cxl_m2s_rwd_ready[host] <= prefer_rwd;
          prefer_rwd <= ~prefer_rwd;
        end else begin
          cxl_m2s_req_ready[host] <= req_wanted;
          cxl_m2s_rwd_ready[host] <= rwd_wanted;
        end
      end else begin
        cxl_m2s_req_ready[host] <= 1'b0;
        cxl_m2s_rwd_ready[host] <= 1'b0;
      end
    end

    // Never hold more than 64 entries or 16 queued headers
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (host_open[host*7 +: 7] + {3'd0, in_flight[host]} <= 7'd64);
        assert (queue_count[host*5 +: 5] <= 5'd16);
      end
    end
  end

  // Sum the lines that hosts hold beyond their eight reserved ones, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      shared_lines <= 7'd0;
    end else begin
      logic [7:0] total;
      total = 8'd0;
      for (int host = 0; host < HOSTS; host++) begin
        logic [7:0] held;
        held = {1'b0, line_count[host*7 +: 7]} + {4'd0, writes_in_flight[host]};
        if (held > 8'd8) begin
          total = total + held - 8'd8;
        end
      end
      shared_lines <= total[6:0];
    end
  end

  // Keep each skid buffer within two beats
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (req_skid_count <= 2'd2);
      assert (rwd_skid_count <= 2'd2);
    end
  end

endmodule
