# placed timing at the slow corner, before the clock tree
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_design_area}
    {report_checks -path_delay max -group_path_count 5 -format end}
    {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
} {
    with_output_to_variable text $command
    puts $report $text
}
close $report
