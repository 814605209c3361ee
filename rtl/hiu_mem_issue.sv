// Memory request issue

module hiu_mem_issue
  import hiu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                stop,
  input  logic                pointer_rst,
  input  logic                core_reset,

  // Header queue
  output logic                read_enable,
  input  logic                read_fire,
  input  logic [63:0]         read_word,

  // Isolation, as seen on the memory clock
  input  logic [HOSTS-1:0]    isolated_sync,
  input  logic [HOSTS-1:0]    memory_error,

  // Write buffer
  output logic                line_read_valid,
  output logic [LINE_W-1:0]   line_read_line,
  input  logic [511:0]        line_data,
  output logic                return_valid,
  output logic [LINE_W-1:0]   return_line,
  output logic [2:0]          return_host,
  input  logic                return_room,

  // Discard notices and completions
  output logic                discard_valid,
  output logic [INDEX_W-1:0]  discard_index,
  input  logic                discard_room,
  input  logic                cpl_transfer,

  // Memory request port
  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output logic [1:0]          mem_req_opcode,
  output logic [ADDR_W-1:0]   mem_req_addr,
  output logic [INDEX_W-1:0]  mem_req_index,
  output logic [511:0]        mem_req_data,

  output logic                stale,
  output logic                mem_up
);

  // Request as held in the output buffer: data, index, address, opcode
  localparam int REQUEST_W = 512 + INDEX_W + ADDR_W + 2;

  // M1, header read from the queue
  logic                m1_valid;
  logic [ADDR_W-1:0]   m1_addr;
  logic [1:0]          m1_opcode;
  logic [INDEX_W-1:0]  m1_index;
  logic [LINE_W-1:0]   m1_line;
  logic                m1_discard;
  logic                m1_write;
  logic                m1_advance;

  // M2, line read from the buffer
  logic                m2_valid;
  logic [ADDR_W-1:0]   m2_addr;
  logic [1:0]          m2_opcode;
  logic [INDEX_W-1:0]  m2_index;
  logic                m2_push;
  logic                m2_free;

  // Output buffer
  logic                head_valid;
  logic                spare_valid;
  logic [REQUEST_W-1:0] head;
  logic [REQUEST_W-1:0] spare;
  logic [REQUEST_W-1:0] push_request;
  logic                transfer;

  assign {m1_line, m1_index, m1_opcode, m1_addr} = read_word;

  // Check isolation against the memory-side copy
  assign m1_discard = isolated_sync[m1_index[8:6]] | memory_error[m1_index[8:6]];
  assign m1_write = (m1_opcode == KIND_WRITE);

  assign m1_advance = m1_valid
                    & m2_free
                    & (~m1_write | return_room)
                    & (~m1_discard | discard_room);

  assign read_enable = ~m1_valid | m1_advance;

  always_ff @(posedge clk) begin
    if (stop) begin
      m1_valid <= 1'b0;
    end else if (read_enable) begin
      m1_valid <= read_fire;
    end
  end

  // Return the line as soon as it is read or discarded
  assign return_valid = m1_advance & m1_write;
  assign return_line = m1_line;
  assign return_host = m1_index[8:6];

  assign discard_valid = m1_advance & m1_discard;
  assign discard_index = m1_index;

  assign line_read_valid = m1_advance & ~m1_discard & m1_write;
  assign line_read_line = m1_line;

  // Load M2 with the issued header
  assign m2_push = m2_valid & ~spare_valid;
  assign m2_free = ~m2_valid | m2_push;

  always_ff @(posedge clk) begin
    if (stop) begin
      m2_valid <= 1'b0;
    end else if (m2_free) begin
      m2_valid <= m1_advance & ~m1_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_free) begin
      m2_addr <= m1_addr;
      m2_opcode <= m1_opcode;
      m2_index <= m1_index;
    end
  end

  // Stall on the registered spare entry, never on mem_req_ready
  assign push_request = {line_data, m2_index, m2_addr, m2_opcode};
  assign transfer = head_valid & mem_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (transfer) begin
      head_valid <= spare_valid | m2_push;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid | m2_push;
      spare_valid <= spare_valid | (head_valid & m2_push);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      head <= spare_valid ? spare : push_request;
    end else if (!head_valid) begin
      head <= push_request;
    end
    if (head_valid && !transfer && m2_push) begin
      spare <= push_request;
    end
  end

  assign mem_req_valid = head_valid;
  assign {mem_req_data, mem_req_index, mem_req_addr, mem_req_opcode} = head;

  // Count requests at memory
  logic [9:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 10'd0;
    end else begin
      outstanding <= outstanding + {9'd0, transfer} - {9'd0, cpl_transfer};
    end
  end

  // Drop completions until every request from before a core reset has returned
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (core_reset) begin
      stale <= 1'b1;
    end else if (outstanding == 10'd0 && !head_valid && !spare_valid) begin
      stale <= 1'b0;
    end
  end

  assign mem_up = ~stop & ~stale & ~pointer_rst;

  // Never return more completions than requests
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cpl_transfer && outstanding == 10'd0 && !transfer));
    end
  end

endmodule
