# Both corners are loaded, as in the final timing, so that the port budgets' reference register is the
# one nearest the mean clock arrival at every corner. The parasitics are read first, as sign-off does,
# because that register is picked when the constraints are read.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
