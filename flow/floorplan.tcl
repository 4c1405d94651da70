# The platform's cells barred in synthesis stay barred in the floorplan's timing repair.
set_dont_use $::env(DONT_USE_CELLS)

# outline
# DIE_AREA and CORE_AREA are set for the flow's floorplan step, which reads them right after this hook.
# The outline was frozen with the RTL: 3,381 sites by 417 rows, sized at the freeze for 63% utilization.

set margin      2.16
set row_height  0.27
set site_width  0.054
set core_width  [expr {3381 * $site_width}]
set core_height [expr {417 * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

# cells and macros as synthesized
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: %.0f um2 of cells and macros, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $area $die_width $die_height $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
