// Completion crossing, memory to core

module hiu_completion_cross
  import hiu_pkg::*;
(
  // Memory side
  input  logic                clk_mem,
  input  logic                mem_rst,
  input  logic                core_reset_mem,
  input  logic                mem_pointer_rst,
  input  logic                stale,
  input  logic                mem_cpl_valid,
  output logic                mem_cpl_ready,
  input  logic [INDEX_W-1:0]  mem_cpl_index,
  input  logic                mem_cpl_error,
  output logic                cpl_transfer,
  input  logic                discard_valid,
  input  logic [INDEX_W-1:0]  discard_index,
  output logic                discard_room,
  input  logic [HOSTS-1:0]    isolated_mem,
  output logic [HOSTS-1:0]    memory_error_mem,

  // Core side
  input  logic                clk_core,
  input  logic                core_rst,
  input  logic                core_pointer_rst,
  output logic                input_idle,
  output logic                head_valid,
  output logic [INDEX_W-1:0]  head_index,
  output logic                head_error,
  output logic                head_discard,
  input  logic                head_pop
);

  localparam int ENTRY_W = INDEX_W + 2;

  // Sample the completion port
  logic               port_valid;
  logic [INDEX_W-1:0] port_index;
  logic               port_error;

  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mem_cpl_valid & mem_cpl_ready;
    end
  end

  always_ff @(posedge clk_mem) begin
    port_index <= mem_cpl_index;
    port_error <= mem_cpl_error;
  end

  assign cpl_transfer = port_valid;

  // Drop completions of requests issued before a core reset
  logic dropping;

  assign dropping = stale | core_reset_mem;

  // Set the memory-side error flag at once, and clear it once the core has isolated the host.
  // Only a core reset clears the flags, because a flag must outlive a memory reset.
  always_ff @(posedge clk_mem) begin
    if (core_reset_mem) begin
      memory_error_mem <= '0;
    end else begin
      for (int host = 0; host < HOSTS; host++) begin
        if (port_valid && port_error && !dropping && port_index[8:6] == host[2:0]) begin
          memory_error_mem[host] <= 1'b1;
        end else if (isolated_mem[host]) begin
          memory_error_mem[host] <= 1'b0;
        end
      end
    end
  end

  // Queue completions ahead of the crossing
  logic [ENTRY_W-2:0] queue_storage [4];
  logic [1:0]         queue_write;
  logic [1:0]         queue_read;
  logic [2:0]         queue_count;
  logic               queue_pop;
  logic               fifo_write;
  logic [ENTRY_W-1:0] fifo_entry;
  logic               fifo_room;

  always_ff @(posedge clk_mem) begin
    if (port_valid) begin
      queue_storage[queue_write] <= {port_error, port_index};
    end
  end

  // Keep queued completions through a memory reset, because their read data has already gone out
  always_ff @(posedge clk_mem) begin
    if (core_reset_mem) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, port_valid};
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count + {2'd0, port_valid} - {2'd0, queue_pop};
    end
  end

  // Keep ready high only while the queue can take every beat in flight
  always_ff @(posedge clk_mem) begin
    if (mem_rst) begin
      mem_cpl_ready <= 1'b0;
    end else begin
      mem_cpl_ready <= ({1'b0, queue_count} + {3'd0, port_valid} + {3'd0, mem_cpl_ready} - {3'd0, queue_pop}) <= 4'd2;
    end
  end

  // Write one entry a cycle, a discard notice first
  assign discard_room = fifo_room & ~core_reset_mem;
  assign queue_pop = (queue_count != 3'd0) & (dropping | (fifo_room & ~discard_valid));
  assign fifo_write = ~core_reset_mem & fifo_room & (discard_valid | (queue_pop & ~dropping));

  // Tell the core when no completion is left on the memory side
  logic input_idle_mem;

  always_ff @(posedge clk_mem) begin
    if (core_reset_mem) begin
      input_idle_mem <= 1'b1;
    end else begin
      input_idle_mem <= (queue_count == 3'd0) & ~port_valid;
    end
  end

  hiu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_input_idle_sync (
    .clk(clk_core),
    .rst(core_pointer_rst),
    .d  (input_idle_mem),
    .q  (input_idle)
  );
  assign fifo_entry = discard_valid ? {1'b1, 1'b0, discard_index} : {1'b0, queue_storage[queue_read]};

  // Crossing FIFO storage, written on the memory clock
  logic [ENTRY_W-1:0] storage [16];
  logic [4:0]         write_pointer;
  logic [4:0]         write_gray;
  logic [4:0]         read_gray_mem;
  logic [4:0]         read_pointer_mem;

  always_ff @(posedge clk_mem) begin
    if (fifo_write) begin
      storage[write_pointer[3:0]] <= fifo_entry;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (mem_pointer_rst) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (fifo_write) begin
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

  assign read_pointer_mem = from_gray(read_gray_mem);
  assign fifo_room = (write_pointer - read_pointer_mem) != 5'd16;

  // Read on the core clock
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic [4:0] write_pointer_core;

  hiu_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk(clk_core),
    .rst(core_pointer_rst),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  assign write_pointer_core = from_gray(write_gray_core);

  always_ff @(posedge clk_core) begin
    if (core_pointer_rst) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (head_pop) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= to_gray(read_pointer + 5'd1);
    end
  end

  assign head_valid = ~core_rst & (write_pointer_core != read_pointer);
  assign {head_discard, head_error, head_index} = storage[read_pointer[3:0]];

  // Never pop an empty FIFO or write a full one
  always_ff @(posedge clk_core) begin
    if (!core_pointer_rst) begin
      assert (!(head_pop && !head_valid));
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!mem_pointer_rst) begin
      assert (!(fifo_write && !fifo_room));
      assert (queue_count <= 3'd4);
    end
  end

endmodule
