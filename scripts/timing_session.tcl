# one corner's Liberty, the final database and its parasitics, and a mode's constraints
# The port budgets count from the registers' mean clock arrival, which the constraints measure as they
# are read, so the wires come first. They are read again after the constraints' loads.
define_corners $::env(CORNER)
foreach lib $::env(LIBS) {
    read_liberty -corner $::env(CORNER) $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)
