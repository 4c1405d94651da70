# core clock
# A faster grade sets core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 680
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# Held low in this mode. The flow sets SCAN_EN_FREE to time shift paths beside functional ones, so that
# they get hold repair. Both modes hold scan_en constant, so its own setup paths are left untimed there
# too, and its tree is still built for slew and fanout.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# edge stream
set_input_delay  -max 250 {*}$core_at [get_ports {edge_tdata[*] edge_tvalid edge_tlast}]
set_input_delay  -min 0   {*}$core_at [get_ports {edge_tdata[*] edge_tvalid edge_tlast}]
set_output_delay -max 250 {*}$core_at [get_ports edge_tready]
set_output_delay -min 0   {*}$core_at [get_ports edge_tready]

# tile stream
set_output_delay -max 270 {*}$core_at [get_ports {tile_tdata[*] tile_tvalid tile_tlast tile_tuser}]
set_output_delay -min 0   {*}$core_at [get_ports {tile_tdata[*] tile_tvalid tile_tlast tile_tuser}]
set_input_delay  -max 270 {*}$core_at [get_ports tile_tready]
set_input_delay  -min 0   {*}$core_at [get_ports tile_tready]

# register ring
set_input_delay  -max 5000 {*}$ring_at [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay  -min 0    {*}$ring_at [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay -max 5000 {*}$ring_at [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -min 0    {*}$ring_at [get_ports {ring_out_valid ring_out_data[*]}]

# scan, at half the period of each chain's clock
set scan_core_budget [expr {$core_period / 2.0}]
set_input_delay  -max $scan_core_budget {*}$core_at [concat $scan_core_in [get_ports scan_en]]
set_input_delay  -min 0   {*}$core_at [concat $scan_core_in [get_ports scan_en]]
set_output_delay -max $scan_core_budget {*}$core_at $scan_core_out
set_output_delay -min 0   {*}$core_at $scan_core_out
set_input_delay  -max 5000 {*}$ring_at $scan_ring_in
set_input_delay  -min 0    {*}$ring_at $scan_ring_in
set_output_delay -max 5000 {*}$ring_at $scan_ring_out
set_output_delay -min 0    {*}$ring_at $scan_ring_out
