source [file join [file dirname [info script]] .. flow clock_tree.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set leaf_mean [register_leaf_mean]
set taps [gated_taps 1]
puts [format "clock finish: register leaves at %.1f ps, %d taps on the gated branch" $leaf_mean [llength $taps]]

# The table SRAM's clock pin hangs on a chain of two buffers of its own, a trunk and a last buffer
# beside the pin. Each regfile clock pin hangs on a feed buffer at the tap, a trunk along its bank row
# and its own gate, which is slower than the last buffer that it replaces. A chain starts on a net of
# the gated branch, at the output of one of its buffers or on the net that feeds it, at that buffer's
# place, whichever leaves room for the chain. The table's trunk and each row's feed buffer are sized
# to their group's mean, and the table's last buffer so that its pin leads the register leaves by the
# advance at the slow corner. The gates' delay is included.
set advance 60.0
set target [expr {$leaf_mean - $advance}]
set chain_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

# Measured delays of each chain at the slow corner, wire from the tap included: a feed buffer, a trunk
# along a bank row and a gate, and a trunk beside the table with its last buffer.
set row_delay   175.0
set macro_delay 80.0

# sinks of each group: the table's clock pin, and the clock pins of the bank gates of each row
set groups {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [[$inst getMaster] getName] [list $inst_name $pin_name $x $y $inst_name $pin_name]
}
foreach entry $::bank_gates {
    lassign $entry inst_name pin_name gate_name
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    lassign [instance_center $gate] x y
    set group [[$inst getMaster] getName]_[expr {$y > $die_middle ? "north" : "south"}]
    dict lappend groups $group [list $gate_name CLK $x $y $inst_name $pin_name]
}

set index 0
set chains {}
dict for {group sinks} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }]] / [llength $sinks]}]
    set bank_row [expr {[llength $sinks] > 1}]

    # tap that leaves room for the chain, the nearer the better
    set delay [expr {$bank_row ? $row_delay : $macro_delay}]
    lassign [best_tap $taps $target $delay $x $y] tap_net time tap_x tap_y
    if {$bank_row} {
        set feed [new_buffer macro_clock_${group}_feed BUFx8 $tap_net $tap_x $tap_y]
        set trunk [new_buffer macro_clock_$group BUFx16f [[$feed findITerm Y] getNet] $x $y]
        set sized $feed
    } else {
        set trunk [new_buffer macro_clock_$group BUFx16f $tap_net $x $y]
        set sized $trunk
    }
    set trunk_net [[$trunk findITerm Y] getNet]

    foreach sink $sinks {
        lassign $sink sink_name sink_pin sink_x sink_y inst_name pin_name
        if {$bank_row} {
            set last [$block findInst $sink_name]
            [$last findITerm CLK] connect $trunk_net
        } else {
            set last [new_buffer macro_clock_$index BUFx12f $trunk_net $sink_x $sink_y]
            [[$block findInst $inst_name] findITerm $pin_name] connect [[$last findITerm Y] getNet]
            incr index
        }
        lappend chains [list $inst_name $pin_name $last [$tap_net getName] $time $sized $trunk [expr {!$bank_row}]]
    }
}
detailed_placement
estimate_parasitics -placement

# the sized stage of each group to the group's mean, then the table's last buffer to the target
foreach stage [lsort -unique [lmap chain $chains { lindex $chain 5 }]] {
    set members [lsearch -all -inline -index 5 $chains $stage]
    size_to_target $stage [lmap chain $members { join [lrange $chain 0 1] / }] $target $chain_sizes
}
foreach chain $chains {
    lassign $chain inst_name pin_name last tap_name tap_time sized trunk sized_last
    if {$sized_last} {
        size_to_target $last [list $inst_name/$pin_name] $target $chain_sizes
    }
}
detailed_placement
estimate_parasitics -placement

# Repair would resize, buffer or remove the chains and the gates, so they are kept as built.
foreach chain $chains {
    lassign $chain inst_name pin_name last tap_name tap_time sized trunk
    set output [$last findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$last findITerm Y]
    }
    set stages [lsort -unique [list $last $sized $trunk]]
    set_dont_touch [get_cells [lmap stage $stages { $stage getName }]]
    set_dont_touch [get_nets [concat [list [[$output getNet] getName]] \
        [lmap stage [list $sized $trunk] { [[$stage findITerm Y] getNet] getName }]]]
}
foreach chain $chains {
    lassign $chain inst_name pin_name last tap_name tap_time sized
    set time [late_arrival $inst_name/$pin_name]
    puts [format "macro clock: %-44s %-4s tap %-26s %.1f, %s %s, pin %.1f, %.1f ps ahead" $inst_name $pin_name $tap_name \
        $tap_time [[$sized getMaster] getName] [[$last getMaster] getName] $time [expr {$leaf_mean - $time}]]
}

# timing on the built tree
repair_built_tree
