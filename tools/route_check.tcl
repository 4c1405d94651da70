# laypnr's check of the wiring as it stands. ROUTE_JUDGE, a command that takes the router's report as its last
# argument, decides which violations may stand; without it any violation fails.
detailed_route -check_only -output_drc $::env(DRC_REPORT)
set file [open $::env(DRC_REPORT)]
set kinds [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        dict incr kinds $kind
    }
}
close $file
set report [open $::env(REPORT) a]
dict for {kind count} $kinds {
    puts $report "router check: $count $kind"
}
if {[info exists ::env(ROUTE_JUDGE)] && $::env(ROUTE_JUDGE) ne ""} {
    set failed [catch {exec {*}$::env(ROUTE_JUDGE) $::env(DRC_REPORT) 2>@1} verdict]
    puts $verdict
    foreach line [split $verdict "\n"] {
        if {[string match "check route:*" $line]} {
            puts $report $line
        }
    }
    close $report
    if {$failed} {
        error "route check: the router's report fails its judge, see $::env(DRC_REPORT)"
    }
} else {
    close $report
    dict for {kind count} $kinds {
        error "route check: $count violations of $kind, see $::env(DRC_REPORT)"
    }
}
