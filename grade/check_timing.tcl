# Setup and hold of a routed layout at one corner and mode

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner, the layout, one mode's constraints and sign-off's parasitics
foreach vt {LVT SLVT RVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach var {ODB SDC SPEF} {
    if {![file exists $::env($var)]} {
        puts "FAIL: $var file $::env($var) is missing"
        exit 1
    }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Summarize both checks and list the failing endpoints
set label "$::env(MODE) $corner"
set failed 0
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "FIGURE %s %s worst %.2f ps, %d failing endpoints" $label $check $worst [llength $ends]]
    foreach path_end [lrange $ends 0 49] {
        puts [format "  %8.2f %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
    }
    if {[llength $ends] > 0} {
        set failed 1
    }
}
if {$failed} {
    puts "FAIL: $label has failing endpoints"
    exit 1
}
puts "PASS: $label setup and hold met"
