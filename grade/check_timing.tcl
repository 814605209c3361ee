# Setup and hold of a routed layout at one corner and mode

source [file join [file dirname [info script]] read_layout.tcl]

# Summarize both checks and list the failing endpoints
set label "$::env(MODE) $::env(CORNER)"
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
