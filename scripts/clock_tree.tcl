# Clock skew and insertion delay at one corner

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_limit_ps 80.0
set insertion_limit_ps 350.0

# Read the kit and the macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT SLVT RVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the layout, its constraints and parasitics
foreach var {DEF SDC SPEF} {
    if {$var eq "SPEF" && $::env(SPEF) eq "none"} {
        puts "note: no parasitics read, wires count as ideal"
        continue
    }
    if {![file exists $::env($var)]} {
        puts "FAIL: $var file $::env($var) is missing"
        exit 1
    }
}
read_def $::env(DEF)
read_sdc $::env(SDC)
if {$::env(SPEF) ne "none"} {
    read_spef $::env(SPEF)
}
set_propagated_clock [all_clocks]

# Measure every sink of each functional clock, macro clock pins included
# Skew is the spread of late arrivals, so OCV derates do not count twice.
set failed 0
set clocks {clk_core clk_mem}
if {[info exists ::env(CLOCKS)]} {
    set clocks $::env(CLOCKS)
}
foreach clock $clocks {
    set sinks [all_registers -clock_pins -clock $clock]
    if {[llength $sinks] == 0} {
        puts "FAIL: $clock reaches no register"
        exit 1
    }
    set earliest 1e9
    set latest -1e9
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late > 1e6} {
            puts "FAIL: $clock has no arrival at [get_full_name $pin]"
            exit 1
        }
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $late)}]
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: %d sinks, arrivals %.1f to %.1f ps" $clock $corner [llength $sinks] $earliest $latest]
    puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $corner $skew]
    puts [format "FIGURE %s_%s_insertion_ps %.1f" $clock $corner $latest]
    if {$skew > $skew_limit_ps || $latest > $insertion_limit_ps} {
        puts [format "FAIL: %s at %s, skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
            $clock $corner $skew $skew_limit_ps $latest $insertion_limit_ps]
        set failed 1
    } else {
        puts [format "PASS: %s at %s, skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
            $clock $corner $skew $skew_limit_ps $latest $insertion_limit_ps]
    }
}
exit $failed
