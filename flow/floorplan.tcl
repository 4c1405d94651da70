# The platform's cells barred in synthesis stay barred in the floorplan's timing repair.
set_dont_use $::env(DONT_USE_CELLS)

# outline
# DIE_AREA and CORE_AREA are set for the flow's floorplan step, which reads them right after this hook.

set utilization 0.63
set aspect      1.6
set margin      2.16
set row_height  0.27
set site_width  0.054

# cells and macros as synthesized
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# die of width aspect * height whose core, inside the margin, holds the area at the utilization
set core_area [expr {$area / $utilization}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width  [expr {round(($core_area / $core_height) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: %.0f um2 of cells and macros, die %.2f x %.2f um, core %.2f x %.2f um" \
    $area $die_width $die_height $core_width $core_height]
