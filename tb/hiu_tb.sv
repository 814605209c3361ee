// Charadrius-HIU testbench

`timescale 1ns/1ps

module hiu_tb;

  import hiu_tb_pkg::*;
  import hiu_ref_pkg::*;

  // Ports of the design
  logic clk_core;
  logic rst_core_n;
  logic cxl_m2s_req_valid;
  logic [7:0] cxl_m2s_req_ready;
  logic [2:0] cxl_m2s_req_host;
  logic [3:0] cxl_m2s_req_opcode;
  logic [15:0] cxl_m2s_req_tag;
  logic [45:0] cxl_m2s_req_addr;
  logic cxl_m2s_rwd_valid;
  logic [7:0] cxl_m2s_rwd_ready;
  logic [2:0] cxl_m2s_rwd_host;
  logic [3:0] cxl_m2s_rwd_opcode;
  logic [15:0] cxl_m2s_rwd_tag;
  logic [45:0] cxl_m2s_rwd_addr;
  logic [511:0] cxl_m2s_rwd_data;
  logic cxl_m2s_rwd_poison;
  logic cxl_s2m_ndr_valid;
  logic cxl_s2m_ndr_ready;
  logic [2:0] cxl_s2m_ndr_host;
  logic [2:0] cxl_s2m_ndr_opcode;
  logic [15:0] cxl_s2m_ndr_tag;
  logic cxl_s2m_ndr_poison;
  logic cxl_s2m_drs_valid;
  logic cxl_s2m_drs_ready;
  logic [2:0] cxl_s2m_drs_host;
  logic [2:0] cxl_s2m_drs_opcode;
  logic [15:0] cxl_s2m_drs_tag;
  logic cxl_s2m_drs_poison;
  logic [8:0] cxl_s2m_drs_index;
  logic cxl_s2m_drs_nodata;
  logic cxl_viral_valid;
  logic [2:0] cxl_viral_host;
  logic clk_mem;
  logic rst_mem_n;
  logic mem_req_valid;
  logic mem_req_ready;
  logic [1:0] mem_req_opcode;
  logic [45:0] mem_req_addr;
  logic [8:0] mem_req_index;
  logic [511:0] mem_req_data;
  logic mem_cpl_valid;
  logic mem_cpl_ready;
  logic [8:0] mem_cpl_index;
  logic mem_cpl_error;
  logic pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hiu dut (.*);

  hiu_ref_model model;

  // Run options
  string test_name;
  real core_period;
  real mem_period;
  real pclk_period;
  int seed;
  real watchdog_ns;

  // Drive every input from time 0
  initial begin
    clk_core = 0;
    clk_mem = 0;
    pclk = 0;
    scan_clk = 0;
    rst_core_n = 0;
    rst_mem_n = 0;
    apb_presetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cxl_m2s_req_valid = 0;
    cxl_m2s_req_host = '0;
    cxl_m2s_req_opcode = '0;
    cxl_m2s_req_tag = '0;
    cxl_m2s_req_addr = '0;
    cxl_m2s_rwd_valid = 0;
    cxl_m2s_rwd_host = '0;
    cxl_m2s_rwd_opcode = '0;
    cxl_m2s_rwd_tag = '0;
    cxl_m2s_rwd_addr = '0;
    cxl_m2s_rwd_data = '0;
    cxl_m2s_rwd_poison = 0;
    cxl_s2m_ndr_ready = 0;
    cxl_s2m_drs_ready = 0;
    cxl_viral_valid = 0;
    cxl_viral_host = '0;
    mem_req_ready = 0;
    mem_cpl_valid = 0;
    mem_cpl_index = '0;
    mem_cpl_error = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Read the run options
  initial begin
    test_name = "workload";
    core_period = 1.0;
    mem_period = 1.25;
    pclk_period = 10.0;
    seed = 1;
    watchdog_ns = 400000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
  end

  // Clocks at unrelated phases. The functional ones stop high for the test mode phase, so that a clock mux
  // that still passes them shows up.
  bit functional_clocks;
  bit scan_clock_on;

  initial begin
    functional_clocks = 1;
    scan_clock_on = 0;
    #0.001;
    forever begin
      #(core_period / 2.0);
      clk_core = functional_clocks ? ~clk_core : 1'b1;
    end
  end

  initial begin
    #0.371;
    forever begin
      #(mem_period / 2.0);
      clk_mem = functional_clocks ? ~clk_mem : 1'b1;
    end
  end

  initial begin
    #2.903;
    forever begin
      #(pclk_period / 2.0);
      pclk = functional_clocks ? ~pclk : 1'b1;
    end
  end

  initial begin
    #1.117;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // ------------------------------------------------------------------------------------------------------------
  // Bench state shared by the drivers, monitors and tests

  typedef struct {
    bit valid;
    int host;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [45:0] addr;
    logic [511:0] data;
    bit poison;
    bit directed;
  } offer_t;

  typedef struct {
    int host;
    logic [3:0] opcode;
    logic [45:0] addr;
    bit poison;
    bit pick_address;
  } directed_t;

  // Core clock bookkeeping
  longint core_cycle;
  int core_low_edges;
  int core_high_edges;
  bit core_started;
  bit core_in_reset;
  realtime core_reset_effect_time;
  realtime core_fall_time;
  realtime core_rise_time;
  bit core_recovering;
  bit [15:0] core_ready_seen_since;

  // M2S driver
  offer_t req_offer;
  offer_t rwd_offer;
  bit req_taken;
  bit rwd_taken;
  logic [7:0] req_ready_seen;
  logic [7:0] rwd_ready_seen;
  directed_t directed_req [$];
  directed_t directed_rwd [$];
  int viral_queue [$];
  logic [15:0] next_tag [HOSTS];
  bit traffic_on;
  logic [7:0] req_host_mask;
  logic [7:0] rwd_host_mask;
  int req_rate;
  int rwd_rate;
  int read_percent;
  bit offer_blind;
  int same_host;
  bit random_addresses;
  int transfers_req [HOSTS];
  int transfers_rwd [HOSTS];

  // S2M ready patterns: 0 high, 1 low, 2 random with the given percentage high, 3 one transfer per credit
  int ndr_ready_mode;
  int drs_ready_mode;
  int ndr_ready_percent;
  int drs_ready_percent;
  int ndr_credits;
  int drs_credits;
  bit ndr_hold;
  bit drs_hold;
  logic [2:0] ndr_held_host;
  logic [2:0] ndr_held_opcode;
  logic [15:0] ndr_held_tag;
  logic ndr_held_poison;
  logic [2:0] drs_held_host;
  logic [2:0] drs_held_opcode;
  logic [15:0] drs_held_tag;
  logic drs_held_poison;
  logic [8:0] drs_held_index;
  logic drs_held_nodata;

  // Checks of resource use
  int focus_host;
  bit check_occupancy;
  int occupancy_max;
  int waiting_max;

  // Hosts whose new beats miss every range, and the rejections they have outstanding
  logic [7:0] reject_hosts;
  bit check_rejections;
  int rejections_max [HOSTS];

  // Ready bits after a core reset stay low while memory holds requests from before it
  bit core_gate_open;

  // Memory clock bookkeeping
  int mem_edge;
  int mem_low_edges;
  int mem_high_edges;
  bit mem_started;
  bit mem_in_reset;
  realtime mem_fall_time;
  realtime mem_rise_time;
  bit mem_recovering;
  bit check_mem_recovery_time;
  bit [15:0] mem_ready_seen_since;
  int mem_ready_low_count;
  realtime mem_last_completion_time;

  // Memory controller model
  int mem_ready_mode;
  int mem_ready_percent;
  int mem_ready_on;
  int mem_ready_off;
  int latency_min;
  int latency_max;
  logic [7:0] hold_hosts;
  int release_credits [HOSTS];
  int error_host;
  int error_kind;
  bit error_every;
  int error_completions;
  int cpl_next;
  bit mem_busy [INDICES];
  int mem_due [INDICES];
  int mem_kind [INDICES];
  int mem_list [$];
  bit cpl_offered;
  int cpl_index;
  bit cpl_error_bit;
  bit cpl_taken;
  bit mem_req_hold;
  logic [1:0] mem_req_held_opcode;
  logic [45:0] mem_req_held_addr;
  logic [8:0] mem_req_held_index;
  logic [511:0] mem_req_held_data;
  realtime mem_req_offer_start;
  bit mem_req_was_valid;
  int cpl_ready_low_run;
  int cpl_ready_low_max;
  bit watch_cpl_ready;

  // Throughput window
  bit measuring;
  int measure_edges;
  int measure_requests;
  int measure_writes;

  // APB master
  bit apb_op_pending;
  bit apb_op_write;
  logic [11:0] apb_op_addr;
  logic [31:0] apb_op_wdata;
  bit apb_op_done;
  bit apb_op_aborted;
  logic [31:0] apb_op_rdata;
  bit apb_op_error;
  int apb_state;
  int apb_access_edges;
  bit apb_completed;
  int apb_wait_max;
  int pclk_low_edges;
  int pclk_high_edges;
  bit apb_started;
  int irq_history [8];
  int irq_quiet;
  bit irq_write_in_flight;

  // Initial values, so that random start states of the bench never matter
  initial begin
    model = new();
    model.verbose = $test$plusargs("verbose");
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_started = 0;
    core_in_reset = 1;
    core_reset_effect_time = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    core_recovering = 0;
    core_ready_seen_since = '0;
    req_offer = '{default: '0};
    rwd_offer = '{default: '0};
    req_taken = 0;
    rwd_taken = 0;
    req_ready_seen = '0;
    rwd_ready_seen = '0;
    traffic_on = 0;
    req_host_mask = '0;
    rwd_host_mask = '0;
    req_rate = 100;
    rwd_rate = 100;
    read_percent = 70;
    offer_blind = 0;
    same_host = -1;
    random_addresses = 0;
    for (int host = 0; host < HOSTS; host++) begin
      next_tag[host] = 16'(host * 4099);
      transfers_req[host] = 0;
      transfers_rwd[host] = 0;
      release_credits[host] = 0;
    end
    ndr_ready_mode = 0;
    drs_ready_mode = 0;
    ndr_ready_percent = 100;
    drs_ready_percent = 100;
    ndr_credits = 0;
    drs_credits = 0;
    ndr_hold = 0;
    drs_hold = 0;
    reject_hosts = '0;
    check_rejections = 0;
    for (int host = 0; host < HOSTS; host++) rejections_max[host] = 0;
    core_gate_open = 1;
    cpl_next = -1;
    focus_host = 0;
    check_occupancy = 0;
    occupancy_max = 0;
    waiting_max = 0;
    mem_edge = 0;
    mem_low_edges = 0;
    mem_high_edges = 0;
    mem_started = 0;
    mem_in_reset = 1;
    mem_fall_time = 0;
    mem_rise_time = 0;
    mem_recovering = 0;
    check_mem_recovery_time = 1;
    mem_ready_seen_since = '0;
    mem_ready_low_count = 0;
    mem_last_completion_time = 0;
    mem_ready_mode = 0;
    mem_ready_percent = 100;
    mem_ready_on = 1;
    mem_ready_off = 0;
    latency_min = 30;
    latency_max = 34;
    hold_hosts = '0;
    error_host = -1;
    error_kind = -1;
    error_every = 0;
    error_completions = 0;
    for (int index = 0; index < INDICES; index++) begin
      mem_busy[index] = 0;
      mem_due[index] = 0;
      mem_kind[index] = 0;
    end
    cpl_offered = 0;
    cpl_index = 0;
    cpl_error_bit = 0;
    cpl_taken = 0;
    mem_req_hold = 0;
    mem_req_offer_start = 0;
    mem_req_was_valid = 0;
    cpl_ready_low_run = 0;
    cpl_ready_low_max = 0;
    watch_cpl_ready = 0;
    measuring = 0;
    measure_edges = 0;
    measure_requests = 0;
    measure_writes = 0;
    apb_op_pending = 0;
    apb_op_write = 0;
    apb_op_addr = '0;
    apb_op_wdata = '0;
    apb_op_done = 0;
    apb_op_aborted = 0;
    apb_op_rdata = '0;
    apb_op_error = 0;
    apb_state = 0;
    apb_access_edges = 0;
    apb_completed = 0;
    apb_wait_max = 0;
    pclk_low_edges = 0;
    pclk_high_edges = 0;
    apb_started = 0;
    irq_quiet = 8;
    irq_write_in_flight = 0;
    for (int position = 0; position < 8; position++) irq_history[position] = -1;
    error_count = 0;
  end

  function automatic bit in_core_reset_window();
    return core_in_reset;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Reset pins

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    if ($realtime > 0) $display("[%0.3f ns] rst_core_n falls", $realtime);
  end

  always @(negedge rst_mem_n) begin
    mem_fall_time = $realtime;
    if ($realtime > 0) $display("[%0.3f ns] rst_mem_n falls", $realtime);
  end

  always @(negedge apb_presetn) if ($realtime > 0) $display("[%0.3f ns] apb_presetn falls", $realtime);

  // The first reset from time 0 is judged two edges later, because the synchronizers start from any state
  function automatic int reset_grace(bit started);
    return started ? RESET_EDGE : RESET_EDGE + 2;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // West port monitor on clk_core

  always @(posedge clk_core) begin : west_monitor
    realtime now;
    bit reset_effect_edge;
    now = $realtime;
    core_cycle++;
    reset_effect_edge = 0;

    // Follow the core reset pin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == RESET_EDGE) reset_effect_edge = 1;
      if (core_low_edges >= RESET_EDGE) core_in_reset = 1;
    end
    else begin
      core_high_edges++;
      if (core_low_edges > 0) begin
        core_low_edges = 0;
        core_rise_time = now;
        core_recovering = 1;
        core_gate_open = 0;
        core_ready_seen_since = '0;
      end
      if (core_high_edges > RESET_EDGE) core_in_reset = 0;
    end

    // Window of a viral or poisoned-write error starts at the next core edge
    model.core_edge(mem_edge);

    // Outputs held low from the third edge of a core reset until the third edge after it ends
    if ((!rst_core_n && core_low_edges > reset_grace(core_started)) || (rst_core_n && core_in_reset && core_started)) begin
      if (cxl_m2s_req_ready != 0 || cxl_m2s_rwd_ready != 0)
        report_error($sformatf("M2S ready bits 0x%02h/0x%02h high during core reset", cxl_m2s_req_ready,
                               cxl_m2s_rwd_ready));
      if (cxl_s2m_ndr_valid || cxl_s2m_drs_valid) report_error("S2M valid high during core reset");
    end

    // Ready bits low during a memory reset, and up after its recovery
    if (core_started && !rst_mem_n && now - mem_fall_time > MEM_RESET_READY_CYCLES * core_period + 0.01 &&
        (cxl_m2s_req_ready != 0 || cxl_m2s_rwd_ready != 0))
      report_error($sformatf("M2S ready bits 0x%02h/0x%02h high %0.1f ns after rst_mem_n fell", cxl_m2s_req_ready,
                             cxl_m2s_rwd_ready, now - mem_fall_time));
    if (mem_recovering && rst_mem_n) begin
      if (mem_ready_seen_since == 0 && (cxl_m2s_req_ready != 0 || cxl_m2s_rwd_ready != 0)) begin
        model.mem_recovery_end();
        $display("[%0.1f ns] ready bits back %0.0f core cycles after rst_mem_n rose", now,
                 (now - mem_rise_time) / core_period);
      end
      mem_ready_seen_since |= {cxl_m2s_rwd_ready, cxl_m2s_req_ready};
      if (&mem_ready_seen_since) mem_recovering = 0;
      else if (check_mem_recovery_time && now - mem_rise_time > model.recovery_limit() * core_period) begin
        report_error($sformatf("ready bits 0x%04h not up %0d core cycles after rst_mem_n rose",
                               ~mem_ready_seen_since, model.recovery_limit()));
        mem_recovering = 0;
        model.mem_recovery_end();
      end
    end

    if (core_started && !core_in_reset) begin
      // S2M headers
      if (ndr_hold && (!cxl_s2m_ndr_valid || cxl_s2m_ndr_host != ndr_held_host ||
                       cxl_s2m_ndr_opcode != ndr_held_opcode || cxl_s2m_ndr_tag != ndr_held_tag ||
                       cxl_s2m_ndr_poison != ndr_held_poison))
        report_error("NDR header changed or withdrawn before it transferred");
      if (drs_hold && (!cxl_s2m_drs_valid || cxl_s2m_drs_host != drs_held_host ||
                       cxl_s2m_drs_opcode != drs_held_opcode || cxl_s2m_drs_tag != drs_held_tag ||
                       cxl_s2m_drs_poison != drs_held_poison || cxl_s2m_drs_index != drs_held_index ||
                       cxl_s2m_drs_nodata != drs_held_nodata))
        report_error("DRS header changed or withdrawn before it transferred");
      if (cxl_s2m_ndr_valid && cxl_s2m_ndr_ready) begin
        model.ndr(cxl_s2m_ndr_host, cxl_s2m_ndr_opcode, cxl_s2m_ndr_tag, cxl_s2m_ndr_poison, now);
        if (ndr_credits > 0) ndr_credits--;
      end
      if (cxl_s2m_drs_valid && cxl_s2m_drs_ready) begin
        model.drs(cxl_s2m_drs_host, cxl_s2m_drs_opcode, cxl_s2m_drs_tag, cxl_s2m_drs_poison, cxl_s2m_drs_index,
                  cxl_s2m_drs_nodata, now);
        if (drs_credits > 0) drs_credits--;
      end
      ndr_hold = cxl_s2m_ndr_valid && !cxl_s2m_ndr_ready;
      ndr_held_host = cxl_s2m_ndr_host;
      ndr_held_opcode = cxl_s2m_ndr_opcode;
      ndr_held_tag = cxl_s2m_ndr_tag;
      ndr_held_poison = cxl_s2m_ndr_poison;
      drs_hold = cxl_s2m_drs_valid && !cxl_s2m_drs_ready;
      drs_held_host = cxl_s2m_drs_host;
      drs_held_opcode = cxl_s2m_drs_opcode;
      drs_held_tag = cxl_s2m_drs_tag;
      drs_held_poison = cxl_s2m_drs_poison;
      drs_held_index = cxl_s2m_drs_index;
      drs_held_nodata = cxl_s2m_drs_nodata;

      // Viral report, then the poisoned beat, then the other beats of this edge
      if (cxl_viral_valid) model.viral(cxl_viral_host, now, core_cycle, mem_edge, mem_ready_low_count);
      req_taken = cxl_m2s_req_valid && cxl_m2s_req_ready[cxl_m2s_req_host];
      rwd_taken = cxl_m2s_rwd_valid && cxl_m2s_rwd_ready[cxl_m2s_rwd_host];
      if (rwd_taken) begin
        void'(model.m2s_beat(STREAM_RWD, cxl_m2s_rwd_host, cxl_m2s_rwd_opcode, cxl_m2s_rwd_tag, cxl_m2s_rwd_addr,
                             cxl_m2s_rwd_data, cxl_m2s_rwd_poison, core_cycle, now, mem_edge,
                             mem_ready_low_count));
        transfers_rwd[cxl_m2s_rwd_host]++;
      end
      if (req_taken) begin
        void'(model.m2s_beat(STREAM_REQ, cxl_m2s_req_host, cxl_m2s_req_opcode, cxl_m2s_req_tag, cxl_m2s_req_addr,
                             '0, 1'b0, core_cycle, now, mem_edge, mem_ready_low_count));
        transfers_req[cxl_m2s_req_host]++;
      end

      // Ready bits after a core reset rise once memory has nothing outstanding
      if (core_recovering && !core_gate_open && (cxl_m2s_req_ready != 0 || cxl_m2s_rwd_ready != 0)) begin
        if (mem_list.size() > 0 || mem_req_hold)
          report_error($sformatf("M2S ready bits 0x%02h/0x%02h high after a core reset while memory holds %0d requests",
                                 cxl_m2s_req_ready, cxl_m2s_rwd_ready, mem_list.size() + mem_req_hold));
        core_gate_open = 1;
      end
      if (core_recovering) begin
        core_ready_seen_since |= {cxl_m2s_rwd_ready, cxl_m2s_req_ready};
        if (&core_ready_seen_since) core_recovering = 0;
        else if (mem_list.size() == 0 && model.open_total() == 0 &&
                 now - core_rise_time > (CORE_RECOVERY_CYCLES + 8 + RESET_EDGE) * core_period &&
                 now - mem_last_completion_time > (CORE_RECOVERY_CYCLES + 8) * core_period && rst_mem_n &&
                 !mem_recovering) begin
          report_error($sformatf("ready bits 0x%04h still low %0d core cycles after the core reset ended",
                                 ~core_ready_seen_since, CORE_RECOVERY_CYCLES + 8));
          core_recovering = 0;
        end
      end

      // Resource use of one host, as far as the ports show it
      if (check_occupancy) begin
        int occupancy;
        int waiting;
        occupancy = model.occupancy_floor(focus_host);
        waiting = model.waiting_for_issue(focus_host);
        if (occupancy > occupancy_max) occupancy_max = occupancy;
        if (waiting > waiting_max) waiting_max = waiting;
        if (occupancy > INDICES_PER_HOST)
          report_error($sformatf("host %0d holds %0d accepted requests without completion, more than its %0d entries",
                                 focus_host, occupancy, INDICES_PER_HOST));
        if (waiting > QUEUE_PER_HOST + 4)
          report_error($sformatf("host %0d has %0d accepted requests short of the east port", focus_host, waiting));
      end

      // Rejection credits of the flooding hosts
      if (check_rejections)
        for (int host = 0; host < HOSTS; host++) begin
          int outstanding;
          if (!reject_hosts[host]) continue;
          outstanding = model.rejections_outstanding(host);
          if (outstanding > rejections_max[host]) rejections_max[host] = outstanding;
          if (outstanding > REJECT_CREDITS)
            report_error($sformatf("host %0d has %0d rejected requests without header, more than its %0d credits",
                                   host, outstanding, REJECT_CREDITS));
        end
    end
    else begin
      req_taken = 0;
      rwd_taken = 0;
      ndr_hold = 0;
      drs_hold = 0;
    end
    req_ready_seen = cxl_m2s_req_ready;
    rwd_ready_seen = cxl_m2s_rwd_ready;

    // Core reset takes effect after this edge
    if (reset_effect_edge) begin
      if (core_started) begin
        model.core_reset();
        $display("[%0.1f ns] core reset takes effect", now);
      end
      core_reset_effect_time = now;
    end
    if (!rst_core_n && core_low_edges > reset_grace(0)) core_started = 1;
  end

  // ------------------------------------------------------------------------------------------------------------
  // West port drivers, at the falling edge of clk_core

  function automatic logic [15:0] allocate_tag(int host, bit other_valid, int other_host, logic [15:0] other_tag);
    logic [15:0] tag;
    do begin
      tag = next_tag[host];
      next_tag[host] = next_tag[host] + 16'd1;
    end while (model.tag_open(host, tag) || (other_valid && other_host == host && other_tag == tag));
    return tag;
  endfunction

  function automatic offer_t new_beat(int stream, int host, offer_t other);
    offer_t offer;
    offer.valid = 1;
    offer.host = host;
    offer.directed = 0;
    offer.poison = 0;
    offer.tag = allocate_tag(host, other.valid, other.host, other.tag);
    if (reject_hosts[host]) offer.addr = missing_address(host);
    else offer.addr = random_addresses ? random_address() : model.pick_address(host);
    if (stream == STREAM_REQ) begin
      offer.data = '0;
      if ($urandom_range(99) < read_percent) offer.opcode = 4'($urandom_range(2, 1));
      else begin
        offer.opcode = 4'($urandom_range(15));
        if (offer.opcode == 4'd1 || offer.opcode == 4'd2) offer.opcode = 4'd0;
      end
    end
    else begin
      offer.opcode = 4'($urandom_range(15));
      offer.data = random_line();
    end
    return offer;
  endfunction

  function automatic logic [45:0] missing_address(int host);
    logic [45:0] addr;
    do addr = {14'h3FFF, $urandom}; while (model.in_range(host, addr));
    return addr;
  endfunction

  function automatic offer_t directed_beat(int stream, directed_t beat, offer_t other);
    offer_t offer;
    offer.valid = 1;
    offer.host = beat.host;
    offer.directed = 1;
    offer.poison = beat.poison;
    offer.opcode = beat.opcode;
    offer.tag = allocate_tag(beat.host, other.valid, other.host, other.tag);
    offer.addr = beat.pick_address ? model.pick_address(beat.host) : beat.addr;
    offer.data = stream == STREAM_RWD ? random_line() : '0;
    return offer;
  endfunction

  function automatic offer_t next_offer(int stream, offer_t current, bit taken, offer_t other);
    offer_t offer = current;
    logic [7:0] mask = stream == STREAM_REQ ? req_host_mask : rwd_host_mask;
    logic [7:0] ready = stream == STREAM_REQ ? req_ready_seen : rwd_ready_seen;
    int rate = stream == STREAM_REQ ? req_rate : rwd_rate;
    int candidates [$];

    if (taken) begin
      if (current.directed) begin
        if (stream == STREAM_REQ) void'(directed_req.pop_front());
        else void'(directed_rwd.pop_front());
      end
      offer.valid = 0;
    end

    // Directed beats are offered until they transfer
    if (stream == STREAM_REQ ? directed_req.size() > 0 : directed_rwd.size() > 0) begin
      if (!offer.valid || !offer.directed)
        offer = directed_beat(stream, stream == STREAM_REQ ? directed_req[0] : directed_rwd[0], other);
      return offer;
    end
    if (offer.directed) offer.valid = 0;
    if (!traffic_on) begin
      offer.valid = 0;
      return offer;
    end

    // One host on both streams every cycle
    if (same_host >= 0) begin
      if (!offer.valid || offer.host != same_host) offer = new_beat(stream, same_host, other);
      return offer;
    end

    // Keep a beat whose host was ready, else replace it by another host's
    if (offer.valid && ready[offer.host] && mask[offer.host]) return offer;
    offer.valid = 0;
    if ($urandom_range(99) >= rate) return offer;
    for (int host = 0; host < HOSTS; host++)
      if (mask[host] && (ready[host] || offer_blind)) candidates.push_back(host);
    if (candidates.size() == 0 && mask != 0 && $urandom_range(3) == 0)
      for (int host = 0; host < HOSTS; host++)
        if (mask[host]) candidates.push_back(host);
    if (candidates.size() == 0) return offer;

    // Flooding hosts take every other pick
    if (reject_hosts != 0 && $urandom_range(1) == 0) begin
      int flooding [$];
      foreach (candidates[position])
        if (reject_hosts[candidates[position]]) flooding.push_back(candidates[position]);
      if (flooding.size() > 0) return new_beat(stream, flooding[$urandom_range(flooding.size() - 1)], other);
    end
    return new_beat(stream, candidates[$urandom_range(candidates.size() - 1)], other);
  endfunction

  function automatic bit ready_pattern(int mode, int percent);
    case (mode)
      0: return 1;
      1: return 0;
      default: return $urandom_range(99) < percent;
    endcase
  endfunction

  always @(negedge clk_core) begin : west_driver
    offer_t next_req;
    offer_t next_rwd;
    next_rwd = next_offer(STREAM_RWD, rwd_offer, rwd_taken, req_offer);
    next_req = next_offer(STREAM_REQ, req_offer, req_taken, next_rwd);
    req_taken = 0;
    rwd_taken = 0;
    req_offer = next_req;
    rwd_offer = next_rwd;

    cxl_m2s_req_valid <= req_offer.valid;
    cxl_m2s_req_host <= 3'(req_offer.host);
    cxl_m2s_req_opcode <= req_offer.opcode;
    cxl_m2s_req_tag <= req_offer.tag;
    cxl_m2s_req_addr <= req_offer.addr;
    cxl_m2s_rwd_valid <= rwd_offer.valid;
    cxl_m2s_rwd_host <= 3'(rwd_offer.host);
    cxl_m2s_rwd_opcode <= rwd_offer.opcode;
    cxl_m2s_rwd_tag <= rwd_offer.tag;
    cxl_m2s_rwd_addr <= rwd_offer.addr;
    cxl_m2s_rwd_data <= rwd_offer.data;
    cxl_m2s_rwd_poison <= rwd_offer.poison;

    if (viral_queue.size() > 0) begin
      cxl_viral_valid <= 1;
      cxl_viral_host <= 3'(viral_queue.pop_front());
    end
    else cxl_viral_valid <= 0;

    cxl_s2m_ndr_ready <= ndr_ready_mode == 3 ? ndr_credits > 0 : ready_pattern(ndr_ready_mode, ndr_ready_percent);
    cxl_s2m_drs_ready <= drs_ready_mode == 3 ? drs_credits > 0 : ready_pattern(drs_ready_mode, drs_ready_percent);
  end

  // ------------------------------------------------------------------------------------------------------------
  // East port monitor and memory controller model on clk_mem

  always @(posedge clk_mem) begin : east_monitor
    realtime now;
    now = $realtime;
    mem_edge++;

    // Follow the memory reset pin
    if (!rst_mem_n) begin
      mem_low_edges++;
      mem_high_edges = 0;
      if (mem_low_edges >= RESET_EDGE) mem_in_reset = 1;
    end
    else begin
      mem_high_edges++;
      if (mem_low_edges > 0) begin
        mem_low_edges = 0;
        mem_rise_time = now;
        if (mem_started) begin
          mem_recovering = 1;
          mem_ready_seen_since = '0;
        end
      end
      if (mem_high_edges > RESET_EDGE) mem_in_reset = 0;
    end

    // Outputs low from the third edge of a memory reset
    if (!rst_mem_n && mem_low_edges > reset_grace(mem_started)) begin
      if (mem_req_valid) report_error("mem_req_valid high during memory reset");
      if (mem_cpl_ready) report_error("mem_cpl_ready high during memory reset");
    end

    // Completions keep flowing while the core is in reset
    if (mem_started && rst_mem_n && !mem_in_reset && !rst_core_n &&
        now - core_reset_effect_time > 4 * mem_period && core_low_edges > RESET_EDGE && !mem_cpl_ready)
      report_error("mem_cpl_ready low during a core reset");

    if (!mem_req_ready) mem_ready_low_count++;

    if (mem_started && !mem_in_reset) begin
      // Request held until it transfers
      if (mem_req_hold && (!mem_req_valid || mem_req_opcode != mem_req_held_opcode ||
                           mem_req_addr != mem_req_held_addr || mem_req_index != mem_req_held_index ||
                           (mem_req_opcode == 2'd1 && mem_req_data != mem_req_held_data)))
        report_error("memory request changed or withdrawn before it transferred");
      if (mem_req_valid && !mem_req_was_valid) mem_req_offer_start = now;
      mem_req_was_valid = mem_req_valid && !mem_req_ready;

      if (mem_req_valid && mem_req_ready) begin
        model.mem_request(mem_req_index, mem_req_opcode, mem_req_addr, mem_req_data, mem_edge,
                          mem_ready_low_count,
                          mem_req_offer_start <= core_reset_effect_time + 4 * mem_period + 0.01, now);
        if (mem_busy[mem_req_index])
          report_error($sformatf("index %0d issued while the memory model still holds it", mem_req_index));
        else begin
          mem_busy[mem_req_index] = 1;
          mem_due[mem_req_index] = mem_edge + $urandom_range(latency_max, latency_min);
          mem_kind[mem_req_index] = mem_req_opcode;
          mem_list.push_back(mem_req_index);
        end
        if (measuring) begin
          measure_requests++;
          if (mem_req_opcode == 2'd1) measure_writes++;
        end
      end
      mem_req_hold = mem_req_valid && !mem_req_ready;
      mem_req_held_opcode = mem_req_opcode;
      mem_req_held_addr = mem_req_addr;
      mem_req_held_index = mem_req_index;
      mem_req_held_data = mem_req_data;

      // Completion offered by the model
      if (cpl_offered && mem_cpl_ready) begin
        model.mem_completion(cpl_index, cpl_error_bit, now, core_cycle, mem_edge, mem_ready_low_count);
        if (cpl_error_bit) error_completions++;
        mem_busy[cpl_index] = 0;
        foreach (mem_list[position])
          if (mem_list[position] == cpl_index) begin
            mem_list.delete(position);
            break;
          end
        cpl_taken = 1;
        mem_last_completion_time = now;
      end

      // Length of stretches with mem_cpl_ready low
      if (!mem_cpl_ready) cpl_ready_low_run++;
      else cpl_ready_low_run = 0;
      if (watch_cpl_ready && cpl_ready_low_run > cpl_ready_low_max) cpl_ready_low_max = cpl_ready_low_run;
    end
    else begin
      mem_req_hold = 0;
      mem_req_was_valid = 0;
    end
    // The memory controller loses everything it holds, after the transfers of this edge
    if (!rst_mem_n && mem_low_edges == 1) begin
      foreach (mem_list[position]) mem_busy[mem_list[position]] = 0;
      mem_list.delete();
      if (mem_started) begin
        model.mem_reset_begin(core_cycle);
        $display("[%0.1f ns] memory reset, %0d requests open", now, model.open_total());
      end
    end

    if (measuring) measure_edges++;
    if (!rst_mem_n && mem_low_edges > reset_grace(0)) mem_started = 1;
  end

  // Next completion, in any order among those due
  function automatic int pick_completion();
    int candidates [$];
    foreach (mem_list[position]) begin
      int index = mem_list[position];
      int host = index / INDICES_PER_HOST;
      if (mem_due[index] > mem_edge) continue;
      if (hold_hosts[host] && release_credits[host] == 0 && index != cpl_next) continue;
      if (error_host == host && error_kind >= 0 && mem_kind[index] != error_kind) continue;
      candidates.push_back(index);
      if (candidates.size() >= 6) break;
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(negedge clk_mem) begin : east_driver
    int index;
    int host;
    if (cpl_taken) cpl_offered = 0;
    cpl_taken = 0;
    if (!rst_mem_n) cpl_offered = 0;
    else if (!cpl_offered) begin
      index = pick_completion();
      if (index >= 0) begin
        host = index / INDICES_PER_HOST;
        cpl_offered = 1;
        cpl_index = index;
        cpl_error_bit = 0;
        if (index == cpl_next) cpl_next = -1;
        if (hold_hosts[host] && release_credits[host] > 0) release_credits[host]--;
        if (error_host == host && (error_kind < 0 || error_kind == mem_kind[index])) begin
          cpl_error_bit = 1;
          error_host = -1;
        end
        if (error_every) cpl_error_bit = 1;
      end
    end
    mem_cpl_valid <= cpl_offered;
    mem_cpl_index <= 9'(cpl_index);
    mem_cpl_error <= cpl_error_bit;

    if (!rst_mem_n) mem_req_ready <= 0;
    else case (mem_ready_mode)
      0: mem_req_ready <= 1;
      1: mem_req_ready <= 0;
      2: mem_req_ready <= $urandom_range(99) < mem_ready_percent;
      default: mem_req_ready <= (mem_edge % (mem_ready_on + mem_ready_off)) < mem_ready_on;
    endcase
  end

  // ------------------------------------------------------------------------------------------------------------
  // APB master and interrupt checks on pclk

  always @(posedge pclk) begin : apb_monitor
    int expected;
    bit stable;

    if (!apb_presetn) begin
      pclk_low_edges++;
      pclk_high_edges = 0;
    end
    else begin
      pclk_high_edges++;
      if (pclk_low_edges > 0) pclk_low_edges = 0;
    end

    // Bridge quiet during its reset
    if (!apb_presetn && pclk_low_edges > reset_grace(apb_started)) begin
      if (apb_pready) report_error("apb_pready high during APB reset");
      if (irq) report_error("irq high during APB reset");
      irq_quiet = 8;
    end

    if (!apb_presetn && pclk_low_edges > reset_grace(0)) apb_started = 1;

    // Access phase
    if (apb_state == 2 && apb_psel && apb_penable) begin
      apb_access_edges++;
      if (apb_pready) begin
        apb_completed = 1;
        apb_op_rdata = apb_prdata;
        apb_op_error = apb_pslverr;
        if (apb_access_edges > apb_wait_max) apb_wait_max = apb_access_edges;
        if (apb_op_write && !apb_pslverr && !core_in_reset) model.register_written(apb_op_addr, apb_op_wdata);
      end
      else if (apb_access_edges == APB_READY_LIMIT + 1)
        report_error($sformatf("apb_pready still low %0d pclk cycles into the access phase to 0x%03h",
                               APB_READY_LIMIT, apb_op_addr));
    end

    // The interrupt follows IRQ_STATUS and IRQ_ENABLE within four pclk cycles
    // A write to IRQ_STATUS or IRQ_ENABLE may act before its access completes
    expected = irq_write_in_flight ? -1 : model.irq_expected();
    stable = 1;
    for (int position = 7; position > 0; position--) irq_history[position] = irq_history[position - 1];
    irq_history[0] = expected;
    for (int position = 1; position < IRQ_DELAY_LIMIT + 2; position++)
      if (irq_history[position] != expected) stable = 0;
    if (irq_quiet > 0 || !apb_presetn || !rst_core_n || core_in_reset) begin
      if (irq_quiet > 0 && apb_presetn) irq_quiet--;
    end
    else if (apb_started && core_started && expected >= 0 && stable && irq != expected[0])
      report_error($sformatf("irq is %0b, IRQ_STATUS and IRQ_ENABLE give %0d", irq, expected));

    // Scan output stays low in functional operation
    if (apb_started && core_started && mem_started && scan_out != 0)
      report_error($sformatf("scan_out is 0x%02h in functional operation", scan_out));
  end

  always @(negedge pclk) begin : apb_driver
    if (!apb_presetn) begin
      if (apb_state != 0) begin
        apb_op_aborted = 1;
        apb_op_done = 1;
      end
      apb_state = 0;
      apb_psel <= 0;
      apb_penable <= 0;
    end
    else begin
      if (apb_state == 2 && apb_completed) begin
        apb_completed = 0;
        irq_write_in_flight = 0;
        apb_op_done = 1;
        apb_state = 0;
        apb_psel <= 0;
        apb_penable <= 0;
      end
      if (apb_state == 1) begin
        apb_penable <= 1;
        apb_state = 2;
        apb_access_edges = 0;
      end
      else if (apb_state == 0 && apb_op_pending) begin
        apb_op_pending = 0;
        apb_op_aborted = 0;
        irq_write_in_flight = apb_op_write && (apb_op_addr == REG_IRQ_STATUS || apb_op_addr == REG_IRQ_ENABLE);
        apb_psel <= 1;
        apb_penable <= 0;
        apb_pwrite <= apb_op_write;
        apb_paddr <= apb_op_addr;
        apb_pwdata <= apb_op_wdata;
        apb_state = 1;
      end
    end
  end

  // ------------------------------------------------------------------------------------------------------------
  // Test tasks and runs

  `include "hiu_tb_tests.svh"

endmodule
