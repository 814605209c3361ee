// Per-host header queues

module hiu_header_queue
  import hiu_pkg::*;
(
  // Core side
  input  logic                clk_core,
  input  logic                core_stop,
  input  logic                core_pointer_rst,
  input  logic                write_valid,
  input  logic [2:0]          write_host,
  input  logic [63:0]         write_word,
  output logic [HOSTS*5-1:0]  queue_count,

  // Memory side
  input  logic                clk_mem,
  input  logic                mem_stop,
  input  logic                mem_pointer_rst,
  input  logic                read_enable,
  output logic                read_fire,
  output logic [63:0]         read_word
);

  logic [HOSTS-1:0] not_empty;
  logic [2:0]       read_host;
  logic [3:0]       read_slot [HOSTS];
  logic [3:0]       write_slot [HOSTS];
  logic             write_enable;

  assign write_enable = write_valid & ~core_stop;

  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    logic [4:0] write_pointer;
    logic [4:0] write_gray;
    logic [4:0] write_gray_mem;
    logic [4:0] read_pointer;
    logic [4:0] read_gray;
    logic [4:0] read_gray_core;
    logic       write_here;
    logic       read_here;

    // Advance the write pointer on the core clock
    assign write_here = write_enable & (write_host == host[2:0]);

    always_ff @(posedge clk_core) begin
      if (core_pointer_rst) begin
        write_pointer <= 5'd0;
        write_gray <= 5'd0;
      end else if (write_here) begin
        write_pointer <= write_pointer + 5'd1;
        write_gray <= to_gray(write_pointer + 5'd1);
      end
    end

    hiu_sync #(.WIDTH(5)) u_read_pointer_sync (
      .clk(clk_core),
      .rst(core_pointer_rst),
      .d  (read_gray),
      .q  (read_gray_core)
    );

    assign queue_count[host*5 +: 5] = write_pointer - from_gray(read_gray_core);
    assign write_slot[host] = write_pointer[3:0];

    // Advance the read pointer on the memory clock
    assign read_here = read_fire & (read_host == host[2:0]);

    hiu_sync #(.WIDTH(5)) u_write_pointer_sync (
      .clk(clk_mem),
      .rst(mem_pointer_rst),
      .d  (write_gray),
      .q  (write_gray_mem)
    );

    always_ff @(posedge clk_mem) begin
      if (mem_pointer_rst) begin
        read_pointer <= 5'd0;
        read_gray <= 5'd0;
      end else if (read_here) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray <= to_gray(read_pointer + 5'd1);
      end
    end

    assign not_empty[host] = (from_gray(write_gray_mem) != read_pointer);
    assign read_slot[host] = read_pointer[3:0];

    // Never hold more than sixteen headers of one host
    always_ff @(posedge clk_core) begin
      if (!core_pointer_rst) begin
        assert (!(write_here && queue_count[host*5 +: 5] == 5'd16));
      end
    end
  end

  // Pick the next host round-robin
  logic [2:0] last_host;

  always_comb begin
    logic found;
    found = 1'b0;
    read_host = last_host;
    for (int step = 1; step <= HOSTS; step++) begin
      logic [2:0] candidate;
      candidate = last_host + step[2:0];
      if (!found && not_empty[candidate]) begin
        read_host = candidate;
        found = 1'b1;
      end
    end
  end

  assign read_fire = read_enable & ~mem_stop & (|not_empty);

  always_ff @(posedge clk_mem) begin
    if (mem_stop) begin
      last_host <= 3'd7;
    end else if (read_fire) begin
      last_host <= read_host;
    end
  end

  // Host h uses rows 16h to 16h+15
  hiu_sram_128x64 u_ram (
    .wclk (clk_core),
    .wen  (write_enable),
    .waddr({write_host, write_slot[write_host]}),
    .wdata(write_word),
    .rclk (clk_mem),
    .ren  (read_fire),
    .raddr({read_host, read_slot[read_host]}),
    .rdata(read_word)
  );

endmodule
