// APB register block

module hiu_regs
  import hiu_pkg::HOSTS, hiu_pkg::ADDR_W, hiu_pkg::TAG_W;
  import hiu_pkg::CAUSE_RANGE, hiu_pkg::CAUSE_POISON, hiu_pkg::CAUSE_VIRAL, hiu_pkg::CAUSE_MEMORY_ERROR;
#(
  parameter int RANGES_PER_HOST = hiu_pkg::RANGES_PER_HOST
) (
  // APB side
  input  logic                                   pclk,
  input  logic                                   apb_presetn,
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [11:0]                            apb_paddr,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,
  output logic                                   irq,

  // Core side
  input  logic                                   clk_core,
  input  logic                                   core_rst,
  output logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_base,
  output logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_limit,
  output logic [HOSTS*RANGES_PER_HOST-1:0]        range_enable,
  output logic [HOSTS-1:0]                       release_request,
  input  logic [HOSTS-1:0]                       release_allowed,
  input  logic [HOSTS-1:0]                       host_isolated,
  input  logic [HOSTS*4-1:0]                     host_cause,
  input  logic [HOSTS*7-1:0]                     host_open,
  input  logic [HOSTS-1:0]                       isolation_event,

  // Error log sources
  input  logic                                   log_reject_valid,
  input  logic [3:0]                             log_reject_cause,
  input  logic [2:0]                             log_reject_host,
  input  logic [TAG_W-1:0]                       log_reject_tag,
  input  logic [ADDR_W-1:0]                      log_reject_addr,
  input  logic                                   log_viral_valid,
  input  logic [2:0]                             log_viral_host,
  input  logic                                   log_memerr_valid,
  input  logic [2:0]                             log_memerr_host,
  input  logic [TAG_W-1:0]                       log_memerr_tag,
  input  logic [39:0]                            log_memerr_addr
);

  localparam int RANGE_COUNT = HOSTS * RANGES_PER_HOST;
  localparam int LOG_DEPTH = 16;
  localparam logic [31:0] ID_VALUE = 32'h4849_5501;

  typedef struct packed {
    logic [3:0]        cause;
    logic [2:0]        host;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
  } log_entry_t;

  // APB bridge
  logic apb_rst;
  logic core_rst_pclk;
  logic bridge_request;
  logic bridge_ack_pclk;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic bridge_write;
  logic irq_core;
  logic access_phase;

  // Core handshake
  logic request_core;
  logic bridge_ack;
  logic access_applied;
  logic access_start;
  logic [31:0] response_data;
  logic response_error;
  logic [31:0] read_data;
  logic decode_error;

  // Address decode
  logic [4:0] host_block;
  logic host_hit;
  logic [2:0] host_index;
  logic [6:0] host_offset;
  logic range_hit;
  logic [1:0] range_index;
  logic [1:0] range_word;
  logic range_present;
  logic id_hit;
  logic config_hit;
  logic irq_status_hit;
  logic irq_enable_hit;
  logic log_status_hit;
  logic log_head_hit;
  logic log_addr_lo_hit;
  logic log_addr_hi_hit;
  logic log_pop_hit;
  logic host_state_hit;
  logic host_open_hit;

  // Register state
  logic write_access;
  logic [ADDR_W-1:0] base_q [RANGE_COUNT];
  logic [ADDR_W-1:0] limit_q [RANGE_COUNT];
  logic [RANGE_COUNT-1:0] enable_q;
  logic [HOSTS-1:0] irq_status;
  logic [8:0] irq_enable;
  logic [HOSTS-1:0] status_clear;
  logic log_not_empty;

  // Error log
  log_entry_t log_entries [LOG_DEPTH];
  logic [3:0] log_read_ptr;
  logic [3:0] log_write_ptr;
  logic [4:0] log_count;
  logic log_overflow;
  log_entry_t log_head;
  log_entry_t candidate [3];
  logic [2:0] candidate_valid;
  logic [2:0] candidate_kept;
  logic [1:0] candidate_slot [3];
  logic [1:0] append_count;
  logic log_dropped;
  logic log_pop;
  logic overflow_clear;
  logic [4:0] free_entries;

  // Range read
  logic [ADDR_W-1:0] read_base;
  logic [ADDR_W-1:0] read_limit;
  logic read_enable;

  // Synchronize the APB reset, active high after the pin is inverted
  hiu_sync u_apb_reset_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (~apb_presetn),
    .q  (apb_rst)
  );

  // Watch the core reset
  hiu_sync u_core_reset_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (core_rst),
    .q  (core_rst_pclk)
  );

  // The acknowledge synchronizer is left out of the APB reset so that it keeps
  // tracking the core side while a request abandoned by that reset drains.
  hiu_sync u_ack_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (bridge_ack),
    .q  (bridge_ack_pclk)
  );

  // Bring the interrupt across
  hiu_sync u_irq_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d  (irq_core),
    .q  (irq)
  );

  assign access_phase = apb_psel & apb_penable & ~apb_pready;

  // Run the bridge
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      bridge_request <= 1'b0;
      bridge_addr <= '0;
      bridge_wdata <= '0;
      bridge_write <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (bridge_request) begin
        if (bridge_ack_pclk) begin
          bridge_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end
      end else if (access_phase) begin
        if (core_rst_pclk) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!bridge_ack_pclk) begin
          bridge_request <= 1'b1;
          bridge_addr <= apb_paddr;
          bridge_wdata <= apb_pwdata;
          bridge_write <= apb_pwrite;
        end
      end
    end
  end

  // Core handshake

  // Catch the request
  hiu_sync u_request_sync (
    .clk(clk_core),
    .rst(1'b0),
    .d  (bridge_request),
    .q  (request_core)
  );

  assign access_start = request_core & ~bridge_ack & ~access_applied & ~core_rst;

  // During core reset a request is answered with an error and never applied.
  // The acknowledge follows the request then, so the four-phase cycle still
  // closes and the pclk side is not left waiting.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      bridge_ack <= request_core;
      access_applied <= 1'b0;
      if (request_core && !bridge_ack) begin
        response_error <= 1'b1;
        response_data <= '0;
      end
    end else if (access_start) begin
      access_applied <= 1'b1;
      response_error <= decode_error;
      response_data <= (bridge_write || decode_error) ? '0 : read_data;
    end else if (access_applied) begin
      access_applied <= 1'b0;
      bridge_ack <= 1'b1;
      if (|(release_request & ~release_allowed)) begin
        response_error <= 1'b1;
      end
    end else if (!request_core && bridge_ack) begin
      bridge_ack <= 1'b0;
    end
  end

  // Address decode

  assign host_block = bridge_addr[11:7];
  assign host_hit = (host_block >= 5'd2) && (host_block <= 5'd9);
  assign host_index = 3'(host_block - 5'd2);
  assign host_offset = bridge_addr[6:0];
  assign range_index = 2'(host_offset[6:4] - 3'd1);
  assign range_word = host_offset[3:2];
  assign range_present = 32'(range_index) < RANGES_PER_HOST;

  assign id_hit = bridge_addr == 12'h000;
  assign config_hit = bridge_addr == 12'h004;
  assign irq_status_hit = bridge_addr == 12'h010;
  assign irq_enable_hit = bridge_addr == 12'h014;
  assign log_status_hit = bridge_addr == 12'h020;
  assign log_head_hit = bridge_addr == 12'h024;
  assign log_addr_lo_hit = bridge_addr == 12'h028;
  assign log_addr_hi_hit = bridge_addr == 12'h02C;
  assign log_pop_hit = bridge_addr == 12'h030;
  assign host_state_hit = host_hit && (host_offset == 7'h00);
  assign host_open_hit = host_hit && (host_offset == 7'h04);
  assign range_hit = host_hit && (host_offset >= 7'h10) && (host_offset <= 7'h4F) && (host_offset[1:0] == 2'd0);

  // Core registers

  assign write_access = access_start & bridge_write;

  // Hold the address ranges
  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    for (genvar range = 0; range < RANGES_PER_HOST; range++) begin : g_range
      localparam int SLOT = host * RANGES_PER_HOST + range;

      logic selected;

      assign selected = write_access && range_hit && (host_index == 3'(host)) && (range_index == 2'(range));

      always_ff @(posedge clk_core) begin
        if (core_rst) begin
          base_q[SLOT] <= '0;
          limit_q[SLOT] <= '0;
          enable_q[SLOT] <= 1'b0;
        end else if (selected) begin
          case (range_word)
            2'd0: base_q[SLOT][31:0] <= bridge_wdata;
            2'd1: begin
              base_q[SLOT][ADDR_W-1:32] <= bridge_wdata[ADDR_W-33:0];
              enable_q[SLOT] <= bridge_wdata[31];
            end
            2'd2: limit_q[SLOT][31:0] <= bridge_wdata;
            default: limit_q[SLOT][ADDR_W-1:32] <= bridge_wdata[ADDR_W-33:0];
          endcase
        end
      end

      assign range_base[SLOT*ADDR_W +: ADDR_W] = base_q[SLOT];
      assign range_limit[SLOT*ADDR_W +: ADDR_W] = limit_q[SLOT];
    end
  end

  assign range_enable = enable_q;

  // Pulse the release request
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      release_request <= '0;
    end else begin
      release_request <= '0;
      if (write_access && host_state_hit && bridge_wdata[31]) begin
        release_request[host_index] <= 1'b1;
      end
    end
  end

  assign status_clear = (write_access && irq_status_hit) ? bridge_wdata[HOSTS-1:0] : '0;

  // Set and clear the interrupt status
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | isolation_event;
      if (write_access && irq_enable_hit) begin
        irq_enable <= bridge_wdata[8:0];
      end
      irq_core <= |({log_not_empty, irq_status} & irq_enable);
    end
  end

  // Error log

  assign log_not_empty = log_count != 5'd0;
  assign log_pop = write_access && log_pop_hit && bridge_wdata[0] && log_not_empty;
  assign overflow_clear = write_access && log_pop_hit && bridge_wdata[8];
  assign log_head = log_not_empty ? log_entries[log_read_ptr] : '0;

  // Gather this cycle's events in cause order
  assign candidate_valid[0] = log_reject_valid && (log_reject_cause >= CAUSE_RANGE) && (log_reject_cause <= CAUSE_POISON);
  assign candidate[0] = '{cause: log_reject_cause, host: log_reject_host, tag: log_reject_tag, addr: log_reject_addr};
  assign candidate_valid[1] = log_viral_valid;
  assign candidate[1] = '{cause: CAUSE_VIRAL, host: log_viral_host, tag: '0, addr: '0};
  assign candidate_valid[2] = log_memerr_valid;
  assign candidate[2] = '{cause: CAUSE_MEMORY_ERROR, host: log_memerr_host, tag: log_memerr_tag, addr: ADDR_W'(log_memerr_addr)};

  // A pop in the same cycle frees its entry before the new ones are counted.
  assign free_entries = 5'(LOG_DEPTH) - log_count + {4'd0, log_pop};

  // Place each event or drop it
  always_comb begin
    append_count = 2'd0;
    log_dropped = 1'b0;
    candidate_kept = '0;
    for (int source = 0; source < 3; source++) begin
      candidate_slot[source] = append_count;
      if (candidate_valid[source]) begin
        if (5'(append_count) < free_entries) begin
          candidate_kept[source] = 1'b1;
          append_count = append_count + 2'd1;
        end else begin
          log_dropped = 1'b1;
        end
      end
    end
  end

  // Store kept entries
  always_ff @(posedge clk_core) begin
    for (int source = 0; source < 3; source++) begin
      if (!core_rst && candidate_kept[source]) begin
        log_entries[log_write_ptr + 4'(candidate_slot[source])] <= candidate[source];
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      log_read_ptr <= '0;
      log_write_ptr <= '0;
      log_count <= '0;
      log_overflow <= 1'b0;
    end else begin
      log_write_ptr <= log_write_ptr + 4'(append_count);
      log_count <= log_count - {4'd0, log_pop} + 5'(append_count);
      if (log_pop) begin
        log_read_ptr <= log_read_ptr + 4'd1;
      end
      log_overflow <= (log_overflow & ~overflow_clear) | log_dropped;
    end
  end

  // Read data

  // Pick the addressed range
  always_comb begin
    read_base = '0;
    read_limit = '0;
    read_enable = 1'b0;
    for (int slot = 0; slot < RANGE_COUNT; slot++) begin
      if (range_present && (32'(host_index) * RANGES_PER_HOST + 32'(range_index) == slot)) begin
        read_base = base_q[slot];
        read_limit = limit_q[slot];
        read_enable = enable_q[slot];
      end
    end
  end

  // Select the read word
  always_comb begin
    read_data = '0;
    decode_error = 1'b0;
    if (id_hit) begin
      read_data = ID_VALUE;
    end else if (config_hit) begin
      read_data[2:0] = 3'(RANGES_PER_HOST);
      read_data[15:8] = 8'(HOSTS);
    end else if (irq_status_hit) begin
      read_data[8:0] = {log_not_empty, irq_status};
    end else if (irq_enable_hit) begin
      read_data[8:0] = irq_enable;
    end else if (log_status_hit) begin
      read_data[4:0] = log_count;
      read_data[8] = log_overflow;
    end else if (log_head_hit) begin
      read_data[3:0] = log_head.cause;
      read_data[6:4] = log_head.host;
      read_data[31:16] = log_head.tag;
    end else if (log_addr_lo_hit) begin
      read_data = log_head.addr[31:0];
    end else if (log_addr_hi_hit) begin
      read_data[ADDR_W-33:0] = log_head.addr[ADDR_W-1:32];
    end else if (log_pop_hit) begin
      read_data = '0;
    end else if (host_state_hit) begin
      read_data[0] = host_isolated[host_index];
      read_data[7:4] = host_cause[host_index*4 +: 4];
    end else if (host_open_hit) begin
      read_data[6:0] = host_open[host_index*7 +: 7];
    end else if (range_hit) begin
      case (range_word)
        2'd0: read_data = read_base[31:0];
        2'd1: begin
          read_data[ADDR_W-33:0] = read_base[ADDR_W-1:32];
          read_data[31] = read_enable;
        end
        2'd2: read_data = read_limit[31:0];
        default: read_data[ADDR_W-33:0] = read_limit[ADDR_W-1:32];
      endcase
    end else begin
      decode_error = 1'b1;
    end
  end

endmodule
