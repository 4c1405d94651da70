# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# clock domain crossing
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer
# with held data, so it is bounded to one core period instead of timed, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets
# rst_n and ring_rst_n are asserted asynchronously and released through their synchronizers,
# so they carry the same one-period bound and no hold check.
set_input_delay 0 [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk]
set ring_at [at_mean_arrival ring_clk]

# scan chain 15 is the ring domain's own
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_ring_in  [get_ports {scan_in[15]}]
set scan_ring_out [get_ports {scan_out[15]}]
