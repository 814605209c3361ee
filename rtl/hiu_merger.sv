// Completion merger

module hiu_merger
  import hiu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // S2M NDR port
  output logic                    cxl_s2m_ndr_valid,
  input  logic                    cxl_s2m_ndr_ready,
  output logic [2:0]              cxl_s2m_ndr_host,
  output logic [2:0]              cxl_s2m_ndr_opcode,
  output logic [TAG_W-1:0]        cxl_s2m_ndr_tag,
  output logic                    cxl_s2m_ndr_poison,

  // S2M DRS port
  output logic                    cxl_s2m_drs_valid,
  input  logic                    cxl_s2m_drs_ready,
  output logic [2:0]              cxl_s2m_drs_host,
  output logic [2:0]              cxl_s2m_drs_opcode,
  output logic [TAG_W-1:0]        cxl_s2m_drs_tag,
  output logic                    cxl_s2m_drs_poison,
  output logic [INDEX_W-1:0]      cxl_s2m_drs_index,
  output logic                    cxl_s2m_drs_nodata,

  // Poison queue
  input  logic [3:0]              lane_valid,
  input  logic [4*30-1:0]         lane_head,
  output logic [3:0]              lane_pop,
  output logic [1:0]              poison_done_valid,
  output logic [5:0]              poison_done_host,

  // Completion headers
  input  logic                    cpl_ndr_valid,
  input  logic [2:0]              cpl_ndr_host,
  input  logic [TAG_W-1:0]        cpl_ndr_tag,
  input  logic                    cpl_ndr_poison,
  input  logic [INDEX_W-1:0]      cpl_ndr_index,
  output logic                    cpl_ndr_take,
  input  logic                    cpl_drs_valid,
  input  logic [2:0]              cpl_drs_host,
  input  logic [TAG_W-1:0]        cpl_drs_tag,
  input  logic                    cpl_drs_poison,
  input  logic                    cpl_drs_nodata,
  input  logic [INDEX_W-1:0]      cpl_drs_index,
  output logic                    cpl_drs_take,

  // Rejected requests
  input  logic                    reject_valid,
  input  logic [2:0]              reject_host,
  input  logic                    reject_read,
  input  logic [TAG_W-1:0]        reject_tag,
  output logic [HOSTS*3-1:0]      reject_count,

  // Entries freed by a transfer
  output logic                    ndr_free_valid,
  output logic [INDEX_W-1:0]      ndr_free_index,
  output logic                    drs_free_valid,
  output logic [INDEX_W-1:0]      drs_free_index
);

  localparam logic [1:0] SOURCE_COMPLETION = 2'd0;
  localparam logic [1:0] SOURCE_POISON = 2'd1;
  localparam logic [1:0] SOURCE_REJECT = 2'd2;

  // Header as held in the output buffers: source, free, index, nodata, poison, tag, host
  localparam int HEADER_W = 2 + 1 + INDEX_W + 1 + 1 + TAG_W + 3;

  // Round-robin pick among eight requesters
  function automatic logic [2:0] pick_next(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] choice;
    logic       found;
    choice = last;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      logic [2:0] candidate;
      candidate = last + step[2:0];
      if (!found && request[candidate]) begin
        choice = candidate;
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  // Rejection queue, four entries per host
  logic [HOSTS-1:0]   reject_head_valid;
  logic [HOSTS-1:0]   reject_head_read;
  logic [TAG_W-1:0]   reject_head_tag [HOSTS];
  logic [HOSTS-1:0]   reject_pop;
  logic [HOSTS-1:0]   reject_ndr_request;
  logic [HOSTS-1:0]   reject_drs_request;
  logic [2:0]         reject_ndr_last;
  logic [2:0]         reject_drs_last;
  logic [2:0]         reject_ndr_host;
  logic [2:0]         reject_drs_host;
  logic [1:0]         reject_done;
  logic [5:0]         reject_done_host;

  for (genvar host = 0; host < HOSTS; host++) begin : g_reject
    logic [TAG_W:0] storage [4];
    logic [1:0]     write_pointer;
    logic [1:0]     read_pointer;
    logic [2:0]     stored;
    logic [2:0]     count;
    logic           push;
    logic [1:0]     returned;

    assign push = reject_valid & (reject_host == host[2:0]);

    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_pointer] <= {reject_read, reject_tag};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        stored <= 3'd0;
      end else begin
        write_pointer <= write_pointer + {1'b0, push};
        read_pointer <= read_pointer + {1'b0, reject_pop[host]};
        stored <= stored + {2'd0, push} - {2'd0, reject_pop[host]};
      end
    end

    assign reject_head_valid[host] = (stored != 3'd0);
    assign {reject_head_read[host], reject_head_tag[host]} = storage[read_pointer];

    // Hold a credit until the header has transferred
    always_comb begin
      returned = 2'd0;
      for (int port = 0; port < 2; port++) begin
        if (reject_done[port] && reject_done_host[port*3 +: 3] == host[2:0]) begin
          returned = returned + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
      end else begin
        count <= count + {2'd0, push} - {1'b0, returned};
      end
    end

    assign reject_count[host*3 +: 3] = count;

    // Never take more than four rejections of one host
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push && stored == 3'd4));
        assert (count <= 3'd4);
      end
    end
  end

  assign reject_ndr_request = reject_head_valid & ~reject_head_read;
  assign reject_drs_request = reject_head_valid & reject_head_read;
  assign reject_ndr_host = pick_next(reject_ndr_request, reject_ndr_last);
  assign reject_drs_host = pick_next(reject_drs_request, reject_drs_last);

  // Split the poison lanes by port
  logic [3:0] lane_ndr;
  logic [3:0] lane_drs;
  logic [1:0] lane_ndr_pick;
  logic [1:0] lane_drs_pick;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_ndr[lane] = lane_valid[lane] & ~lane_head[lane*30 + 29];
      lane_drs[lane] = lane_valid[lane] & lane_head[lane*30 + 29];
    end
    lane_ndr_pick = 2'd0;
    lane_drs_pick = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_ndr[lane]) begin
        lane_ndr_pick = lane[1:0];
      end
      if (lane_drs[lane]) begin
        lane_drs_pick = lane[1:0];
      end
    end
  end

  // Choose the next NDR: poison queue, then completions, then rejections
  logic                ndr_head_valid;
  logic [HEADER_W-1:0] ndr_head;
  logic                ndr_spare_valid;
  logic [HEADER_W-1:0] ndr_spare;
  logic                ndr_push;
  logic [HEADER_W-1:0] ndr_push_header;
  logic [3:0]          ndr_lane_pop;
  logic [HOSTS-1:0]    ndr_reject_pop;

  always_comb begin
    logic [28:0] lane_entry;
    lane_entry = lane_head[lane_ndr_pick*30 +: 29];
    ndr_push = 1'b0;
    ndr_push_header = '0;
    ndr_lane_pop = 4'd0;
    cpl_ndr_take = 1'b0;
    ndr_reject_pop = '0;
    if (!ndr_spare_valid) begin
      if (|lane_ndr) begin
        ndr_push = 1'b1;
        ndr_lane_pop[lane_ndr_pick] = 1'b1;
        ndr_push_header = {SOURCE_POISON, lane_entry[0], lane_entry[9:1], 1'b0, 1'b1,
                           lane_entry[25:10], lane_entry[28:26]};
      end else if (cpl_ndr_valid) begin
        ndr_push = 1'b1;
        cpl_ndr_take = 1'b1;
        ndr_push_header = {SOURCE_COMPLETION, 1'b1, cpl_ndr_index, 1'b0, cpl_ndr_poison,
                           cpl_ndr_tag, cpl_ndr_host};
      end else if (|reject_ndr_request) begin
        ndr_push = 1'b1;
        ndr_reject_pop[reject_ndr_host] = 1'b1;
        ndr_push_header = {SOURCE_REJECT, 1'b0, {INDEX_W{1'b0}}, 1'b0, 1'b1,
                           reject_head_tag[reject_ndr_host], reject_ndr_host};
      end
    end
  end

  // Choose the next DRS in the same order
  logic                drs_head_valid;
  logic [HEADER_W-1:0] drs_head;
  logic                drs_spare_valid;
  logic [HEADER_W-1:0] drs_spare;
  logic                drs_push;
  logic [HEADER_W-1:0] drs_push_header;
  logic                drs_lane_pop;
  logic                drs_reject_pop;

  always_comb begin
    logic [28:0] lane_entry;
    lane_entry = lane_head[lane_drs_pick*30 +: 29];
    drs_push = 1'b0;
    drs_push_header = '0;
    drs_lane_pop = 1'b0;
    cpl_drs_take = 1'b0;
    drs_reject_pop = 1'b0;
    if (!drs_spare_valid) begin
      if (|lane_drs) begin
        drs_push = 1'b1;
        drs_lane_pop = 1'b1;
        drs_push_header = {SOURCE_POISON, lane_entry[0], lane_entry[9:1], 1'b1, 1'b1,
                           lane_entry[25:10], lane_entry[28:26]};
      end else if (cpl_drs_valid) begin
        drs_push = 1'b1;
        cpl_drs_take = 1'b1;
        drs_push_header = {SOURCE_COMPLETION, 1'b1, cpl_drs_index, cpl_drs_nodata, cpl_drs_poison,
                           cpl_drs_tag, cpl_drs_host};
      end else if (|reject_drs_request) begin
        drs_push = 1'b1;
        drs_reject_pop = 1'b1;
        drs_push_header = {SOURCE_REJECT, 1'b0, {INDEX_W{1'b0}}, 1'b1, 1'b1,
                           reject_head_tag[reject_drs_host], reject_drs_host};
      end
    end
  end

  // Combine the pops of both ports
  always_comb begin
    lane_pop = ndr_lane_pop;
    reject_pop = ndr_reject_pop;
    if (drs_lane_pop) begin
      lane_pop[lane_drs_pick] = 1'b1;
    end
    if (drs_reject_pop) begin
      reject_pop[reject_drs_host] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_ndr_last <= 3'd7;
      reject_drs_last <= 3'd7;
    end else begin
      if (|ndr_reject_pop) begin
        reject_ndr_last <= reject_ndr_host;
      end
      if (drs_reject_pop) begin
        reject_drs_last <= reject_drs_host;
      end
    end
  end

  // Load the NDR output buffer
  logic ndr_transfer;

  assign ndr_transfer = ndr_head_valid & cxl_s2m_ndr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_head_valid <= 1'b0;
      ndr_spare_valid <= 1'b0;
    end else if (ndr_transfer) begin
      ndr_head_valid <= ndr_spare_valid | ndr_push;
      ndr_spare_valid <= 1'b0;
    end else begin
      ndr_head_valid <= ndr_head_valid | ndr_push;
      ndr_spare_valid <= ndr_spare_valid | (ndr_head_valid & ndr_push);
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_transfer) begin
      ndr_head <= ndr_spare_valid ? ndr_spare : ndr_push_header;
    end else if (!ndr_head_valid) begin
      ndr_head <= ndr_push_header;
    end
    if (ndr_head_valid && !ndr_transfer && ndr_push) begin
      ndr_spare <= ndr_push_header;
    end
  end

  assign cxl_s2m_ndr_valid = ndr_head_valid;
  assign cxl_s2m_ndr_host = ndr_head[2:0];
  assign cxl_s2m_ndr_tag = ndr_head[TAG_W+2:3];
  assign cxl_s2m_ndr_poison = ndr_head[TAG_W+3];
  assign cxl_s2m_ndr_opcode = 3'd0;

  // Load the DRS output buffer
  logic drs_transfer;

  assign drs_transfer = drs_head_valid & cxl_s2m_drs_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_head_valid <= 1'b0;
      drs_spare_valid <= 1'b0;
    end else if (drs_transfer) begin
      drs_head_valid <= drs_spare_valid | drs_push;
      drs_spare_valid <= 1'b0;
    end else begin
      drs_head_valid <= drs_head_valid | drs_push;
      drs_spare_valid <= drs_spare_valid | (drs_head_valid & drs_push);
    end
  end

  always_ff @(posedge clk) begin
    if (drs_transfer) begin
      drs_head <= drs_spare_valid ? drs_spare : drs_push_header;
    end else if (!drs_head_valid) begin
      drs_head <= drs_push_header;
    end
    if (drs_head_valid && !drs_transfer && drs_push) begin
      drs_spare <= drs_push_header;
    end
  end

  assign cxl_s2m_drs_valid = drs_head_valid;
  assign cxl_s2m_drs_host = drs_head[2:0];
  assign cxl_s2m_drs_tag = drs_head[TAG_W+2:3];
  assign cxl_s2m_drs_poison = drs_head[TAG_W+3];
  assign cxl_s2m_drs_nodata = drs_head[TAG_W+4];
  assign cxl_s2m_drs_index = drs_head[TAG_W+4+INDEX_W:TAG_W+5];
  assign cxl_s2m_drs_opcode = 3'd0;

  // Report every transfer one cycle later
  logic                ndr_done;
  logic [HEADER_W-1:0] ndr_done_header;
  logic                drs_done;
  logic [HEADER_W-1:0] drs_done_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_done <= 1'b0;
      drs_done <= 1'b0;
    end else begin
      ndr_done <= ndr_transfer;
      drs_done <= drs_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_transfer) begin
      ndr_done_header <= ndr_head;
    end
    if (drs_transfer) begin
      drs_done_header <= drs_head;
    end
  end

  assign ndr_free_valid = ndr_done & ndr_done_header[HEADER_W-3];
  assign ndr_free_index = ndr_done_header[HEADER_W-4 -: INDEX_W];
  assign drs_free_valid = drs_done & drs_done_header[HEADER_W-3];
  assign drs_free_index = drs_done_header[HEADER_W-4 -: INDEX_W];

  assign poison_done_valid[0] = ndr_done & (ndr_done_header[HEADER_W-1 -: 2] == SOURCE_POISON);
  assign poison_done_valid[1] = drs_done & (drs_done_header[HEADER_W-1 -: 2] == SOURCE_POISON);
  assign poison_done_host = {drs_done_header[2:0], ndr_done_header[2:0]};

  assign reject_done[0] = ndr_done & (ndr_done_header[HEADER_W-1 -: 2] == SOURCE_REJECT);
  assign reject_done[1] = drs_done & (drs_done_header[HEADER_W-1 -: 2] == SOURCE_REJECT);
  assign reject_done_host = {drs_done_header[2:0], ndr_done_header[2:0]};

endmodule
