read_db $::env(VIEW_DB)

# Every layer that the block uses is blocked over the whole die, so the level above routes only on
# layers that the block leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

source [file join [file dirname [info script]] physical_masters.tcl]
write_verilog -remove_cells [physical_masters] $::env(VIEW_NETLIST)
