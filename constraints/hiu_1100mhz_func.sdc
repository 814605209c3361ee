# Charadrius-HIU functional mode, 1.1 GHz grade

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_mem
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 35 [get_clocks clk_mem]
set_clock_uncertainty -hold 10 [get_clocks clk_mem]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test controls
# Hold test_mode low so that the three root muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every scan flop samples D and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_clk low because the root muxes deselect it in this mode.
set_case_analysis 0 [get_ports scan_clk]
# Hold scan_in low because only the chains' first flops read it, and only while scan_en is high.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the register-file macros by 10% because the PDK gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# CXL interface, west edge
set west_inputs [get_ports -filter "direction == input" cxl_*]
set west_outputs [get_ports -filter "direction == output" cxl_*]
set_input_delay {*}[at_mean_arrival clk_core] -max 400 $west_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $west_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $west_outputs

# Memory interface, east edge
set east_inputs [get_ports -filter "direction == input" mem_*]
set east_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}[at_mean_arrival clk_mem] -max 625 $east_inputs
set_input_delay {*}[at_mean_arrival clk_mem] -min 0 $east_inputs
set_output_delay {*}[at_mean_arrival clk_mem] -max 625 $east_outputs
set_output_delay {*}[at_mean_arrival clk_mem] -min 0 $east_outputs

# APB and interrupt, north edge
set north_inputs [get_ports -filter "direction == input" apb_*]
set north_outputs [get_ports -filter "direction == output" {apb_* irq}]
set_input_delay {*}[at_mean_arrival pclk] -max 5000 $north_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $north_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 5000 $north_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $north_outputs

# Scan outputs
# The chains end on clk_core flops, so scan_out takes the CXL budget and needs no exception.
set_output_delay {*}[at_mean_arrival clk_core] -max 400 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_out*]

# Resets
set_input_delay {*}[at_mean_arrival clk_core] -max 400 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_mem] -max 625 [get_ports rst_mem_n]
set_input_delay {*}[at_mean_arrival clk_mem] -min 0 [get_ports rst_mem_n]

# Bound each reset to one period of its clock and drop its hold check, because it enters only a two-flop synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Same bound and reason for the memory-side reset, against clk_mem.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]
# Same bound and reason for the APB reset, against pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Clock-domain crossings
# Bound core-to-memory paths to the core period so that Gray pointer bits arrive within one source cycle of each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
# Drop hold on the same paths because the synchronizer's first stage samples them asynchronously.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
# Bound memory-to-core paths to the core period, the shorter of the two, for the completion FIFO pointers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# Drop hold on the same paths because they end on synchronizers.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
# Bound core-to-APB paths to the core period because the bridge's handshake data is held for several core cycles.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Drop hold on the same paths because they end on synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# Bound APB-to-core paths to the core period for the bridge's request data.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Drop hold on the same paths because they end on synchronizers.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
