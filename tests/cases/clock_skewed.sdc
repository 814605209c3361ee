# Bad input: one flop behind twelve clock buffers, the other at the root
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
