# Global route reports

foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay max -scene $scene -format end -group_path_count 2
    report_checks -path_delay min -scene $scene -format end -group_path_count 2
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "Hold cells after global route: [llength [get_cells -quiet hold*]]"
