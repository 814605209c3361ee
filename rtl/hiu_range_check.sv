// Address range check

module hiu_range_check
  import hiu_pkg::HOSTS;
  import hiu_pkg::ADDR_W;
#(
  parameter int RANGES_PER_HOST = hiu_pkg::RANGES_PER_HOST
) (
  input  logic [2:0]                              host,
  input  logic [ADDR_W-1:0]                       addr,
  input  logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_base,
  input  logic [HOSTS*RANGES_PER_HOST*ADDR_W-1:0] range_limit,
  input  logic [HOSTS*RANGES_PER_HOST-1:0]        range_enable,
  output logic                                    hit
);

  // Compare against every enabled range of the host, both bounds inclusive
  always_comb begin
    hit = 1'b0;
    for (int range = 0; range < RANGES_PER_HOST; range++) begin
      logic [ADDR_W-1:0] base;
      logic [ADDR_W-1:0] limit;
      base = range_base[(host*RANGES_PER_HOST + range)*ADDR_W +: ADDR_W];
      limit = range_limit[(host*RANGES_PER_HOST + range)*ADDR_W +: ADDR_W];
      if (range_enable[host*RANGES_PER_HOST + range] && base <= addr && addr <= limit) begin
        hit = 1'b1;
      end
    end
  end

endmodule
