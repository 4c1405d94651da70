# core clock
# The crossing and reset bounds stay one functional period, which a faster grade sets before it reads this file.
if {![info exists core_period]} {
    set core_period 680
}
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# Held high in this mode, so every scan flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# core ports
set core_inputs  [concat [get_ports {edge_tdata[*] edge_tvalid edge_tlast tile_tready scan_en}] $scan_core_in]
set core_outputs [concat [get_ports {edge_tready tile_tdata[*] tile_tvalid tile_tlast tile_tuser}] $scan_core_out]
set_input_delay  -max 5000 {*}$core_at $core_inputs
set_input_delay  -min 0    {*}$core_at $core_inputs
set_output_delay -max 5000 {*}$core_at $core_outputs
set_output_delay -min 0    {*}$core_at $core_outputs

# ring ports
set ring_inputs  [concat [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}] $scan_ring_in]
set ring_outputs [concat [get_ports {ring_out_valid ring_out_data[*]}] $scan_ring_out]
set_input_delay  -max 5000 {*}$ring_at $ring_inputs
set_input_delay  -min 0    {*}$ring_at $ring_inputs
set_output_delay -max 5000 {*}$ring_at $ring_outputs
set_output_delay -min 0    {*}$ring_at $ring_outputs
