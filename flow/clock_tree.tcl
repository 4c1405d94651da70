# Procedures of the clock tree hooks, sourced by each level's PRE_CTS_TCL and POST_CTS_TCL. The flow
# sources a hook inside a procedure, so these take what they need as arguments or from the database.

# height of the core rows, in um
proc row_height {} {
    set block [ord::get_db_block]
    expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}
}

# The root clock gate and its enable flop beside the clk pin. Both are returned, to be locked once
# legalised, since the tree builder would move the gate to the middle of its loads.
proc place_root_gate {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin [[$block findBTerm clk] getBBox]
    set gate [$block findInst u_root_gate.u_icg]
    set enable [$block findInst {enable_q$_DFF_P_}]
    if {$gate eq "NULL" || $enable eq "NULL"} {
        error "clock prepare: root clock gate or enable flop not found"
    }
    set gate_x [expr {double([$pin xMin]) / $dbu}]
    set gate_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 2 * [row_height]}]
    set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
    place_inst -name [$gate getName] -location [list $gate_x $gate_y]
    place_inst -name [$enable getName] -location [list [expr {$gate_x + $gate_width + 0.5}] $gate_y]
    list $gate $enable
}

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

# mean late arrival at the register leaves of clk, the macros being off the tree
proc register_leaf_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set total [expr {$total + [late_arrival [get_full_name $pin]]}]
        incr count
    }
    expr {$total / $count}
}

# Taps of the gated branch, from the root gate down to the nets that drive registers: the output net
# of each of its buffers and, with inputs set, the net that feeds the buffer too, each as
# {net arrival x y} with the arrival at that buffer pin and the buffer's place.
proc gated_taps {inputs} {
    set block [ord::get_db_block]
    set taps {}
    set queue [list [[[$block findInst u_root_gate.u_icg] findITerm GCLK] getNet]]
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
                lappend taps [list $output [late_arrival [$inst getName]/Y] {*}[instance_center $inst]]
                if {$inputs} {
                    lappend taps [list $net [late_arrival [$inst getName]/A] {*}[instance_center $inst]]
                }
            }
        }
    }
    return $taps
}

# the tap whose arrival is nearest to the one wanted at (x, y), the nearer the better
proc best_tap {taps target delay x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_cost 1e12
    foreach tap $taps {
        lassign $tap tap_net time tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($target - $delay - $time) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

# a clock buffer of the given size on net input, at (x, y) in database units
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

# The size among sizes that brings the mean late arrival at pins nearest to target, given to inst.
proc size_to_target {inst pins target sizes} {
    set best_size ""
    set best_error 1e9
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [late_arrival $pin] - $target}]
        }
        set error [expr {abs($total / [llength $pins])}]
        if {$error < $best_error} {
            set best_error $error
            set best_size $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster ${best_size}_ASAP7_75t_L]
}

# timing repair on the built tree
proc repair_built_tree {} {
    set ::clock_tree_built 1
    source $::env(CTS_SDC_FILE)
    estimate_parasitics -placement
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
