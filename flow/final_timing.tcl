define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# The port budgets count from the registers' mean clock arrival, which the constraints measure as they
# are read, so the wires come first. They are read again after the constraints' loads.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

set report [open $::env(REPORT) w]
proc say {text} {
    puts $::report $text
}
proc capture {command} {
    with_output_to_variable text $command
    say $text
}

# slack
foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
        say [format "slack %s %s: worst %.1f tns %.1f" $label $corner \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
}

# constraints
# Input ports that drive nothing, the reserved bits of the edge record, count as unused and not as
# unconstrained endpoints.
capture {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set unused {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        lappend unused $name
    } else {
        lappend unconstrained $name
    }
}
say "unused inputs: [llength $unused]"
say "unconstrained endpoints: [llength $unconstrained]"
foreach name $unconstrained {
    say "  unconstrained $name"
}
capture {report_check_types -violators -max_slew -max_capacitance -max_fanout}

# unrouted signal nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
say "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
    say "  unrouted $name"
}

# macros inside the die, on the manufacturing grid and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid < 1} {
    set grid 1
}
set macros [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else continue }]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend faults "not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        say "  illegal macro [$inst getName]: [join $faults {, }]"
        incr illegal
    }
}
say "illegal macros: $illegal"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            say "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        say "  supply grid $net: $message"
        incr unconnected
    }
}
say "unconnected supplies: $unconnected"
close $report
