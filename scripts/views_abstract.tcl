read_db $::env(VIEW_DB)

# Every layer that the block uses is blocked over the whole die, so the level above routes only on
# layers that the block leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# taps, fill and decaps have no signal pins and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
