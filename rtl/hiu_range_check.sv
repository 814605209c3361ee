// Address range check

module hiu_range_check
  import hiu_pkg::ADDR_W;
#(
  parameter int RANGES_PER_HOST = hiu_pkg::RANGES_PER_HOST
) (
  input  logic [ADDR_W-1:0]                 addr,
  input  logic [RANGES_PER_HOST*ADDR_W-1:0] range_base,
  input  logic [RANGES_PER_HOST*ADDR_W-1:0] range_limit,
  input  logic [RANGES_PER_HOST-1:0]        range_enable,
  output logic                              hit
);

  // Compare against every enabled range of the host, both bounds inclusive
  always_comb begin
    hit = 1'b0;
    for (int range = 0; range < RANGES_PER_HOST; range++) begin
      if (range_enable[range]
          && range_base[range*ADDR_W +: ADDR_W] <= addr
          && addr <= range_limit[range*ADDR_W +: ADDR_W]) begin
        hit = 1'b1;
      end
    end
  end

endmodule
