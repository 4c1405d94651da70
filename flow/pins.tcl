set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set bank_height [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $dbu}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# edge stream on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {edge_*}]

# tile stream on the east edge, between the two bank rows
set band_low  [expr {double([$core yMin]) / $dbu + $bank_height + 2.0}]
set band_high [expr {double([$core yMax]) / $dbu - $bank_height - 2.0}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_low $band_high] -pin_names [port_names {tile_*}]

# ring, clocks, resets and scan on the west half of the south edge
set south_end [expr {double([$die xMax]) / $dbu / 2.0}]
set_io_pin_constraint -region [format "bottom:0-%.2f" $south_end] \
    -pin_names [port_names {ring_* clk rst_n scan_*}]
