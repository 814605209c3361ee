// Write line buffer

module hiu_write_buffer
  import hiu_pkg::*;
(
  // Core side
  input  logic                clk_core,
  input  logic                core_pointer_rst,
  input  logic                alloc_valid,
  input  logic [2:0]          alloc_host,
  input  logic [511:0]        alloc_data,
  output logic [LINE_W-1:0]   alloc_line,
  output logic [HOSTS*7-1:0]  line_count,

  // Memory side
  input  logic                clk_mem,
  input  logic                mem_stop,
  input  logic                mem_pointer_rst,
  input  logic                read_valid,
  input  logic [LINE_W-1:0]   read_line,
  output logic [511:0]        read_data,
  input  logic                return_valid,
  input  logic [LINE_W-1:0]   return_line,
  input  logic [2:0]          return_host,
  output logic                return_room
);

  // Eight macros, 64 bits of the line each
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    hiu_sram_128x64 u_ram (
      .wclk (clk_core),
      .wen  (alloc_valid),
      .waddr(alloc_line),
      .wdata(alloc_data[bank*64 +: 64]),
      .rclk (clk_mem),
      .ren  (read_valid),
      .raddr(read_line),
      .rdata(read_data[bank*64 +: 64])
    );
  end

  // Queue returned lines on the memory clock
  logic [LINE_W+2:0] return_storage [16];
  logic [4:0]        write_pointer;
  logic [4:0]        write_gray;
  logic [4:0]        read_gray_mem;
  logic              return_write;

  assign return_write = return_valid & ~mem_stop;

  always_ff @(posedge clk_mem) begin
    if (return_write) begin
      return_storage[write_pointer[3:0]] <= {return_host, return_line};
    end
  end

  always_ff @(posedge clk_mem) begin
    if (mem_pointer_rst) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (return_write) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  hiu_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk(clk_mem),
    .rst(mem_pointer_rst),
    .d  (read_gray),
    .q  (read_gray_mem)
  );

  assign return_room = ((write_pointer - from_gray(read_gray_mem)) != 5'd16);

  // Take returned lines back on the core clock
  logic [4:0]        read_pointer;
  logic [4:0]        read_gray;
  logic [4:0]        write_gray_core;
  logic              return_pop;
  logic [2:0]        returned_host;
  logic [LINE_W-1:0] returned_line;

  hiu_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk(clk_core),
    .rst(core_pointer_rst),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  assign return_pop = (from_gray(write_gray_core) != read_pointer);
  assign {returned_host, returned_line} = return_storage[read_pointer[3:0]];

  always_ff @(posedge clk_core) begin
    if (core_pointer_rst) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (return_pop) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= to_gray(read_pointer + 5'd1);
    end
  end

  // Hold the next line out of the free map, and take a new one whenever it is used.
  // The search then starts from flops alone.
  logic [127:0]      line_free;
  logic [127:0]      first_free;
  logic [LINE_W-1:0] first_line;
  logic              any_free;
  logic              line_held;
  logic              refill;

  always_comb begin
    logic seen;
    seen = 1'b0;
    first_line = '0;
    for (int line = 0; line < 128; line++) begin
      first_free[line] = line_free[line] & ~seen;
      if (first_free[line]) begin
        first_line = line[LINE_W-1:0];
      end
      seen = seen | line_free[line];
    end
    any_free = seen;
  end

  assign refill = ~line_held | alloc_valid;

  always_ff @(posedge clk_core) begin
    if (core_pointer_rst) begin
      line_free <= '1;
      line_held <= 1'b0;
      alloc_line <= '0;
    end else begin
      for (int line = 0; line < 128; line++) begin
        if (return_pop && returned_line == line[LINE_W-1:0]) begin
          line_free[line] <= 1'b1;
        end else if (refill && first_free[line]) begin
          line_free[line] <= 1'b0;
        end
      end
      if (refill) begin
        line_held <= any_free;
        alloc_line <= first_line;
      end
    end
  end

  // Count the lines held by each host
  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    logic [6:0] held;

    always_ff @(posedge clk_core) begin
      if (core_pointer_rst) begin
        held <= 7'd0;
      end else begin
        held <= held
              + {6'd0, alloc_valid && alloc_host == host[2:0]}
              - {6'd0, return_pop && returned_host == host[2:0]};
      end
    end

    assign line_count[host*7 +: 7] = held;
  end

  // Allocate only a free line, and free only a used one
  always_ff @(posedge clk_core) begin
    if (!core_pointer_rst) begin
      if (alloc_valid) begin
        assert (line_held);
      end
      if (return_pop) begin
        assert (!line_free[returned_line]);
        assert (!(line_held && returned_line == alloc_line));
      end
    end
  end

endmodule
