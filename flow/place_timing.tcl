# Setup is repaired once at placement, under ideal clocks, so that the placed slack shows what the
# netlist can reach. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $report "before repair: worst slack [format %.1f [worst_slack -max]], tns [format %.1f [total_negative_slack -max]]\n"

repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# placed timing at the slow corner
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
