# five worst paths of one corner and check, with their logic depth
# CORNER is slow or fast, CHECK is max (setup) or min (hold); the corner's Liberty comes in LIBS.

source [file join [file dirname [info script]] timing_session.tcl]

set report [open $::env(REPORT) w]
puts $report "slack_ps\tcells\tbuffers\tstart\tend"
# five a path group, then the five worst of all groups
set found {}
foreach path [find_timing_paths -path_delay $::env(CHECK) -group_path_count 5 -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] $path]
}
if {[llength $found] < 5} {
    error "found [llength $found] paths, expected at least 5"
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $found] 0 4] {
    lappend paths [lindex $entry 1]
}

# cells between the launching register and the end point, counted once each
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cells {}
    set buffers 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $start || $pin eq $end} {
            continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {$name in $cells || $name eq [get_full_name [$start instance]]} {
            continue
        }
        lappend cells $name
        if {[regexp {^(BUF|HB)} [get_name [$inst cell]]]} {
            incr buffers
        }
    }
    puts $report [format "%.1f\t%d\t%d\t%s\t%s" [get_property $path slack] [llength $cells] $buffers \
        [get_full_name $start] [get_full_name $end]]
}
close $report
