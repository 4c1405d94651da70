# slack of the control bit's paths at one corner: into its register, and from it to every bank gate's SE pin
source [file join [file dirname [info script]] timing_session.tcl]

set check $::env(CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set register [get_cells -quiet $::env(REGISTER)]
if {[llength $register] != 1} {
    error "gates_open timing: no register $::env(REGISTER)"
}
set gates [get_pins -quiet {u_buffers.g_bank*.u_bank.u_*_gate.u_icg/SE}]
if {[llength $gates] != 32} {
    error "gates_open timing: [llength $gates] bank gate SE pins, not 32"
}

set report [open $::env(REPORT) w]
puts $report "endpoint\tstartpoint\tslack_ps\tarrival_ps"
set count 0
# scan_en is 0 in func, so the register's scan pins carry no path
foreach endpoint [concat [get_pins -of_objects $register -filter "name == D"] $gates] {
    set paths [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "gates_open timing: no timed path to [get_full_name $endpoint]"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        error "gates_open timing: no slack at [get_full_name $endpoint]"
    }
    puts $report [format "%s\t%s\t%.1f\t%.1f" [get_full_name $endpoint] [get_full_name [get_property $path startpoint]] \
        $slack [get_property $path arrival]]
    incr count
}
close $report
puts "gates_open timing: $count endpoints, $check at $::env(CORNER)"
