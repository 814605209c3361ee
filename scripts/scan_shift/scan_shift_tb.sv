// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 10.0;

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

  scan_chain_flops chain_flops ();

  // Chains as the flow wrote them
  string chain_file;
  int    chain_length [CHAINS];
  bit    chain_inverts [CHAINS];
  int    chain_lockups [CHAINS];
  string chain_flop_names [CHAINS][$];
  int    chain_count;
  int    passed;
  int    failed;

  // Shifted and observed bits
  int    cycles;
  bit    pattern [CHAINS][];
  logic  observed [CHAINS][];

  function automatic void fail(string message);
    failed++;
    $display("FAIL: %s", message);
  endfunction

  // Read the chain file
  function automatic bit read_chains();
    int    fd;
    string line;
    int    chain;
    int    position;
    string instance_name;
    string cell_name;
    string domain;
    int    next_position [CHAINS];
    int    row;

    fd = $fopen(chain_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open chain file %s", chain_file));
      return 0;
    end
    chain_count = 0;
    while ($fgets(line, fd) > 0) begin
      row++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#" || line.substr(0, 4) == "chain") continue;
      if ($sscanf(line, "%d %d %s %s %s", chain, position, instance_name, cell_name, domain) != 5) begin
        fail($sformatf("chain file row %0d not understood: %s", row, line));
        $fclose(fd);
        return 0;
      end
      if (chain < 0 || chain >= CHAINS) begin
        fail($sformatf("chain file row %0d names chain %0d, but the block has %0d scan ports", row, chain, CHAINS));
        $fclose(fd);
        return 0;
      end
      if (position != next_position[chain]) begin
        fail($sformatf("chain file row %0d: chain %0d position %0d follows %0d", row, chain, position,
                       next_position[chain] - 1));
        $fclose(fd);
        return 0;
      end
      next_position[chain]++;
      if (cell_name.substr(0, 2) == "SDF") begin
        chain_flop_names[chain].push_back(instance_name);
        chain_length[chain]++;
        chain_inverts[chain] ^= 1'b1;
      end else if (cell_name.substr(0, 2) == "DLL") begin
        chain_lockups[chain]++;
      end else begin
        fail($sformatf("chain file row %0d: %s is neither a scan flop nor a lockup latch", row, cell_name));
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    foreach (next_position[index]) begin
      if (next_position[index] > 0) chain_count++;
    end
    return 1;
  endfunction

  // Look for the observed stream among all patterns
  function automatic string find_source(int chain);
    int minimum = 32;
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 0; lag <= cycles - minimum; lag++) begin
        for (int invert = 0; invert < 2; invert++) begin
          bit match = 1;
          for (int k = lag; k < cycles && match; k++) begin
            match = observed[chain][k] === (pattern[source][k - lag] ^ invert[0]);
          end
          if (match) begin
            return $sformatf("scan_in[%0d] after %0d flops, %s", source, lag,
                             invert ? "inverted" : "not inverted");
          end
        end
      end
    end
    return "no scan input at any length";
  endfunction

  // Clocks
  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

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

  // Toggle every functional input at random times
  task automatic randomize_inputs();
    rst_core_n = $urandom;
    cxl_m2s_req_valid = $urandom;
    cxl_m2s_req_host = $urandom;
    cxl_m2s_req_opcode = $urandom;
    cxl_m2s_req_tag = $urandom;
    cxl_m2s_req_addr = {$urandom, $urandom};
    cxl_m2s_rwd_valid = $urandom;
    cxl_m2s_rwd_host = $urandom;
    cxl_m2s_rwd_opcode = $urandom;
    cxl_m2s_rwd_tag = $urandom;
    cxl_m2s_rwd_addr = {$urandom, $urandom};
    for (int word = 0; word < 16; word++) cxl_m2s_rwd_data[32 * word +: 32] = $urandom;
    cxl_m2s_rwd_poison = $urandom;
    cxl_s2m_ndr_ready = $urandom;
    cxl_s2m_drs_ready = $urandom;
    cxl_viral_valid = $urandom;
    cxl_viral_host = $urandom;
    rst_mem_n = $urandom;
    mem_req_ready = $urandom;
    mem_cpl_valid = $urandom;
    mem_cpl_index = $urandom;
    mem_cpl_error = $urandom;
    apb_presetn = $urandom;
    apb_psel = $urandom;
    apb_penable = $urandom;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  initial begin
    randomize_inputs();
    forever begin
      #($urandom_range(100, 5000) * 1ps);
      randomize_inputs();
    end
  end

  // Shift on falling edges, sample scan_out before the next bit goes in
  initial begin
    int extra;
    int longest;
    int compared;
    int mismatches;
    int unknown;
    int first_wrong;
    logic expected;

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "build/flow/scan_chains.tsv";
    if (!$value$plusargs("extra=%d", extra)) extra = 200;

    // Check the chain file
    $display("Reading chains from %s", chain_file);
    if (!read_chains()) begin
      $display("%0d passed, %0d failed", passed, failed);
      $error("chain file not usable");
      $finish;
    end
    if (chain_count == CHAINS) begin
      passed++;
      $display("PASS: %0d chains in the chain file, one for each scan port", chain_count);
    end else begin
      fail($sformatf("%0d chains in the chain file for %0d scan ports", chain_count, CHAINS));
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d scan flops, %0d lockup latches, %s", chain, chain_length[chain],
               chain_lockups[chain], chain_inverts[chain] ? "inverting" : "not inverting");
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end

    // Draw a pattern longer than the longest chain
    cycles = 2 * longest + extra;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int k = 0; k < cycles; k++) pattern[chain][k] = $urandom;
    end
    $display("Shifting %0d bits through each chain at %.1f ns", cycles, SCAN_PERIOD);

    // Shift
    @(negedge scan_clk);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
      if (k % 500 == 499) $display("  %0d of %0d cycles at %.0f ns", k + 1, cycles, $realtime);
      @(negedge scan_clk);
    end

    // Compare each output with its delayed pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int k = chain_length[chain]; k < cycles; k++) begin
        compared++;
        if ($isunknown(observed[chain][k])) unknown++;
        else if (observed[chain][k] !== (pattern[chain][k - chain_length[chain]] ^ chain_inverts[chain])) mismatches++;
      end
      if (compared > longest && mismatches == 0 && unknown == 0) begin
        passed++;
        $display("PASS: chain %0d, %0d bits out after %0d flops, %s", chain, compared, chain_length[chain],
                 chain_inverts[chain] ? "inverted" : "not inverted");
      end else begin
        fail($sformatf("chain %0d, %0d of %0d bits wrong and %0d unknown; the output matches %s", chain,
                       mismatches, compared, unknown, find_source(chain)));
      end
    end

    // Compare every flop with the bit that the chain file puts there
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_wrong = -1;
      for (int index = 0; index < chain_length[chain]; index++) begin
        expected = pattern[chain][cycles - 1 - index] ^ ((index + 1) % 2);
        if (chain_flops.qn(chain, index) !== expected) begin
          mismatches++;
          if (first_wrong < 0) first_wrong = index;
        end
      end
      if (chain_length[chain] > 0 && mismatches == 0) begin
        passed++;
        $display("PASS: chain %0d, all %0d flops hold their bits in file order", chain, chain_length[chain]);
      end else if (chain_length[chain] == 0) begin
        fail($sformatf("chain %0d has no scan flops in the chain file", chain));
      end else begin
        fail($sformatf("chain %0d, %0d of %0d flops hold the wrong bit, the first is %s", chain, mismatches,
                       chain_length[chain], chain_flop_names[chain][first_wrong]));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift failed");
    $finish;
  end

endmodule
