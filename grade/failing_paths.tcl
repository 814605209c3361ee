# Failing setup paths of a routed layout at one corner

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set limit $::env(PATH_LIMIT)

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

# Read the layout, its constraints and sign-off's parasitics
foreach var {DEF SDC SPEF} {
    if {![file exists $::env($var)]} {
        puts "FAIL: $var file $::env($var) is missing"
        exit 1
    }
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Write every failing endpoint's worst path with its input pins, for the classifier
report_worst_slack -max
report_tns
report_checks -path_delay max -slack_max 0 -group_path_count $limit -endpoint_path_count 1 \
    -fields {input_pin fanout} -digits 2 -format full > $::env(OUT)
puts "PASS: paths of corner $corner written to $::env(OUT)"
