# Failing setup paths of a routed layout at one corner

set limit $::env(PATH_LIMIT)
source [file join [file dirname [info script]] read_layout.tcl]

# Write every failing endpoint's worst path with its input pins, for the classifier
report_worst_slack -max
report_tns
report_checks -path_delay max -slack_max 0 -group_path_count $limit -endpoint_path_count 1 \
    -fields {input_pin fanout} -digits 2 -format full > $::env(OUT)
puts "PASS: paths of corner $::env(CORNER) written to $::env(OUT)"
