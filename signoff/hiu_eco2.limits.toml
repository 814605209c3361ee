# Charadrius-HIU limits of the repair level hiu_eco2, from the specification
# The level keeps every clock, target and the outline of the base grade.

kind = "block"
kit = "asap7"

# Planned size: about 48,000 placed instances, taken twice as the ceiling
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Power and IR drop at the slow corner
# Each register file's own Liberty power at the workload is about 5.1 mW, at least the 5 mW that the specification
# takes for every SRAM, so no power is added to it.
[power]
corner = "SS"

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CXL side, west edge
[[timing.port]]
name = ["cxl_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Memory side, east edge
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# APB and interrupt, north edge
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput at the memory clock, from the workload run
[[goal]]
figure = "bench_mem_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mem_write_lines_per_kcycle"
min = 1000

# The same rate when one host alone sends, on one stream: reads on Req, and writes on RwD
[[goal]]
figure = "bench_one_host_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_one_host_write_lines_per_kcycle"
min = 1000

# Tracker walk of an isolated host, without contention, in core cycles
[[goal]]
figure = "bench_max_uncontended_walk_cycles"
max = 135

# The same bound for the walk after an isolation by register write
[[goal]]
figure = "bench_max_uncontended_walk_cycles_register"
max = 135

# Outline fixed at RTL freeze: 168.264 x 140.400 um, 1.2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23625
