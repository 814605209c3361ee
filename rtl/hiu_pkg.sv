// HIU shared parameters

package hiu_pkg;

  // Sizes
  parameter int HOSTS = 8;
  localparam int RANGES_PER_HOST = 1;
  parameter int ADDR_W = 46;
  parameter int TAG_W = 16;
  parameter int INDEX_W = 9;
  parameter int LINE_W = 7;

  // Error log causes
  localparam logic [3:0] CAUSE_NONE = 4'd0;
  localparam logic [3:0] CAUSE_RANGE = 4'd1;
  localparam logic [3:0] CAUSE_ISOLATED = 4'd2;
  localparam logic [3:0] CAUSE_POISON = 4'd3;
  localparam logic [3:0] CAUSE_VIRAL = 4'd4;
  localparam logic [3:0] CAUSE_MEMORY_ERROR = 4'd5;

  // Request kinds, equal to the memory opcodes
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;

  // Tracker entry states
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_OPEN = 2'd1;
  localparam logic [1:0] ENTRY_POISONED = 2'd2;
  localparam logic [1:0] ENTRY_RESPONDING = 2'd3;

  // Gray code of the 5-bit pointers of the 16-entry crossings
  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ code[bit_index];
    end
    return value;
  endfunction

endpackage
