# latest arrival and setup slack of scan_en at its endpoints, with the mode's case analysis taken off

source [file join [file dirname [info script]] timing_session.tcl]

# held where scan_en must reach the memory enables, unheld where it must not
set memory $::env(MEMORY)
if {$memory ni {held unheld}} {
    error "scan enable: MEMORY is held or unheld, not '$memory'"
}

set port [get_ports scan_en]
unset_case_analysis $port
if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    error "scan enable: scan_en is still held by case analysis"
}

# Both modes reference scan_en to clk alone, so its paths into the ring domain would meet the crossing
# bound of one functional period with the port budget inside it. It is launched on ring_clk as well, at
# half that clock's period like the scan ports, and the crossings through it are cut, so that every
# endpoint is timed against its own clock.
set ring_clk [get_clocks ring_clk]
set core_clk [get_clocks clk]
set net [get_nets -of_objects $port]
set_input_delay -max [expr {[get_property $ring_clk period] / 2.0}] -add_delay {*}[at_mean_arrival ring_clk] $port
set_false_path -setup -from $core_clk -through $net -to $ring_clk
set_false_path -setup -from $ring_clk -through $net -to $core_clk

# endpoints by class
set endpoints [get_fanout -from $port -endpoints_only]
set reached [get_fanout -from $port -endpoints_only -trace_arcs all]
if {[llength $endpoints] != [llength $reached]} {
    error "scan enable: scan_en reaches [llength $reached] endpoints, of which only [llength $endpoints] are timed"
}
set classes {scan_flop clock_gate memory_enable}
set members [dict create scan_flop {} clock_gate {} memory_enable {}]
set others {}
foreach pin $endpoints {
    if {[get_property $pin is_port]} {
        lappend others [get_full_name $pin]
        continue
    }
    set inst [$pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        dict lappend members memory_enable $pin
    } elseif {[get_property $inst is_clock_gate]} {
        dict lappend members clock_gate $pin
    } elseif {[get_property $inst is_sequential]} {
        dict lappend members scan_flop $pin
    } else {
        lappend others [get_full_name $pin]
    }
}
if {[llength $others]} {
    error "scan enable: [llength $others] endpoints of scan_en are of no class, such as [lindex $others 0]"
}

foreach class {scan_flop clock_gate} {
    if {![llength [dict get $members $class]]} {
        error "scan enable: no $class endpoint"
    }
}
set memory_pins [llength [dict get $members memory_enable]]
if {$memory eq "held" && !$memory_pins} {
    error "scan enable: no memory_enable endpoint, though MEMORY is held"
}
if {$memory eq "unheld" && $memory_pins} {
    error "scan enable: scan_en reaches $memory_pins memory enable pins, though MEMORY is unheld"
}

# worst path of each endpoint and edge
proc figure {path name} {
    set value [get_property $path $name]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "scan enable: no $name at [get_full_name [get_property $path endpoint]]: '$value'"
    }
    return $value
}

set report [open $::env(REPORT) w]
puts $report "class\tendpoints\tpins\tclocks\tarrival_ps\tarrival_endpoint\tslack_ps\tslack_endpoint"
set failing {}
foreach class $classes {
    set pins [dict get $members $class]
    if {![llength $pins]} {
        puts $report "$class\t0\t-\t-\t-\t-\t-\t-"
        continue
    }
    set names [lsort -unique [lmap pin $pins {get_property [get_property $pin liberty_port] name}]]
    set clocks {}
    set arrival -1e30
    set slack 1e30
    foreach edge {max_rise max_fall} {
        set paths [find_timing_paths -from $port -to $pins -path_delay $edge \
            -group_path_count [llength $pins] -endpoint_path_count 1]
        set timed [dict create]
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            dict set timed $end 1
            lappend clocks [get_name [get_property $path endpoint_clock]]
            set path_arrival [figure $path arrival]
            set path_slack [figure $path slack]
            if {$path_arrival > $arrival} {
                set arrival $path_arrival
                set arrival_end $end
            }
            if {$path_slack < $slack} {
                set slack $path_slack
                set slack_end $end
            }
        }
        if {[dict size $timed] != [llength $pins]} {
            error "scan enable: [dict size $timed] of [llength $pins] $class endpoints have a timed $edge path from scan_en"
        }
    }
    puts $report [format "%s\t%d\t%s\t%s\t%.1f\t%s\t%.1f\t%s" $class [llength $pins] [join $names ,] \
        [join [lsort -unique $clocks] ,] $arrival $arrival_end $slack $slack_end]
    if {$slack < 0} {
        lappend failing [format "%s (%.1f ps)" $class $slack]
    }
}
close $report

if {[llength $failing]} {
    error "scan enable: setup slack below zero at [join $failing {, }]"
}
