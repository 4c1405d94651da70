# Only this corner is loaded. With both in one session, the fast model took the slow corner's minimum
# period and some of its setup arcs.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
read_spef -corner $corner $::env(VIEW_SPEF)

# constraints on the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
