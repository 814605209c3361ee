// Outstanding request tracker

module hiu_tracker
  import hiu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Free entry of the host in C1, and allocation in C2
  input  logic [2:0]               pick_host,
  input  logic                     pick_exclude,
  output logic [5:0]               pick_slot,
  input  logic                     alloc_valid,
  input  logic [INDEX_W-1:0]       alloc_index,
  input  logic [63:0]              alloc_word,

  // Row access of the walk and the flush
  input  logic                     scan_read_valid,
  input  logic [6:0]               scan_read_row,
  output logic [255:0]             scan_read_data,
  input  logic [6:0]               scan_state_row,
  output logic [7:0]               scan_state,
  input  logic                     scan_update_valid,
  input  logic [6:0]               scan_update_row,
  input  logic [3:0]               scan_update_mask,
  input  logic [7:0]               scan_update_state,

  // Head of the completion crossing
  input  logic                     cpl_hold,
  input  logic                     cpl_available,
  input  logic [INDEX_W-1:0]       cpl_index,
  input  logic                     cpl_error,
  input  logic                     cpl_discard,
  output logic                     cpl_pop,
  output logic                     cpl_busy,

  // Completion headers toward the merger
  output logic                     ndr_valid,
  output logic [2:0]               ndr_host,
  output logic [TAG_W-1:0]         ndr_tag,
  output logic                     ndr_poison,
  output logic [INDEX_W-1:0]       ndr_index,
  input  logic                     ndr_take,
  output logic                     drs_valid,
  output logic [2:0]               drs_host,
  output logic [TAG_W-1:0]         drs_tag,
  output logic                     drs_poison,
  output logic                     drs_nodata,
  output logic [INDEX_W-1:0]       drs_index,
  input  logic                     drs_take,

  // Memory error log
  output logic                     log_memerr_valid,
  output logic [2:0]               log_memerr_host,
  output logic [TAG_W-1:0]         log_memerr_tag,
  output logic [39:0]              log_memerr_addr,

  // Headers transferred at the west port
  input  logic                     ndr_free_valid,
  input  logic [INDEX_W-1:0]       ndr_free_index,
  input  logic                     drs_free_valid,
  input  logic [INDEX_W-1:0]       drs_free_index,

  output logic [HOSTS*7-1:0]       host_open
);

  localparam int ENTRIES = 512;

  logic [1:0]   entry_state [ENTRIES];
  logic [ENTRIES-1:0] entry_free;

  // Lookup stage
  logic                lookup_valid;
  logic [INDEX_W-1:0]  lookup_index;
  logic                lookup_error;
  logic                lookup_discard;
  logic                lookup_update;
  logic [1:0]          lookup_state;
  logic                lookup_ndr;
  logic                lookup_drs;
  logic                lookup_poison;
  logic                lookup_nodata;
  logic [57:0]         lookup_word;
  logic [1:0]          lookup_entry;

  // Bank ports
  logic [3:0]          bank_wen;
  logic [3:0]          bank_ren;
  logic [6:0]          bank_raddr;
  logic [63:0]         bank_rdata [4];

  // Completion header queues
  logic [1:0]          ndr_count;
  logic [1:0]          drs_count;

  // Find the first free entry of every host, passing over the one that C2 may take now.
  // The last pick is kept here as a one-hot word, because C2 holds exactly that entry.
  logic [5:0]  host_pick [HOSTS];
  logic [63:0] host_first [HOSTS];
  logic [63:0] picked_onehot;
  logic [2:0]  picked_host;

  for (genvar host = 0; host < HOSTS; host++) begin : g_pick
    always_comb begin
      logic [63:0] host_free;
      logic        seen;
      host_free = entry_free[host*64 +: 64];
      if (pick_exclude && picked_host == host[2:0]) begin
        host_free = host_free & ~picked_onehot;
      end
      seen = 1'b0;
      host_pick[host] = 6'd0;
      for (int slot = 0; slot < 64; slot++) begin
        host_first[host][slot] = host_free[slot] & ~seen;
        if (host_first[host][slot]) begin
          host_pick[host] = slot[5:0];
        end
        seen = seen | host_free[slot];
      end
    end
  end

  assign pick_slot = host_pick[pick_host];

  always_ff @(posedge clk) begin
    picked_onehot <= host_first[pick_host];
    picked_host <= pick_host;
  end

  // Drive the bank ports
  assign cpl_pop = cpl_available
                 & ~cpl_hold
                 & ~scan_read_valid
                 & ({1'b0, ndr_count} + {2'b0, lookup_valid} - {2'b0, ndr_take} <= 3'd1)
                 & ({1'b0, drs_count} + {2'b0, lookup_valid} - {2'b0, drs_take} <= 3'd1);
  assign bank_raddr = scan_read_valid ? scan_read_row : cpl_index[8:2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_wen[bank] = alloc_valid & (alloc_index[1:0] == bank[1:0]);
    assign bank_ren[bank] = scan_read_valid | (cpl_pop & (cpl_index[1:0] == bank[1:0]));

    hiu_sram_128x64 u_ram (
      .wclk (clk),
      .wen  (bank_wen[bank]),
      .waddr(alloc_index[8:2]),
      .wdata(alloc_word),
      .rclk (clk),
      .ren  (bank_ren[bank]),
      .raddr(bank_raddr),
      .rdata(bank_rdata[bank])
    );

    assign scan_read_data[bank*64 +: 64] = bank_rdata[bank];
    assign scan_state[bank*2 +: 2] = entry_state[{scan_state_row, bank[1:0]}];
  end

  // Register the popped completion
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= cpl_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_pop) begin
      lookup_index <= cpl_index;
      lookup_error <= cpl_error;
      lookup_discard <= cpl_discard;
    end
  end

  // Decide the completion against the entry state
  assign lookup_word = bank_rdata[lookup_index[1:0]][57:0];
  assign lookup_entry = entry_state[lookup_index];

  always_comb begin
    lookup_update = 1'b0;
    lookup_state = lookup_entry;
    lookup_ndr = 1'b0;
    lookup_drs = 1'b0;
    lookup_poison = 1'b1;
    lookup_nodata = lookup_discard;
    if (lookup_valid) begin
      if (lookup_entry == ENTRY_OPEN) begin
        lookup_update = 1'b1;
        lookup_state = ENTRY_RESPONDING;
        lookup_poison = lookup_discard | lookup_error;
        lookup_drs = (lookup_word[57:56] == KIND_READ);
        lookup_ndr = (lookup_word[57:56] != KIND_READ);
      end else if (lookup_entry == ENTRY_POISONED) begin
        lookup_update = 1'b1;
        if (lookup_word[57:56] == KIND_READ) begin
          lookup_state = ENTRY_RESPONDING;
          lookup_drs = 1'b1;
        end else begin
          lookup_state = ENTRY_FREE;
        end
      end
    end
  end

  // Log a memory error with the entry's tag and address
  always_ff @(posedge clk) begin
    if (rst) begin
      log_memerr_valid <= 1'b0;
    end else begin
      log_memerr_valid <= lookup_valid & lookup_error & ~lookup_discard;
    end
  end

  always_ff @(posedge clk) begin
    log_memerr_host <= lookup_index[8:6];
    log_memerr_tag <= lookup_word[15:0];
    log_memerr_addr <= lookup_word[55:16];
  end

  // Queue the NDR of a completion
  logic [INDEX_W+TAG_W+3:0] ndr_entry [2];
  logic [INDEX_W+TAG_W+3:0] ndr_push_entry;

  assign ndr_push_entry = {lookup_index[8:6], lookup_word[15:0], lookup_poison, lookup_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_count <= 2'd0;
    end else begin
      ndr_count <= ndr_count + {1'b0, lookup_ndr} - {1'b0, ndr_take};
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_take) begin
      ndr_entry[0] <= ndr_entry[1];
    end
    if (lookup_ndr) begin
      if (ndr_count == 2'd0 || (ndr_count == 2'd1 && ndr_take)) begin
        ndr_entry[0] <= ndr_push_entry;
      end else begin
        ndr_entry[1] <= ndr_push_entry;
      end
    end
  end

  assign ndr_valid = (ndr_count != 2'd0);
  assign {ndr_host, ndr_tag, ndr_poison, ndr_index} = ndr_entry[0];

  // Queue the DRS of a completion
  logic [INDEX_W+TAG_W+4:0] drs_entry [2];
  logic [INDEX_W+TAG_W+4:0] drs_push_entry;

  assign drs_push_entry = {lookup_index[8:6], lookup_word[15:0], lookup_poison, lookup_nodata, lookup_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_count <= 2'd0;
    end else begin
      drs_count <= drs_count + {1'b0, lookup_drs} - {1'b0, drs_take};
    end
  end

  always_ff @(posedge clk) begin
    if (drs_take) begin
      drs_entry[0] <= drs_entry[1];
    end
    if (lookup_drs) begin
      if (drs_count == 2'd0 || (drs_count == 2'd1 && drs_take)) begin
        drs_entry[0] <= drs_push_entry;
      end else begin
        drs_entry[1] <= drs_push_entry;
      end
    end
  end

  assign drs_valid = (drs_count != 2'd0);
  assign {drs_host, drs_tag, drs_poison, drs_nodata, drs_index} = drs_entry[0];

  assign cpl_busy = lookup_valid;

  // Update the entry states
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [1:0] next_state;

    always_comb begin
      next_state = entry_state[index];
      if ((ndr_free_valid && ndr_free_index == index[8:0])
          || (drs_free_valid && drs_free_index == index[8:0])) begin
        next_state = ENTRY_FREE;
      end
      if (scan_update_valid && scan_update_row == index[8:2] && scan_update_mask[index % 4]) begin
        next_state = scan_update_state[(index % 4)*2 +: 2];
      end
      if (lookup_update && lookup_index == index[8:0]) begin
        next_state = lookup_state;
      end
      if (alloc_valid && alloc_index == index[8:0]) begin
        next_state = ENTRY_OPEN;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_state[index] <= ENTRY_FREE;
      end else begin
        entry_state[index] <= next_state;
      end
    end

    assign entry_free[index] = (entry_state[index] == ENTRY_FREE);
  end

  // Count the entries of each host that are not free
  logic [2:0] scan_frees;

  always_comb begin
    scan_frees = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (scan_update_mask[bank] && scan_update_state[bank*2 +: 2] == ENTRY_FREE) begin
        scan_frees = scan_frees + 3'd1;
      end
    end
  end

  // Count silent frees one cycle late, which keeps the decisions off the counters' path
  logic       lookup_freed;
  logic [2:0] lookup_freed_host;
  logic [2:0] scan_freed;
  logic [2:0] scan_freed_host;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_freed <= 1'b0;
      scan_freed <= 3'd0;
    end else begin
      lookup_freed <= lookup_update & (lookup_state == ENTRY_FREE);
      scan_freed <= scan_update_valid ? scan_frees : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    lookup_freed_host <= lookup_index[8:6];
    scan_freed_host <= scan_update_row[6:4];
  end

  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    logic [6:0] open_count;
    logic [2:0] release_count;

    always_comb begin
      release_count = 3'd0;
      if (ndr_free_valid && ndr_free_index[8:6] == host[2:0]) begin
        release_count = release_count + 3'd1;
      end
      if (drs_free_valid && drs_free_index[8:6] == host[2:0]) begin
        release_count = release_count + 3'd1;
      end
      if (lookup_freed && lookup_freed_host == host[2:0]) begin
        release_count = release_count + 3'd1;
      end
      if (scan_freed_host == host[2:0]) begin
        release_count = release_count + scan_freed;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        open_count <= 7'd0;
      end else begin
        open_count <= open_count + {6'd0, alloc_valid && alloc_index[8:6] == host[2:0]} - {4'd0, release_count};
      end
    end

    assign host_open[host*7 +: 7] = open_count;

    // Never exceed the host's 64 entries
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (open_count <= 7'd64);
      end
    end
  end

  // Allocate only a free entry
  always_ff @(posedge clk) begin
    if (!rst && alloc_valid) begin
      assert (entry_free[alloc_index]);
    end
  end

endmodule
