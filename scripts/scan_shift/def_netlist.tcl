# Netlist from a placed DEF

set platform $::env(PLATFORM_DIR)

# Read the kit's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Write the cells and nets only
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
puts "Netlist of [llength [[ord::get_db_block] getInsts]] instances in $::env(NETLIST_FILE)"
