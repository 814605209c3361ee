# Layout, constraints and parasitics at one corner

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's three thresholds and the register file at the corner
foreach vt {LVT SLVT RVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$::env(CORNER)_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the routed layout, one mode's constraints and sign-off's parasitics
foreach var {LAYOUT SDC SPEF} {
    if {![file exists $::env($var)]} {
        puts "FAIL: $var file $::env($var) is missing"
        exit 1
    }
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
