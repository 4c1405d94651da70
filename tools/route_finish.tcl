# setup and hold on extracted wires
# The repair on global routes reads setup up to 20 ps better than extraction does, so the routed block
# is repaired once more, with a margin for the port budgets, whose reference register sign-off picks anew.
set_propagated_clock [all_clocks]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
    -route_args $::env(DETAILED_ROUTE_ARGS)
