// HIU shared parameters

package hiu_pkg;

  // Sizes
  parameter int HOSTS = 8;
  localparam int RANGES_PER_HOST = 2;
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

endpackage
