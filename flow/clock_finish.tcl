set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc late_arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {$time eq ""} {
        error "clock finish: no clock arrival at $pin"
    }
    return $time
}

proc instance_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# register leaves of clk at the slow corner, the macros being off the tree
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set total [expr {$total + [late_arrival [get_full_name $pin]]}]
    incr count
}
set leaf_mean [expr {$total / $count}]

# buffers of the gated branch, from the root gate down to the nets that drive registers
set gated [[[$block findInst u_root_gate.u_icg] findITerm GCLK] getNet]
set taps {}
set queue [list $gated]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set leaf 0
        foreach load [$output getITerms] {
            if {[[$load getInst] getName] ne [$inst getName] && ![string match clkbuf* [[$load getInst] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend queue $output
            lappend taps [list $inst [late_arrival [$inst getName]/Y] {*}[instance_center $inst]]
        }
    }
}
puts [format "clock finish: register leaves at %.1f ps, %d taps on the gated branch" $leaf_mean [llength $taps]]

# Macro clock pins hang on a chain of one or two buffers of their own, fed from the nearest tap of the
# gated branch early enough for the chain, and the last buffer is sized so that the pins lead the
# register leaves by the advance at the slow corner.
set advance 60.0
set ::target [expr {$leaf_mean - $advance}]
set chain_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

# Measured delays of the two stages at the slow corner: a trunk along a bank row and a trunk beside the table.
set row_delay   130.0
set macro_delay 80.0

proc new_buffer {name size input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set dbu [$block getDbUnitsPerMicron]
    place_inst -name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    return $buffer
}

# one trunk buffer for each bank row and one for the table, at the middle of their clock pins
set groups {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [[$inst getMaster] getName]_[expr {$y > $die_middle ? "north" : "south"}]
    dict lappend groups $group [list $inst_name $pin_name $x $y]
}

set index 0
set chains {}
dict for {group pins} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 3 }]] / [llength $pins]}]

    # tap that leaves room for the two stages, the nearer the better
    set delay [expr {[llength $pins] > 1 ? $row_delay : $macro_delay}]
    set best {}
    set best_cost 1e12
    foreach tap $taps {
        lassign $tap tap_inst time tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($::target - $delay - $time) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    lassign $best tap_inst time
    set trunk [new_buffer macro_clock_$group BUFx16f [[$tap_inst findITerm Y] getNet] $x $y]
    set trunk_net [[$trunk findITerm Y] getNet]

    # one last buffer for each macro, beside its clock pins
    foreach inst_name [lsort -unique [lmap pin $pins { lindex $pin 0 }]] {
        set inst [$block findInst $inst_name]
        set pin [lsearch -exact -inline -index 0 $pins $inst_name]
        set last [new_buffer macro_clock_$index BUFx12f $trunk_net [lindex $pin 2] [lindex $pin 3]]
        foreach entry [lsearch -exact -all -inline -index 0 $pins $inst_name] {
            [$inst findITerm [lindex $entry 1]] connect [[$last findITerm Y] getNet]
        }
        lappend chains [list $inst_name [lindex $pin 1] $last [$tap_inst getName] $time $trunk]
        incr index
    }
}
detailed_placement
estimate_parasitics -placement

# trunks sized to their group's mean, then each last stage to the target
proc chain_error {chains} {
    set total 0.0
    foreach chain $chains {
        lassign $chain inst_name pin_name
        set total [expr {$total + [late_arrival $inst_name/$pin_name] - $::target}]
    }
    expr {abs($total / [llength $chains])}
}
foreach trunk [lsort -unique [lmap chain $chains { lindex $chain 5 }]] {
    set members [lsearch -all -inline -index 5 $chains $trunk]
    set best_size ""
    set best_error 1e9
    foreach size $chain_sizes {
        $trunk swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        set error [chain_error $members]
        if {$error < $best_error} {
            set best_error $error
            set best_size $size
        }
    }
    $trunk swapMaster [[ord::get_db] findMaster ${best_size}_ASAP7_75t_L]
}

# last stage sized to the target
foreach chain $chains {
    lassign $chain inst_name pin_name last
    set best_size ""
    set best_error 1e9
    foreach size $chain_sizes {
        $last swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        set error [expr {abs([late_arrival $inst_name/$pin_name] - $::target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_size $size
        }
    }
    $last swapMaster [[ord::get_db] findMaster ${best_size}_ASAP7_75t_L]
}
detailed_placement
estimate_parasitics -placement

# Repair would resize or remove the chains, so they are kept as built.
foreach chain $chains {
    lassign $chain inst_name pin_name last tap_name tap_time trunk
    set_dont_touch [get_cells [list [$last getName] [$trunk getName]]]
    set_dont_touch [get_nets [list [[[$last findITerm Y] getNet] getName] [[[$trunk findITerm Y] getNet] getName]]]
}
foreach chain $chains {
    lassign $chain inst_name pin_name last tap_name tap_time
    set time [late_arrival $inst_name/$pin_name]
    puts [format "macro clock: %-44s tap %-26s %.1f, %s, pin %.1f, %.1f ps ahead" $inst_name $tap_name $tap_time \
        [[$last getMaster] getName] $time [expr {$leaf_mean - $time}]]
}

# timing on the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
