// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_PCLK_CYCLES = 8;
  localparam int APB_TIMEOUT = 16;

  // West edge
  logic         clk_core;
  logic         rst_core_n;
  logic         cxl_m2s_req_valid;
  logic [7:0]   cxl_m2s_req_ready;
  logic [2:0]   cxl_m2s_req_host;
  logic [3:0]   cxl_m2s_req_opcode;
  logic [15:0]  cxl_m2s_req_tag;
  logic [45:0]  cxl_m2s_req_addr;
  logic         cxl_m2s_rwd_valid;
  logic [7:0]   cxl_m2s_rwd_ready;
  logic [2:0]   cxl_m2s_rwd_host;
  logic [3:0]   cxl_m2s_rwd_opcode;
  logic [15:0]  cxl_m2s_rwd_tag;
  logic [45:0]  cxl_m2s_rwd_addr;
  logic [511:0] cxl_m2s_rwd_data;
  logic         cxl_m2s_rwd_poison;
  logic         cxl_s2m_ndr_valid;
  logic         cxl_s2m_ndr_ready;
  logic [2:0]   cxl_s2m_ndr_host;
  logic [2:0]   cxl_s2m_ndr_opcode;
  logic [15:0]  cxl_s2m_ndr_tag;
  logic         cxl_s2m_ndr_poison;
  logic         cxl_s2m_drs_valid;
  logic         cxl_s2m_drs_ready;
  logic [2:0]   cxl_s2m_drs_host;
  logic [2:0]   cxl_s2m_drs_opcode;
  logic [15:0]  cxl_s2m_drs_tag;
  logic         cxl_s2m_drs_poison;
  logic [8:0]   cxl_s2m_drs_index;
  logic         cxl_s2m_drs_nodata;
  logic         cxl_viral_valid;
  logic [2:0]   cxl_viral_host;

  // East edge
  logic         clk_mem;
  logic         rst_mem_n;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [1:0]   mem_req_opcode;
  logic [45:0]  mem_req_addr;
  logic [8:0]   mem_req_index;
  logic [511:0] mem_req_data;
  logic         mem_cpl_valid;
  logic         mem_cpl_ready;
  logic [8:0]   mem_cpl_index;
  logic         mem_cpl_error;

  // North edge
  logic         pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // South edge
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hiu dut (.*);

  int  passed;
  int  failed;
  bit  checking;
  int  check_cycles;

  // ID, CONFIG, IRQ_STATUS, LOG_STATUS and HOST_STATE of host 0
  logic [11:0] read_addresses [5] = '{12'h000, 12'h004, 12'h010, 12'h020, 12'h100};

  // First unknown sample of each control output
  typedef enum int {
    REQ_READY, RWD_READY, NDR_VALID, DRS_VALID, MEM_REQ_VALID, MEM_CPL_READY, APB_PREADY, APB_PSLVERR, IRQ, SCAN_OUT,
    CONTROL_COUNT
  } control_t;

  string   control_name [CONTROL_COUNT] = '{
    "cxl_m2s_req_ready", "cxl_m2s_rwd_ready", "cxl_s2m_ndr_valid", "cxl_s2m_drs_valid", "mem_req_valid",
    "mem_cpl_ready", "apb_pready", "apb_pslverr", "irq", "scan_out"
  };
  int      control_samples [CONTROL_COUNT];
  int      control_unknown [CONTROL_COUNT];
  realtime control_first_time [CONTROL_COUNT];
  string   control_first_value [CONTROL_COUNT];

  function automatic void sample(control_t index, logic [7:0] value, int width);
    logic [7:0] mask = 8'hff >> (8 - width);
    control_samples[index]++;
    if ($isunknown(value & mask)) begin
      if (control_unknown[index] == 0) begin
        control_first_time[index] = $realtime;
        control_first_value[index] = $sformatf("%0b", value & mask);
      end
      control_unknown[index]++;
    end
  endfunction

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    clk_mem = 1'b0;
    forever #0.625 clk_mem = ~clk_mem;
  end

  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  // Sample each control output on the falling edge of its own clock
  always @(negedge clk_core) begin
    if (checking) begin
      sample(REQ_READY, cxl_m2s_req_ready, 8);
      sample(RWD_READY, cxl_m2s_rwd_ready, 8);
      sample(NDR_VALID, cxl_s2m_ndr_valid, 1);
      sample(DRS_VALID, cxl_s2m_drs_valid, 1);
      sample(SCAN_OUT, scan_out, 8);
    end
  end

  always @(negedge clk_mem) begin
    if (checking) begin
      sample(MEM_REQ_VALID, mem_req_valid, 1);
      sample(MEM_CPL_READY, mem_cpl_ready, 1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(APB_PREADY, apb_pready, 1);
      sample(APB_PSLVERR, apb_pslverr, 1);
      sample(IRQ, irq, 1);
    end
  end

  // Report the unknown bits of a data output
  function automatic void report_data(string name, logic [511:0] value, int width);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) unknown++;
    end
    if (unknown > 0) $display("note: data output %s has %0d of %0d bits unknown", name, unknown, width);
  endfunction

  // Read one register and wait for apb_pready
  task automatic apb_read(logic [11:0] address);
    int waited = 0;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      #0.1;
      waited++;
    end while (apb_pready !== 1'b1 && !$isunknown(apb_pready) && waited < APB_TIMEOUT);
    if (apb_pready === 1'b1 && !$isunknown(apb_pslverr)) begin
      passed++;
      $display("PASS: read of 0x%03h done after %0d pclk cycles, pslverr %b, prdata %h", address, waited,
               apb_pslverr, apb_prdata);
    end else begin
      failed++;
      $display("FAIL: read of 0x%03h, pready %b and pslverr %b after %0d pclk cycles", address, apb_pready,
               apb_pslverr, waited);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Drive every input to a known value and hold the resets
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    apb_presetn = 1'b0;
    cxl_m2s_req_valid = 1'b0;
    cxl_m2s_req_host = $urandom;
    cxl_m2s_req_opcode = $urandom;
    cxl_m2s_req_tag = $urandom;
    cxl_m2s_req_addr = {$urandom, $urandom};
    cxl_m2s_rwd_valid = 1'b0;
    cxl_m2s_rwd_host = $urandom;
    cxl_m2s_rwd_opcode = $urandom;
    cxl_m2s_rwd_tag = $urandom;
    cxl_m2s_rwd_addr = {$urandom, $urandom};
    for (int word = 0; word < 16; word++) cxl_m2s_rwd_data[32 * word +: 32] = $urandom;
    cxl_m2s_rwd_poison = 1'b0;
    cxl_s2m_ndr_ready = 1'b1;
    cxl_s2m_drs_ready = 1'b1;
    cxl_viral_valid = 1'b0;
    cxl_viral_host = $urandom;
    mem_req_ready = 1'b1;
    mem_cpl_valid = 1'b0;
    mem_cpl_index = $urandom;
    mem_cpl_error = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = $urandom;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", check_cycles)) check_cycles = 3000;

    $display("Resets asserted for %0d pclk cycles", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    // Release each reset on a falling edge of its own clock
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_mem);
        rst_mem_n = 1'b1;
      end
      begin
        @(negedge pclk);
        apb_presetn = 1'b1;
      end
    join
    $display("Resets released at %.3f ns, checking control outputs for %0d clk_core cycles", $realtime,
             check_cycles);
    checking = 1'b1;

    // Read a few registers while the outputs are watched
    fork
      begin
        repeat (check_cycles) @(posedge clk_core);
      end
      begin
        repeat (4) @(posedge pclk);
        foreach (read_addresses[index]) apb_read(read_addresses[index]);
      end
    join
    checking = 1'b0;

    // Judge the control outputs
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (control_samples[index] == 0) begin
        failed++;
        $display("FAIL: %s was never sampled", control_name[index]);
      end else if (control_unknown[index] == 0) begin
        passed++;
        $display("PASS: %s known in %0d samples", control_name[index], control_samples[index]);
      end else begin
        failed++;
        $display("FAIL: %s unknown in %0d of %0d samples, first at %.3f ns (%s)", control_name[index],
                 control_unknown[index], control_samples[index], control_first_time[index],
                 control_first_value[index]);
      end
    end

    // Report the data outputs
    report_data("cxl_s2m_ndr_host", cxl_s2m_ndr_host, 3);
    report_data("cxl_s2m_ndr_opcode", cxl_s2m_ndr_opcode, 3);
    report_data("cxl_s2m_ndr_tag", cxl_s2m_ndr_tag, 16);
    report_data("cxl_s2m_ndr_poison", cxl_s2m_ndr_poison, 1);
    report_data("cxl_s2m_drs_host", cxl_s2m_drs_host, 3);
    report_data("cxl_s2m_drs_opcode", cxl_s2m_drs_opcode, 3);
    report_data("cxl_s2m_drs_tag", cxl_s2m_drs_tag, 16);
    report_data("cxl_s2m_drs_poison", cxl_s2m_drs_poison, 1);
    report_data("cxl_s2m_drs_index", cxl_s2m_drs_index, 9);
    report_data("cxl_s2m_drs_nodata", cxl_s2m_drs_nodata, 1);
    report_data("mem_req_opcode", mem_req_opcode, 2);
    report_data("mem_req_addr", mem_req_addr, 46);
    report_data("mem_req_index", mem_req_index, 9);
    report_data("mem_req_data", mem_req_data, 512);
    report_data("apb_prdata", apb_prdata, 32);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
