// Charadrius-HIU testbench package

`timescale 1ns/1ps

package hiu_tb_pkg;

  // Sizes
  localparam int HOSTS = 8;
  localparam int INDICES = 512;
  localparam int INDICES_PER_HOST = 64;
  localparam int QUEUE_PER_HOST = 16;
  localparam int LOG_DEPTH = 16;
  localparam int MAX_RANGES = 4;
  localparam int REJECT_CREDITS = 4;

  // Time bounds
  localparam int WALK_LIMIT_CYCLES = 135;
  localparam int MEMORY_ERROR_ACCEPT_CYCLES = 10;
  localparam int APB_READY_LIMIT = 16;
  localparam int IRQ_DELAY_LIMIT = 4;
  localparam int CORE_RECOVERY_CYCLES = 64;
  localparam int MEM_RECOVERY_CYCLES = 256;
  localparam int MEM_RESET_READY_CYCLES = 8;
  localparam int RESET_EDGE = 3;
  localparam real SCAN_PERIOD_NS = 10.0;

  // A request that transferred this many core cycles or fewer before an isolation edge may still be in the
  // pipeline, so it may be either rejected or accepted.
  localparam int IN_FLIGHT_CYCLES = 16;

  // A completion that reaches the east port this long after an isolation is answered after the walk
  localparam realtime ISOLATION_SETTLE_NS = 10.0;

  // Log entries of events this close may be appended in either order
  localparam realtime LOG_REORDER_NS = 20.0;

  // A memory error is logged once it has crossed to the core and its index has been looked up, so its entry is
  // placed among the core's events as if it came this much later
  localparam realtime MEMORY_LOG_CROSSING_NS = 20.0;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_LOG_STATUS = 12'h020;
  localparam logic [11:0] REG_LOG_HEAD = 12'h024;
  localparam logic [11:0] REG_LOG_ADDR_LO = 12'h028;
  localparam logic [11:0] REG_LOG_ADDR_HI = 12'h02C;
  localparam logic [11:0] REG_LOG_POP = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4849_5501;

  function automatic logic [11:0] host_state_addr(int host);
    return 12'(12'h100 + 12'h080 * host);
  endfunction

  function automatic logic [11:0] host_open_addr(int host);
    return 12'(12'h104 + 12'h080 * host);
  endfunction

  // Range registers: 0 base low, 1 base high and enable, 2 limit low, 3 limit high
  function automatic logic [11:0] range_addr(int host, int range, int word);
    return 12'(12'h110 + 12'h080 * host + 12'h010 * range + 4 * word);
  endfunction

  // Log causes
  localparam int CAUSE_RANGE = 1;
  localparam int CAUSE_ISOLATED = 2;
  localparam int CAUSE_POISON = 3;
  localparam int CAUSE_VIRAL = 4;
  localparam int CAUSE_MEMORY = 5;

  // Streams and request kinds, the kind being the memory opcode
  localparam int STREAM_REQ = 0;
  localparam int STREAM_RWD = 1;
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_INVALIDATE = 2;

  function automatic int request_kind(int stream, logic [3:0] opcode);
    if (stream == STREAM_RWD) return KIND_WRITE;
    if (opcode == 4'd1 || opcode == 4'd2) return KIND_READ;
    return KIND_INVALIDATE;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_READ: return "read";
      KIND_WRITE: return "write";
      default: return "invalidate";
    endcase
  endfunction

  // Error count of the run
  int error_count = 0;
  int error_limit = 30;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Random values
  function automatic logic [45:0] random_address();
    return {14'($urandom), $urandom};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) line[word * 32 +: 32] = $urandom;
    return line;
  endfunction

  function automatic logic [45:0] random_between(logic [45:0] low, logic [45:0] high);
    logic [46:0] span;
    logic [46:0] offset;
    span = {1'b0, high} - {1'b0, low} + 47'd1;
    offset = {15'($urandom), $urandom};
    if (span == 0) return low;
    return low + 46'(offset % span);
  endfunction

  // One M2S request as the bench follows it
  class hiu_request;
    int id;
    int host;
    int stream;
    int kind;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [45:0] addr;
    logic [511:0] data;
    bit poison_beat;
    longint core_cycle;
    realtime transfer_time;

    // Outcome: may_accept and may_reject both set while the specification leaves it open
    bit may_accept;
    bit may_reject;
    int reject_cause;

    // Life at the memory side
    bit issued;
    int index = -1;
    bit mem_done;
    bit mem_error;
    realtime mem_done_time;
    bit dead;

    // Containment and resets
    bit isolated_open;
    bit walk_member;
    bit lost;
    bit flushed;

    // Answer at the west port
    bit header_done;
    bit header_poison;
    realtime header_time;

    function string describe();
      return $sformatf("host %0d tag 0x%04h %s addr 0x%012h (transferred at %0.3f ns)", host, tag,
                       kind_name(kind), addr, transfer_time);
    endfunction
  endclass

  // One expected error log entry
  typedef struct {
    int cause;
    int other_cause;
    int host;
    logic [15:0] tag;
    logic [45:0] addr;
    realtime event_time;
    bit optional;
  } log_entry_t;

endpackage
