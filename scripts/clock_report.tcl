# sign-off's window for port registers on ASAP7: 5% of the period, and at least 30 ps
set window_share 0.05
set window_floor 30.0

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
} else {
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# midway between early and late arrival of the rising edge, by corner
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $::env(REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

# registers on port paths; the clocks and scan_en reach every register and are left out
proc fanout_endpoints {ports} {
    if {[info commands all_fanout] ne ""} {
        return [all_fanout -from $ports -endpoints_only -flat]
    }
    get_fanout -from $ports -endpoints_only
}
proc fanin_startpoints {ports} {
    if {[info commands all_fanin] ne ""} {
        return [all_fanin -to $ports -startpoints_only -flat]
    }
    get_fanin -to $ports -startpoints_only
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk scan_en}} {
        lappend inputs $port
    }
}
set port_registers {}
foreach pin [concat [fanout_endpoints $inputs] [fanin_startpoints [all_outputs]]] {
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
}

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}

set failures 0
foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max($window_share * $period, $window_floor)}]
    set registers {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {![dict exists $macro_names [get_full_name [$pin instance]]]} {
            lappend registers $pin
        }
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && [get_property $pin is_clock] && [arrival $pin $clock slow] ne ""} {
                lappend macros $pin
            }
        }
    }
    say [format "%s: %d register clock pins, %d macro clock pins, port window %.1f ps" $clock [llength $registers] [llength $macros] $window]
    say [format "  %-6s %10s %10s %10s %10s" corner "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
    foreach corner {slow fast} {
        set times {}
        foreach pin $registers {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                error "clock report: no arrival at [get_full_name $pin]"
            }
            dict set times [get_full_name $pin] $time
        }
        set values [dict values $times]
        set leaf_mean($corner) [mean $values]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        say [format "  %-6s %10.1f %10.1f %10.1f %10.1f" $corner $low $leaf_mean($corner) $high [expr {$high - $low}]]
        set all_times($corner) $times
        if {$corner eq "slow"} {
            set ranked [lsort -real -stride 2 -index 1 $times]
            say "  earliest: [lrange $ranked 0 5]"
            say "  latest: [lrange $ranked end-5 end]"
        }
    }

    # macros ahead of the register leaves, and the regfiles' least lead at each corner where a floor is set
    set least [dict create slow 1e9 fast 1e9]
    foreach pin $macros {
        set line [format "  macro %-52s" [get_full_name $pin]]
        foreach corner {slow fast} {
            set lead [expr {$leaf_mean($corner) - [arrival $pin $clock $corner]}]
            append line [format " %s %.1f ahead" $corner $lead]
            if {[string match *u_buffers* [get_full_name $pin]] && $lead < [dict get $least $corner]} {
                dict set least $corner $lead
            }
        }
        say $line
    }
    if {[info exists ::env(MACRO_LEAD_MIN)] && $clock eq "clk"} {
        foreach {corner floor} $::env(MACRO_LEAD_MIN) {
            say [format "  regfile clock pins lead by at least %.1f ps at %s, floor %.1f ps" [dict get $least $corner] $corner $floor]
            if {[dict get $least $corner] < $floor} {
                say "  regfile clock pins lead the leaves by less than the floor at $corner"
                incr failures
            }
        }
    }

    # port registers against the mean
    set worst 0.0
    set worst_name ""
    set count 0
    foreach pin $registers {
        set name [get_full_name [$pin instance]]
        if {![dict exists $port_registers $name]} {
            continue
        }
        incr count
        foreach corner {slow fast} {
            set offset [expr {[dict get $all_times($corner) [get_full_name $pin]] - $leaf_mean($corner)}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name "$name ($corner)"
            }
            if {abs($offset) > $window} {
                say [format "  port register %s at %s is %.1f ps off the mean" $name $corner $offset]
                incr failures
            }
        }
    }
    say [format "  %d port registers, farthest %.1f ps from the mean: %s" $count $worst $worst_name]

    # register clock pins of the leaves named in SINK_NETS
    if {[info exists ::env(SINK_NETS)]} {
        foreach net_name $::env(SINK_NETS) {
            set net [get_nets -quiet $net_name]
            if {![llength $net]} {
                error "clock report: no net $net_name"
            }
            set sinks {}
            foreach pin [get_pins -of_objects $net] {
                if {[dict exists $all_times(slow) [get_full_name $pin]]} {
                    lappend sinks [get_full_name $pin]
                }
            }
            foreach sink [lsort $sinks] {
                say [format "  sink %s %s slow %.1f fast %.1f" $net_name $sink \
                    [dict get $all_times(slow) $sink] [dict get $all_times(fast) $sink]]
            }
        }
    }
}
close $report
if {$failures} {
    puts "clock report: $failures port registers or macro leads outside their bounds"
    exit 1
}
