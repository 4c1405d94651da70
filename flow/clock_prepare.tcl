set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# clock wires on M5 and above
set_wire_rc -clock -layer M5

# root clock gate and its enable flop beside the clk pin
set pin [[$block findBTerm clk] getBBox]
set row_height 0.27
set gate [$block findInst u_root_gate.u_icg]
set enable [$block findInst {enable_q$_DFF_P_}]
if {$gate eq "NULL" || $enable eq "NULL"} {
    error "clock prepare: root clock gate or enable flop not found"
}
set gate_x [expr {double([$pin xMin]) / $dbu}]
set gate_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 2 * $row_height}]
set gate_width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
place_inst -name [$gate getName] -location [list $gate_x $gate_y]
place_inst -name [$enable getName] -location [list [expr {$gate_x + $gate_width + 0.5}] $gate_y]
detailed_placement

# The tree builder would move the gate to the middle of its loads, away from the pin and the flop.
$gate setPlacementStatus LOCKED
$enable setPlacementStatus LOCKED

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
