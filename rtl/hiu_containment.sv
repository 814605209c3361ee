// Isolation, tracker walk and memory-reset flush

module hiu_containment
  import hiu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // Isolation events
  input  logic                cxl_viral_valid,
  input  logic [2:0]          cxl_viral_host,
  input  logic                poison_valid,
  input  logic [2:0]          poison_host,
  input  logic [HOSTS-1:0]    memory_error,

  // Release from the registers
  input  logic [HOSTS-1:0]    release_request,
  output logic [HOSTS-1:0]    release_allowed,
  input  logic [HOSTS*7-1:0]  host_open,
  input  logic [HOSTS*3-1:0]  reject_count,

  // Isolation state
  output logic [HOSTS-1:0]    host_isolated,
  output logic [HOSTS-1:0]    host_isolated_next,
  output logic [HOSTS*4-1:0]  host_cause,
  output logic [HOSTS-1:0]    isolation_event,
  output logic                log_viral_valid,
  output logic [2:0]          log_viral_host,

  // Memory reset recovery
  input  logic                memory_reset,
  input  logic                pipeline_empty,
  input  logic                cpl_available,
  input  logic                cpl_input_idle,
  output logic                recovering,

  // Tracker access
  input  logic                cpl_busy,
  output logic                cpl_hold,
  output logic                scan_read_valid,
  output logic [6:0]          scan_read_row,
  input  logic [255:0]        scan_read_data,
  output logic [6:0]          scan_state_row,
  input  logic [7:0]          scan_state,
  output logic                scan_update_valid,
  output logic [6:0]          scan_update_row,
  output logic [3:0]          scan_update_mask,
  output logic [7:0]          scan_update_state,

  // Poison queue toward the merger
  output logic [3:0]          lane_valid,
  output logic [4*30-1:0]     lane_head,
  input  logic [3:0]          lane_pop,
  input  logic [1:0]          poison_done_valid,
  input  logic [5:0]          poison_done_host
);

  localparam int LANE_W = 30;

  // Sample the viral report at the port
  logic       viral_valid_q;
  logic [2:0] viral_host_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      viral_valid_q <= 1'b0;
      viral_host_q <= 3'd0;
    end else begin
      viral_valid_q <= cxl_viral_valid;
      viral_host_q <= cxl_viral_host;
    end
  end

  assign log_viral_valid = viral_valid_q;
  assign log_viral_host = viral_host_q;

  // Detect a new memory error flag
  logic [HOSTS-1:0] memory_error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_error_seen <= '0;
    end else begin
      memory_error_seen <= memory_error;
    end
  end

  // Walk state
  logic [HOSTS-1:0] walk_pending;
  logic             walk_active;
  logic [2:0]       walk_host;
  logic [4:0]       walk_reads;
  logic             walk_start;
  logic [2:0]       walk_next_host;

  // Flush state
  logic             flush_active;
  logic [7:0]       flush_reads;
  logic             flush_start;
  logic             flush_read;

  // Decision stage
  logic             decide_valid;
  logic             decide_flush;
  logic             decide_last;
  logic [6:0]       decide_row;

  // Poison lanes
  logic [4:0]       lane_count [4];
  logic             lanes_empty;
  logic             lanes_have_room;
  logic [3:0]       lane_push;
  logic [LANE_W-1:0] lane_push_entry [4];

  // Isolate, keep the first cause, and release
  logic [HOSTS-1:0] isolate;
  logic [3:0]       isolate_cause [HOSTS];

  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    logic       isolated;
    logic [3:0] cause;
    logic [6:0] poison_pending;
    logic [2:0] poison_added;
    logic [2:0] poison_added_late;
    logic [1:0] poison_removed;

    always_comb begin
      isolate[host] = 1'b0;
      isolate_cause[host] = CAUSE_NONE;
      if (memory_error[host] && !memory_error_seen[host]) begin
        isolate[host] = 1'b1;
        isolate_cause[host] = CAUSE_MEMORY_ERROR;
      end
      if (viral_valid_q && viral_host_q == host[2:0]) begin
        isolate[host] = 1'b1;
        isolate_cause[host] = CAUSE_VIRAL;
      end
      if (poison_valid && poison_host == host[2:0]) begin
        isolate[host] = 1'b1;
        isolate_cause[host] = CAUSE_POISON;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        isolated <= 1'b0;
        cause <= CAUSE_NONE;
        isolation_event[host] <= 1'b0;
      end else begin
        isolation_event[host] <= isolate[host] & ~isolated;
        if (isolate[host] && !isolated) begin
          isolated <= 1'b1;
          cause <= isolate_cause[host];
        end else if (release_request[host] && release_allowed[host] && !isolate[host]) begin
          isolated <= 1'b0;
          cause <= CAUSE_NONE;
        end
      end
    end

    assign host_isolated[host] = isolated;
    assign host_isolated_next[host] = isolate[host]
                                    | (isolated & ~(release_request[host] & release_allowed[host]));
    assign host_cause[host*4 +: 4] = cause;

    // Queue a walk for every newly isolated host
    always_ff @(posedge clk) begin
      if (rst) begin
        walk_pending[host] <= 1'b0;
      end else if (isolate[host] && !isolated) begin
        walk_pending[host] <= 1'b1;
      end else if (walk_start && walk_next_host == host[2:0]) begin
        walk_pending[host] <= 1'b0;
      end
    end

    // Count poisoned headers of the host still waiting
    always_comb begin
      poison_added = 3'd0;
      if (decide_row[6:4] == host[2:0]) begin
        for (int lane = 0; lane < 4; lane++) begin
          poison_added = poison_added + {2'd0, lane_push[lane]};
        end
      end
      poison_removed = 2'd0;
      for (int port = 0; port < 2; port++) begin
        if (poison_done_valid[port] && poison_done_host[port*3 +: 3] == host[2:0]) begin
          poison_removed = poison_removed + 2'd1;
        end
      end
    end

    // Add the pushes a cycle late, off the row decision's path
    always_ff @(posedge clk) begin
      if (rst) begin
        poison_added_late <= 3'd0;
        poison_pending <= 7'd0;
      end else begin
        poison_added_late <= poison_added;
        poison_pending <= poison_pending + {4'd0, poison_added_late} - {5'd0, poison_removed};
      end
    end

    assign release_allowed[host] = isolated
                                 & (host_open[host*7 +: 7] == 7'd0)
                                 & (poison_pending == 7'd0)
                                 & (poison_added_late == 3'd0)
                                 & (reject_count[host*3 +: 3] == 3'd0)
                                 & ~walk_pending[host]
                                 & ~memory_error[host]
                                 & ~(walk_active & walk_host == host[2:0]);
  end

  // Pick the lowest pending host
  always_comb begin
    walk_next_host = 3'd0;
    for (int host = HOSTS - 1; host >= 0; host--) begin
      if (walk_pending[host]) begin
        walk_next_host = host[2:0];
      end
    end
  end

  // Start a walk only with an empty poison queue and no lookup in flight
  assign walk_start = (|walk_pending)
                    & ~walk_active
                    & ~flush_active
                    & ~decide_valid
                    & ~cpl_busy
                    & lanes_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_host <= 3'd0;
      walk_reads <= 5'd0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_host <= walk_next_host;
      walk_reads <= 5'd0;
    end else if (walk_active) begin
      if (walk_reads != 5'd16) begin
        walk_reads <= walk_reads + 5'd1;
      end
      if (decide_valid && decide_last) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Enter recovery at a memory reset
  always_ff @(posedge clk) begin
    if (rst) begin
      recovering <= 1'b0;
    end else if (memory_reset) begin
      recovering <= 1'b1;
    end else if (flush_active && decide_valid && decide_last && decide_flush) begin
      recovering <= 1'b0;
    end
  end

  // Start the flush once the pipeline, every walk and every completion have drained
  assign flush_start = recovering
                     & ~memory_reset
                     & ~flush_active
                     & ~walk_active
                     & ~(|walk_pending)
                     & ~cpl_available
                     & cpl_input_idle
                     & ~decide_valid
                     & ~cpl_busy
                     & pipeline_empty;

  // Read a row only with room for four more entries, counting the row in flight
  assign flush_read = flush_active & (flush_reads != 8'd128) & lanes_have_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_reads <= 8'd0;
    end else if (memory_reset) begin
      flush_active <= 1'b0;
      flush_reads <= 8'd0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_reads <= 8'd0;
    end else if (flush_active) begin
      if (flush_read) begin
        flush_reads <= flush_reads + 8'd1;
      end
      if (decide_valid && decide_last) begin
        flush_active <= 1'b0;
      end
    end
  end

  // Hold completions while a walk runs or waits and while the flush runs, but drain them
  // before the flush, since their read data has already left.
  assign cpl_hold = (|walk_pending) | walk_active | flush_active;

  // Read one row of all four banks
  always_comb begin
    scan_read_valid = 1'b0;
    scan_read_row = {walk_host, walk_reads[3:0]};
    if (walk_active && walk_reads != 5'd16) begin
      scan_read_valid = 1'b1;
    end
    if (flush_active) begin
      scan_read_valid = flush_read;
      scan_read_row = flush_reads[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= scan_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read_valid) begin
      decide_row <= scan_read_row;
      decide_flush <= flush_active;
      decide_last <= flush_active ? (flush_reads == 8'd127) : (walk_reads == 5'd15);
    end
  end

  // Decide every entry of the row
  assign scan_state_row = decide_row;
  assign scan_update_row = decide_row;

  always_comb begin
    scan_update_valid = decide_valid;
    scan_update_mask = 4'd0;
    scan_update_state = 8'd0;
    lane_push = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] state;
      logic       is_read;
      state = scan_state[bank*2 +: 2];
      is_read = (scan_read_data[bank*64 + 56 +: 2] == KIND_READ);
      lane_push_entry[bank] = {~decide_flush ? 1'b0 : is_read,
                               decide_row[6:4],
                               scan_read_data[bank*64 +: 16],
                               decide_row, bank[1:0],
                               decide_flush};
      if (decide_valid && !decide_flush) begin
        if (state == ENTRY_OPEN) begin
          scan_update_mask[bank] = 1'b1;
          scan_update_state[bank*2 +: 2] = ENTRY_POISONED;
          lane_push[bank] = ~is_read;
        end
      end
      if (decide_valid && decide_flush) begin
        if (state == ENTRY_OPEN) begin
          scan_update_mask[bank] = 1'b1;
          scan_update_state[bank*2 +: 2] = ENTRY_RESPONDING;
          lane_push[bank] = 1'b1;
        end else if (state == ENTRY_POISONED) begin
          scan_update_mask[bank] = 1'b1;
          scan_update_state[bank*2 +: 2] = is_read ? ENTRY_RESPONDING : ENTRY_FREE;
          lane_push[bank] = is_read;
        end
      end
    end
  end

  // Keep four lanes of sixteen poisoned headers, one lane per bank
  logic [3:0] lane_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [LANE_W-1:0] storage [16];
    logic [3:0]        write_pointer;
    logic [3:0]        read_pointer;

    hiu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (lane_push[lane]),
      .test_enable(test_enable),
      .gated_clk  (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      storage[write_pointer] <= lane_push_entry[lane];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        lane_count[lane] <= 5'd0;
      end else begin
        write_pointer <= write_pointer + {3'd0, lane_push[lane]};
        read_pointer <= read_pointer + {3'd0, lane_pop[lane]};
        lane_count[lane] <= lane_count[lane] + {4'd0, lane_push[lane]} - {4'd0, lane_pop[lane]};
      end
    end

    assign lane_valid[lane] = (lane_count[lane] != 5'd0);
    assign lane_head[lane*LANE_W +: LANE_W] = storage[read_pointer];

    // Never overflow or underflow a lane
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(lane_push[lane] && lane_count[lane] == 5'd16 && !lane_pop[lane]));
        assert (!(lane_pop[lane] && lane_count[lane] == 5'd0));
      end
    end
  end

  assign lanes_empty = (lane_count[0] == 5'd0)
                     & (lane_count[1] == 5'd0)
                     & (lane_count[2] == 5'd0)
                     & (lane_count[3] == 5'd0);
  assign lanes_have_room = (lane_count[0] <= 5'd14)
                         & (lane_count[1] <= 5'd14)
                         & (lane_count[2] <= 5'd14)
                         & (lane_count[3] <= 5'd14);

endmodule
