# Synthesis of hiu

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# Read libraries
# The LVT cells come first because the first library sets the time unit, and the macro comes last.
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
# Read RVT only for the cells that the wrappers instantiate and for the port driver that the constraints name.
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Keep cells out
# DFFHQx4 and the flops with asynchronous set or reset have no scan twin, and the scan flops, lockup latches and
# delay cells are placed by later steps.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* ICG*}

# Keep register names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read design
set_thread_count $::env(THREADS)
read_rtl -top hiu {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
synthesize -stages $out_dir/stages

# Write results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/hiu.v
