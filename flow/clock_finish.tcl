source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set leaf_mean [register_leaf_mean]
set taps [gated_taps 0]
puts [format "clock finish: register leaves at %.1f ps, %d taps on the gated branch" $leaf_mean [llength $taps]]

# Macro clock pins hang on a chain of one or two buffers of their own, fed from the nearest tap of the
# gated branch early enough for the chain, and the last buffer is sized so that the pins lead the
# register leaves by the advance at the slow corner.
set advance 60.0
set target [expr {$leaf_mean - $advance}]
set chain_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

# Measured delays of the two stages at the slow corner: a trunk along a bank row and a trunk beside the table.
set row_delay   130.0
set macro_delay 80.0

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
    lassign [best_tap $taps $target $delay $x $y] tap_net time
    set trunk [new_buffer macro_clock_$group BUFx16f $tap_net $x $y]
    set trunk_net [[$trunk findITerm Y] getNet]

    # one last buffer for each macro, beside its clock pins
    foreach inst_name [lsort -unique [lmap pin $pins { lindex $pin 0 }]] {
        set inst [$block findInst $inst_name]
        set pin [lsearch -exact -inline -index 0 $pins $inst_name]
        set last [new_buffer macro_clock_$index BUFx12f $trunk_net [lindex $pin 2] [lindex $pin 3]]
        foreach entry [lsearch -exact -all -inline -index 0 $pins $inst_name] {
            [$inst findITerm [lindex $entry 1]] connect [[$last findITerm Y] getNet]
        }
        lappend chains [list $inst_name [lindex $pin 1] $last [$tap_net getName] $time $trunk]
        incr index
    }
}
detailed_placement
estimate_parasitics -placement

# trunks sized to their group's mean, then each last stage to the target
foreach trunk [lsort -unique [lmap chain $chains { lindex $chain 5 }]] {
    set members [lsearch -all -inline -index 5 $chains $trunk]
    size_to_target $trunk [lmap chain $members { join [lrange $chain 0 1] / }] $target $chain_sizes
}
foreach chain $chains {
    lassign $chain inst_name pin_name last
    size_to_target $last [list $inst_name/$pin_name] $target $chain_sizes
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
repair_built_tree
