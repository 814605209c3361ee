// Charadrius-HIU top

module hiu
  import hiu_pkg::HOSTS;
  import hiu_pkg::ADDR_W;
  import hiu_pkg::TAG_W;
  import hiu_pkg::INDEX_W;
  import hiu_pkg::LINE_W;
#(
  parameter int RANGES_PER_HOST = hiu_pkg::RANGES_PER_HOST
) (
  // West edge
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 cxl_m2s_req_valid,
  output logic [HOSTS-1:0]     cxl_m2s_req_ready,
  input  logic [2:0]           cxl_m2s_req_host,
  input  logic [3:0]           cxl_m2s_req_opcode,
  input  logic [TAG_W-1:0]     cxl_m2s_req_tag,
  input  logic [ADDR_W-1:0]    cxl_m2s_req_addr,
  input  logic                 cxl_m2s_rwd_valid,
  output logic [HOSTS-1:0]     cxl_m2s_rwd_ready,
  input  logic [2:0]           cxl_m2s_rwd_host,
  input  logic [3:0]           cxl_m2s_rwd_opcode,
  input  logic [TAG_W-1:0]     cxl_m2s_rwd_tag,
  input  logic [ADDR_W-1:0]    cxl_m2s_rwd_addr,
  input  logic [511:0]         cxl_m2s_rwd_data,
  input  logic                 cxl_m2s_rwd_poison,
  output logic                 cxl_s2m_ndr_valid,
  input  logic                 cxl_s2m_ndr_ready,
  output logic [2:0]           cxl_s2m_ndr_host,
  output logic [2:0]           cxl_s2m_ndr_opcode,
  output logic [TAG_W-1:0]     cxl_s2m_ndr_tag,
  output logic                 cxl_s2m_ndr_poison,
  output logic                 cxl_s2m_drs_valid,
  input  logic                 cxl_s2m_drs_ready,
  output logic [2:0]           cxl_s2m_drs_host,
  output logic [2:0]           cxl_s2m_drs_opcode,
  output logic [TAG_W-1:0]     cxl_s2m_drs_tag,
  output logic                 cxl_s2m_drs_poison,
  output logic [INDEX_W-1:0]   cxl_s2m_drs_index,
  output logic                 cxl_s2m_drs_nodata,
  input  logic                 cxl_viral_valid,
  input  logic [2:0]           cxl_viral_host,

  // East edge
  input  logic                 clk_mem,
  input  logic                 rst_mem_n,
  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  output logic [1:0]           mem_req_opcode,
  output logic [ADDR_W-1:0]    mem_req_addr,
  output logic [INDEX_W-1:0]   mem_req_index,
  output logic [511:0]         mem_req_data,
  input  logic                 mem_cpl_valid,
  output logic                 mem_cpl_ready,
  input  logic [INDEX_W-1:0]   mem_cpl_index,
  input  logic                 mem_cpl_error,

  // North edge
  input  logic                 pclk,
  input  logic                 apb_presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  // South edge
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Clock roots
  logic core_clock;
  logic mem_clock;
  logic apb_clock;
  logic test_enable;

  hiu_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  hiu_clock_mux u_mem_clock_mux (
    .clk_func (clk_mem),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (mem_clock)
  );

  hiu_clock_mux u_apb_clock_mux (
    .clk_func (pclk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (apb_clock)
  );

  assign test_enable = scan_en | test_mode;

  // Synchronize each reset in its own domain and in the other one
  logic core_rst;
  logic mem_rst;
  logic mem_rst_core;
  logic core_rst_mem;

  hiu_sync u_core_reset_sync (
    .clk(core_clock),
    .rst(1'b0),
    .d  (~rst_core_n),
    .q  (core_rst)
  );

  hiu_sync u_mem_reset_sync (
    .clk(mem_clock),
    .rst(1'b0),
    .d  (~rst_mem_n),
    .q  (mem_rst)
  );

  hiu_sync u_mem_reset_core_sync (
    .clk(core_clock),
    .rst(1'b0),
    .d  (~rst_mem_n),
    .q  (mem_rst_core)
  );

  hiu_sync u_core_reset_mem_sync (
    .clk(mem_clock),
    .rst(1'b0),
    .d  (~rst_core_n),
    .q  (core_rst_mem)
  );

  // Stop each half of every crossing at once, and clear its pointers four cycles later.
  // The delay lets the other half see the reset and stop reading before a pointer jumps.
  logic       core_stop;
  logic       mem_stop;
  logic [3:0] core_stop_delay;
  logic [3:0] mem_stop_delay;
  logic       core_pointer_rst;
  logic       mem_pointer_rst;

  assign core_stop = core_rst | mem_rst_core;
  assign mem_stop = mem_rst | core_rst_mem;

  always_ff @(posedge core_clock) begin
    core_stop_delay <= {core_stop_delay[2:0], core_stop};
  end

  always_ff @(posedge mem_clock) begin
    mem_stop_delay <= {mem_stop_delay[2:0], mem_stop};
  end

  assign core_pointer_rst = core_stop_delay[3];
  assign mem_pointer_rst = mem_stop_delay[3];

  // The completion crossing follows the core reset alone, so that completions whose read data has
  // already left outlive a memory reset.
  logic [3:0] core_rst_delay;
  logic [3:0] core_rst_mem_delay;

  always_ff @(posedge core_clock) begin
    core_rst_delay <= {core_rst_delay[2:0], core_rst};
  end

  always_ff @(posedge mem_clock) begin
    core_rst_mem_delay <= {core_rst_mem_delay[2:0], core_rst_mem};
  end

  // Flags between the domains
  logic              mem_up;
  logic              mem_up_core;
  logic [HOSTS-1:0]  host_isolated;
  logic [HOSTS-1:0]  host_isolated_next;
  logic [HOSTS-1:0]  isolated_mem;
  logic [HOSTS-1:0]  memory_error_mem;
  logic [HOSTS-1:0]  memory_error_core;

  hiu_sync u_mem_up_sync (
    .clk(core_clock),
    .rst(core_rst),
    .d  (mem_up),
    .q  (mem_up_core)
  );

  hiu_sync #(.WIDTH(HOSTS)) u_isolated_sync (
    .clk(mem_clock),
    .rst(mem_stop),
    .d  (host_isolated),
    .q  (isolated_mem)
  );

  // Report the memory side's own view of isolation, so that a released host waits for it
  // Register the OR in clk_mem first, because a synchronizer must take one flop's output.
  logic [HOSTS-1:0] memory_isolated_mem;
  logic [HOSTS-1:0] memory_isolated_core;

  always_ff @(posedge mem_clock) begin
    if (mem_stop) begin
      memory_isolated_mem <= '0;
    end else begin
      memory_isolated_mem <= isolated_mem | memory_error_mem;
    end
  end

  hiu_sync #(.WIDTH(HOSTS)) u_memory_isolated_sync (
    .clk(core_clock),
    .rst(core_rst),
    .d  (memory_isolated_mem),
    .q  (memory_isolated_core)
  );

  hiu_sync #(.WIDTH(HOSTS)) u_memory_error_sync (
    .clk(core_clock),
    .rst(core_rst),
    .d  (memory_error_mem),
    .q  (memory_error_core)
  );

  // Registers
  logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_base;
  logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_limit;
  logic [HOSTS*RANGES_PER_HOST-1:0]        range_enable;
  logic [HOSTS-1:0]                        release_request;
  logic [HOSTS-1:0]                        release_allowed;
  logic [HOSTS*4-1:0]                      host_cause;
  logic [HOSTS*7-1:0]                      host_open;
  logic [HOSTS-1:0]                        isolation_event;
  logic                                    log_reject_valid;
  logic [3:0]                              log_reject_cause;
  logic [2:0]                              log_reject_host;
  logic [TAG_W-1:0]                        log_reject_tag;
  logic [ADDR_W-1:0]                       log_reject_addr;
  logic                                    log_viral_valid;
  logic [2:0]                              log_viral_host;
  logic                                    log_memerr_valid;
  logic [2:0]                              log_memerr_host;
  logic [TAG_W-1:0]                        log_memerr_tag;
  logic [39:0]                             log_memerr_addr;

  hiu_regs #(.RANGES_PER_HOST(RANGES_PER_HOST)) u_regs (
    .pclk            (apb_clock),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .clk_core        (core_clock),
    .core_rst        (core_rst),
    .range_base      (range_base),
    .range_limit     (range_limit),
    .range_enable    (range_enable),
    .release_request (release_request),
    .release_allowed (release_allowed),
    .host_isolated   (host_isolated),
    .host_cause      (host_cause),
    .host_open       (host_open),
    .isolation_event (isolation_event),
    .log_reject_valid(log_reject_valid),
    .log_reject_cause(log_reject_cause),
    .log_reject_host (log_reject_host),
    .log_reject_tag  (log_reject_tag),
    .log_reject_addr (log_reject_addr),
    .log_viral_valid (log_viral_valid),
    .log_viral_host  (log_viral_host),
    .log_memerr_valid(log_memerr_valid),
    .log_memerr_host (log_memerr_host),
    .log_memerr_tag  (log_memerr_tag),
    .log_memerr_addr (log_memerr_addr)
  );

  // Ingress
  logic               recovering;
  logic               ready_enable;
  logic               memory_down;
  logic [HOSTS*5-1:0] queue_count;
  logic [HOSTS*7-1:0] line_count;
  logic [HOSTS*3-1:0] reject_count;
  logic [2:0]         tracker_pick_host;
  logic               tracker_pick_exclude;
  logic [5:0]         tracker_pick_slot;
  logic               tracker_alloc_valid;
  logic [INDEX_W-1:0] tracker_alloc_index;
  logic [63:0]        tracker_alloc_word;
  logic               queue_write_valid;
  logic [2:0]         queue_write_host;
  logic [63:0]        queue_write_word;
  logic               line_alloc_valid;
  logic [2:0]         line_alloc_host;
  logic [511:0]       line_alloc_data;
  logic [LINE_W-1:0]  line_alloc_line;
  logic               reject_valid;
  logic [2:0]         reject_host;
  logic               reject_read;
  logic [TAG_W-1:0]   reject_tag;
  logic               poison_valid;
  logic [2:0]         poison_host;
  logic               pipeline_empty;

  // Allocate nothing until the memory side is up and any flush has ended
  assign ready_enable = mem_up_core & ~recovering & ~core_pointer_rst & ~mem_rst_core;
  assign memory_down = recovering | core_stop | core_pointer_rst;

  hiu_ingress #(.RANGES_PER_HOST(RANGES_PER_HOST)) u_ingress (
    .clk                (core_clock),
    .rst                (core_rst),
    .cxl_m2s_req_valid  (cxl_m2s_req_valid),
    .cxl_m2s_req_ready  (cxl_m2s_req_ready),
    .cxl_m2s_req_host   (cxl_m2s_req_host),
    .cxl_m2s_req_opcode (cxl_m2s_req_opcode),
    .cxl_m2s_req_tag    (cxl_m2s_req_tag),
    .cxl_m2s_req_addr   (cxl_m2s_req_addr),
    .cxl_m2s_rwd_valid  (cxl_m2s_rwd_valid),
    .cxl_m2s_rwd_ready  (cxl_m2s_rwd_ready),
    .cxl_m2s_rwd_host   (cxl_m2s_rwd_host),
    .cxl_m2s_rwd_opcode (cxl_m2s_rwd_opcode),
    .cxl_m2s_rwd_tag    (cxl_m2s_rwd_tag),
    .cxl_m2s_rwd_addr   (cxl_m2s_rwd_addr),
    .cxl_m2s_rwd_data   (cxl_m2s_rwd_data),
    .cxl_m2s_rwd_poison (cxl_m2s_rwd_poison),
    .range_base         (range_base),
    .range_limit        (range_limit),
    .range_enable       (range_enable),
    .host_isolated      (host_isolated),
    .host_isolated_next (host_isolated_next),
    .memory_isolated    (memory_isolated_core),
    .ready_enable       (ready_enable),
    .memory_reject      (mem_rst_core | recovering),
    .memory_down        (memory_down),
    .host_open          (host_open),
    .queue_count        (queue_count),
    .line_count         (line_count),
    .reject_count       (reject_count),
    .tracker_pick_host  (tracker_pick_host),
    .tracker_pick_exclude(tracker_pick_exclude),
    .tracker_pick_slot  (tracker_pick_slot),
    .tracker_alloc_valid(tracker_alloc_valid),
    .tracker_alloc_index(tracker_alloc_index),
    .tracker_alloc_word (tracker_alloc_word),
    .queue_write_valid  (queue_write_valid),
    .queue_write_host   (queue_write_host),
    .queue_write_word   (queue_write_word),
    .line_alloc_valid   (line_alloc_valid),
    .line_alloc_host    (line_alloc_host),
    .line_alloc_data    (line_alloc_data),
    .line_alloc_line    (line_alloc_line),
    .reject_valid       (reject_valid),
    .reject_host        (reject_host),
    .reject_read        (reject_read),
    .reject_tag         (reject_tag),
    .log_reject_valid   (log_reject_valid),
    .log_reject_cause   (log_reject_cause),
    .log_reject_host    (log_reject_host),
    .log_reject_tag     (log_reject_tag),
    .log_reject_addr    (log_reject_addr),
    .poison_valid       (poison_valid),
    .poison_host        (poison_host),
    .pipeline_empty     (pipeline_empty)
  );


  // Tracker
  logic               scan_read_valid;
  logic [6:0]         scan_read_row;
  logic [255:0]       scan_read_data;
  logic [6:0]         scan_state_row;
  logic [7:0]         scan_state;
  logic               scan_update_valid;
  logic [6:0]         scan_update_row;
  logic [3:0]         scan_update_mask;
  logic [7:0]         scan_update_state;
  logic               cpl_hold;
  logic               cpl_available;
  logic [INDEX_W-1:0] cpl_index;
  logic               cpl_error;
  logic               cpl_discard;
  logic               cpl_pop;
  logic               cpl_busy;
  logic               cpl_ndr_valid;
  logic [2:0]         cpl_ndr_host;
  logic [TAG_W-1:0]   cpl_ndr_tag;
  logic               cpl_ndr_poison;
  logic [INDEX_W-1:0] cpl_ndr_index;
  logic               cpl_ndr_take;
  logic               cpl_drs_valid;
  logic [2:0]         cpl_drs_host;
  logic [TAG_W-1:0]   cpl_drs_tag;
  logic               cpl_drs_poison;
  logic               cpl_drs_nodata;
  logic [INDEX_W-1:0] cpl_drs_index;
  logic               cpl_drs_take;
  logic               ndr_free_valid;
  logic [INDEX_W-1:0] ndr_free_index;
  logic               drs_free_valid;
  logic [INDEX_W-1:0] drs_free_index;

  hiu_tracker u_tracker (
    .clk              (core_clock),
    .rst              (core_rst),
    .pick_host        (tracker_pick_host),
    .pick_exclude     (tracker_pick_exclude),
    .pick_slot        (tracker_pick_slot),
    .alloc_valid      (tracker_alloc_valid),
    .alloc_index      (tracker_alloc_index),
    .alloc_word       (tracker_alloc_word),
    .scan_read_valid  (scan_read_valid),
    .scan_read_row    (scan_read_row),
    .scan_read_data   (scan_read_data),
    .scan_state_row   (scan_state_row),
    .scan_state       (scan_state),
    .scan_update_valid(scan_update_valid),
    .scan_update_row  (scan_update_row),
    .scan_update_mask (scan_update_mask),
    .scan_update_state(scan_update_state),
    .cpl_hold         (cpl_hold),
    .cpl_available    (cpl_available),
    .cpl_index        (cpl_index),
    .cpl_error        (cpl_error),
    .cpl_discard      (cpl_discard),
    .cpl_pop          (cpl_pop),
    .cpl_busy         (cpl_busy),
    .ndr_valid        (cpl_ndr_valid),
    .ndr_host         (cpl_ndr_host),
    .ndr_tag          (cpl_ndr_tag),
    .ndr_poison       (cpl_ndr_poison),
    .ndr_index        (cpl_ndr_index),
    .ndr_take         (cpl_ndr_take),
    .drs_valid        (cpl_drs_valid),
    .drs_host         (cpl_drs_host),
    .drs_tag          (cpl_drs_tag),
    .drs_poison       (cpl_drs_poison),
    .drs_nodata       (cpl_drs_nodata),
    .drs_index        (cpl_drs_index),
    .drs_take         (cpl_drs_take),
    .log_memerr_valid (log_memerr_valid),
    .log_memerr_host  (log_memerr_host),
    .log_memerr_tag   (log_memerr_tag),
    .log_memerr_addr  (log_memerr_addr),
    .ndr_free_valid   (ndr_free_valid),
    .ndr_free_index   (ndr_free_index),
    .drs_free_valid   (drs_free_valid),
    .drs_free_index   (drs_free_index),
    .host_open        (host_open)
  );

  // Containment
  logic [3:0]      lane_valid;
  logic [4*30-1:0] lane_head;
  logic [3:0]      lane_pop;
  logic [1:0]      poison_done_valid;
  logic [5:0]      poison_done_host;

  hiu_containment u_containment (
    .clk              (core_clock),
    .rst              (core_rst),
    .test_enable      (test_enable),
    .cxl_viral_valid  (cxl_viral_valid),
    .cxl_viral_host   (cxl_viral_host),
    .poison_valid     (poison_valid),
    .poison_host      (poison_host),
    .memory_error     (memory_error_core),
    .release_request  (release_request),
    .release_allowed  (release_allowed),
    .host_open        (host_open),
    .reject_count     (reject_count),
    .host_isolated    (host_isolated),
    .host_isolated_next(host_isolated_next),
    .host_cause       (host_cause),
    .isolation_event  (isolation_event),
    .log_viral_valid  (log_viral_valid),
    .log_viral_host   (log_viral_host),
    .memory_reset     (mem_rst_core),
    .pipeline_empty   (pipeline_empty),
    .cpl_available    (cpl_available),
    .cpl_input_idle   (cpl_input_idle),
    .recovering       (recovering),
    .cpl_busy         (cpl_busy),
    .cpl_hold         (cpl_hold),
    .scan_read_valid  (scan_read_valid),
    .scan_read_row    (scan_read_row),
    .scan_read_data   (scan_read_data),
    .scan_state_row   (scan_state_row),
    .scan_state       (scan_state),
    .scan_update_valid(scan_update_valid),
    .scan_update_row  (scan_update_row),
    .scan_update_mask (scan_update_mask),
    .scan_update_state(scan_update_state),
    .lane_valid       (lane_valid),
    .lane_head        (lane_head),
    .lane_pop         (lane_pop),
    .poison_done_valid(poison_done_valid),
    .poison_done_host (poison_done_host)
  );

  // Merger

  hiu_merger u_merger (
    .clk               (core_clock),
    .rst               (core_rst),
    .cxl_s2m_ndr_valid (cxl_s2m_ndr_valid),
    .cxl_s2m_ndr_ready (cxl_s2m_ndr_ready),
    .cxl_s2m_ndr_host  (cxl_s2m_ndr_host),
    .cxl_s2m_ndr_opcode(cxl_s2m_ndr_opcode),
    .cxl_s2m_ndr_tag   (cxl_s2m_ndr_tag),
    .cxl_s2m_ndr_poison(cxl_s2m_ndr_poison),
    .cxl_s2m_drs_valid (cxl_s2m_drs_valid),
    .cxl_s2m_drs_ready (cxl_s2m_drs_ready),
    .cxl_s2m_drs_host  (cxl_s2m_drs_host),
    .cxl_s2m_drs_opcode(cxl_s2m_drs_opcode),
    .cxl_s2m_drs_tag   (cxl_s2m_drs_tag),
    .cxl_s2m_drs_poison(cxl_s2m_drs_poison),
    .cxl_s2m_drs_index (cxl_s2m_drs_index),
    .cxl_s2m_drs_nodata(cxl_s2m_drs_nodata),
    .lane_valid        (lane_valid),
    .lane_head         (lane_head),
    .lane_pop          (lane_pop),
    .poison_done_valid (poison_done_valid),
    .poison_done_host  (poison_done_host),
    .cpl_ndr_valid     (cpl_ndr_valid),
    .cpl_ndr_host      (cpl_ndr_host),
    .cpl_ndr_tag       (cpl_ndr_tag),
    .cpl_ndr_poison    (cpl_ndr_poison),
    .cpl_ndr_index     (cpl_ndr_index),
    .cpl_ndr_take      (cpl_ndr_take),
    .cpl_drs_valid     (cpl_drs_valid),
    .cpl_drs_host      (cpl_drs_host),
    .cpl_drs_tag       (cpl_drs_tag),
    .cpl_drs_poison    (cpl_drs_poison),
    .cpl_drs_nodata    (cpl_drs_nodata),
    .cpl_drs_index     (cpl_drs_index),
    .cpl_drs_take      (cpl_drs_take),
    .reject_valid      (reject_valid),
    .reject_host       (reject_host),
    .reject_read       (reject_read),
    .reject_tag        (reject_tag),
    .reject_count      (reject_count),
    .ndr_free_valid    (ndr_free_valid),
    .ndr_free_index    (ndr_free_index),
    .drs_free_valid    (drs_free_valid),
    .drs_free_index    (drs_free_index)
  );


  // Header queue
  logic        read_enable;
  logic        read_fire;
  logic [63:0] read_word;

  hiu_header_queue u_header_queue (
    .clk_core        (core_clock),
    .core_stop       (core_stop),
    .core_pointer_rst(core_pointer_rst),
    .write_valid     (queue_write_valid),
    .write_host      (queue_write_host),
    .write_word      (queue_write_word),
    .queue_count     (queue_count),
    .clk_mem         (mem_clock),
    .mem_stop        (mem_stop),
    .mem_pointer_rst (mem_pointer_rst),
    .read_enable     (read_enable),
    .read_fire       (read_fire),
    .read_word       (read_word)
  );

  // Write buffer
  logic              line_read_valid;
  logic [LINE_W-1:0] line_read_line;
  logic [511:0]      line_data;
  logic              return_valid;
  logic [LINE_W-1:0] return_line;
  logic [2:0]        return_host;
  logic              return_room;

  hiu_write_buffer u_write_buffer (
    .clk_core        (core_clock),
    .core_pointer_rst(core_pointer_rst),
    .alloc_valid     (line_alloc_valid),
    .alloc_host      (line_alloc_host),
    .alloc_data      (line_alloc_data),
    .alloc_line      (line_alloc_line),
    .line_count      (line_count),
    .clk_mem         (mem_clock),
    .mem_stop        (mem_stop),
    .mem_pointer_rst (mem_pointer_rst),
    .read_valid      (line_read_valid),
    .read_line       (line_read_line),
    .read_data       (line_data),
    .return_valid    (return_valid),
    .return_line     (return_line),
    .return_host     (return_host),
    .return_room     (return_room)
  );

  // Memory issue
  logic               discard_valid;
  logic [INDEX_W-1:0] discard_index;
  logic               discard_room;
  logic               cpl_transfer;
  logic               stale;

  hiu_mem_issue u_mem_issue (
    .clk            (mem_clock),
    .rst            (mem_rst),
    .stop           (mem_stop),
    .pointer_rst    (mem_pointer_rst),
    .core_reset     (core_rst_mem),
    .read_enable    (read_enable),
    .read_fire      (read_fire),
    .read_word      (read_word),
    .isolated_sync  (isolated_mem),
    .memory_error   (memory_error_mem),
    .line_read_valid(line_read_valid),
    .line_read_line (line_read_line),
    .line_data      (line_data),
    .return_valid   (return_valid),
    .return_line    (return_line),
    .return_host    (return_host),
    .return_room    (return_room),
    .discard_valid  (discard_valid),
    .discard_index  (discard_index),
    .discard_room   (discard_room),
    .cpl_transfer   (cpl_transfer),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_opcode (mem_req_opcode),
    .mem_req_addr   (mem_req_addr),
    .mem_req_index  (mem_req_index),
    .mem_req_data   (mem_req_data),
    .stale          (stale),
    .mem_up         (mem_up)
  );

  // Completion crossing
  logic cpl_input_idle;

  hiu_completion_cross u_completion_cross (
    .clk_mem         (mem_clock),
    .mem_rst         (mem_rst),
    .core_reset_mem  (core_rst_mem),
    .mem_pointer_rst (core_rst_mem_delay[3]),
    .stale           (stale),
    .mem_cpl_valid   (mem_cpl_valid),
    .mem_cpl_ready   (mem_cpl_ready),
    .mem_cpl_index   (mem_cpl_index),
    .mem_cpl_error   (mem_cpl_error),
    .cpl_transfer    (cpl_transfer),
    .discard_valid   (discard_valid),
    .discard_index   (discard_index),
    .discard_room    (discard_room),
    .isolated_mem    (isolated_mem),
    .memory_error_mem(memory_error_mem),
    .clk_core        (core_clock),
    .core_rst        (core_rst),
    .core_pointer_rst(core_rst_delay[3]),
    .input_idle      (cpl_input_idle),
    .head_valid      (cpl_available),
    .head_index      (cpl_index),
    .head_error      (cpl_error),
    .head_discard    (cpl_discard),
    .head_pop        (cpl_pop)
  );

endmodule
