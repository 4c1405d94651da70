# setup slack of every endpoint at one corner: worst, total and the counts under zero and under a margin
source [file join [file dirname [info script]] timing_session.tcl]

set margin $::env(MARGIN_PS)
set worst 1e30
set total 0.0
set failing 0
set close 0
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        error "endpoint slack: no slack at [get_full_name [get_property $path endpoint]]"
    }
    incr endpoints
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
    if {$slack < $margin} {
        incr close
    }
}
if {!$endpoints} {
    error "endpoint slack: no timed endpoint"
}

set report [open $::env(REPORT) w]
puts $report [format "endpoints %d\nworst %.1f ps\ntotal %.1f ps\nfailing %d\nunder %.0f ps %d" \
    $endpoints $worst $total $failing $margin $close]
close $report
