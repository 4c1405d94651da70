# laypnr's check of the wiring as it stands: ROUTER_STUB_KIND names the stubs that trimming leaves on a net,
# and any other kind of violation fails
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
close $report
dict for {kind count} $kinds {
    if {$kind ne $::env(ROUTER_STUB_KIND)} {
        error "route check: $count violations of $kind, see $::env(DRC_REPORT)"
    }
}
