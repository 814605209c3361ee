# Port slack of one corner's Liberty view

foreach name {CORNER TECH_LEF VIEW_LEF VIEW_LIB LIBERTY WRAPPER SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 2
    }
}
set corner $::env(CORNER)

# Read the test top as the chip's top level does
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(WRAPPER)
    link_design views_top
} message]} {
    puts "ERROR cannot read the $corner views: $message"
    exit 2
}
if {[get_cells u_hiu] eq "" || [get_property [get_cells u_hiu] ref_name] ne "hiu"} {
    puts "ERROR the test top has no hiu instance"
    exit 2
}

# Apply the block's port budgets
# The clocks stay ideal, so that the timer puts the block's registers on the clock edge by the view's clock tree
# paths, as the budgets count from the clock arrival at those registers. The SDC's derates apply to the view as well,
# because its arcs are written without them.
read_sdc $::env(SDC)

# Report the worst slack of each kind
proc worst_slack {delay args} {
    set worst none
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "FIGURE $corner input setup [worst_slack max -from $inputs]"
puts "FIGURE $corner input hold [worst_slack min -from $inputs]"
puts "FIGURE $corner output setup [worst_slack max -to $outputs]"
puts "FIGURE $corner output hold [worst_slack min -to $outputs]"
exit 0
