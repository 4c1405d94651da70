source [file join [file dirname [info script]] .. flow clock_tree.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# clock wires on M5 and above
set_wire_rc -clock -layer M5

# root clock gate and its enable flop beside the clk pin
set root_cells [place_root_gate]
set row_height [row_height]

# The table SRAM's clock pin comes off the tree, which would otherwise balance it with the registers.
# Each regfile clock pin keeps its own gate, and the gate's clock pin comes off the tree instead. The
# post-tree step feeds both from early chains ahead of the leaves.
set ::macro_clock_pins {}
set ::bank_gates {}
set core_rows_gap 1.08
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isClocked] && $pin_name ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {$pin_name eq "clk"} {
            lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
            $iterm disconnect
            continue
        }

        # the gate that drives this pin alone
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            }
        }
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} {
            error "clock prepare: [$inst getName]/$pin_name is not driven by a gate of its own"
        }
        set gate [[lindex $drivers 0] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "clock prepare: [$inst getName]/$pin_name is driven by [[$gate getMaster] getName], not a clock gate"
        }
        set clock_pin [$gate findITerm CLK]
        lappend ::bank_gates [list [$inst getName] $pin_name [$gate getName] [[$clock_pin getNet] getName]]
        $clock_pin disconnect

        # Beside the macro's clock pins in the pair channel, the read gate next to the macro and the
        # write gate beyond it. Legalisation below moves them to free sites.
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set macro_box [$inst getBBox]
        set width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
        set step [expr {$pin_name eq "rclk" ? 0 : 1}]
        if {abs([$box xMax] - [$macro_box xMax]) < abs([$box xMin] - [$macro_box xMin])} {
            set x [expr {$pin_x + $core_rows_gap + $step * ($width + 0.2)}]
        } else {
            set x [expr {$pin_x - $core_rows_gap - ($step + 1) * $width - $step * 0.2}]
        }
        set y [expr {$pin_y - $row_height}]
        place_inst -name [$gate getName] -location [list $x $y]
    }
}
if {[llength $::bank_gates] != 32} {
    error "clock prepare: [llength $::bank_gates] gated regfile clock pins, expected 32"
}
detailed_placement

# The tree builder would move the gates to the middle of their loads, away from the pins and the flops.
foreach inst $root_cells {
    $inst setPlacementStatus LOCKED
}
foreach entry $::bank_gates {
    [$block findInst [lindex $entry 2]] setPlacementStatus LOCKED
}
puts "clock prepare: [llength $::macro_clock_pins] macro clock pins and [llength $::bank_gates] bank gates taken off the tree"
