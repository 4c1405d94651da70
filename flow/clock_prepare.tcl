source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

# clock wires on M5 and above
set_wire_rc -clock -layer M5

# root clock gate and its enable flop beside the clk pin
set root_cells [place_root_gate]
detailed_placement

# The tree builder would move the gate to the middle of its loads, away from the pin and the flop.
foreach inst $root_cells {
    $inst setPlacementStatus LOCKED
}

# Macro clock pins come off the tree, which would otherwise balance them with the registers. The
# post-tree step hangs them on the register tree ahead of the leaves.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"
