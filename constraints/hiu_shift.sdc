# Charadrius-HIU scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# Hold test_mode high so that the three root muxes pass scan_clk to every tree.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop loads SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Hold the functional clock inputs low because the root muxes deselect them in this mode.
set_case_analysis 0 [get_ports {clk_core clk_mem pclk}]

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

# Scan ports
# The tester drives scan_in and strobes scan_out 2 ns from the scan_clk edge, which leaves 8 ns for the pad path
# and the route to the first and from the last flop of each chain.
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs during shift, and the same 2 ns
# budget keeps their flops timed for the capture cycle that follows.
set functional_inputs [get_ports -filter "direction == input" {cxl_* mem_* apb_* rst_core_n rst_mem_n}]
set functional_outputs [get_ports -filter "direction == output" {cxl_* mem_* apb_* irq}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs
