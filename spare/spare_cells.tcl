# spare groups in the free sites of the routed release 1.3, every cell of it kept in place
read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set group_cells {
    TIELOx1 1 INVx2 2 BUFx4f 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 SDFHx1 2
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
    error "spare cells: no VDD or VSS net"
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare cells: [$inst getName] exists already"
    }
}

# planned places
set places {}
set file [open $::env(PLACES)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] group kind x y
    lappend places [list $group $kind [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $file
if {[llength $places] == 0} {
    error "spare cells: no places in $::env(PLACES)"
}

# rows and their cells
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Free sites are the fill and decap cells; no placer runs, so no cell of release 1.3 moves. Sites within
# a site and a row of a clock buffer or gate are taken only where the nearest other place is more than
# CLEAR_UM farther, to keep the tie wires off the tree's cells.
set clock_boxes {}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $spacer $inst]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_boxes [list [expr {[$box xMin] - $site_width}] [expr {[$box yMin] - $row_height}] \
                [expr {[$box xMax] + $site_width}] [expr {[$box yMax] + $row_height}]]
            break
        }
    }
}
puts "spare cells: [llength $clock_boxes] clock tree cells kept clear"

# Each row has six M2 tracks between its rails. A free site needs the middle four clear of signal
# wiring, since the input pins of the small cells reach only three of them and need access points
# there, and a flop, whose own M2 would break the end-of-line rules of a wire stopping beside it, needs
# all six. The tie wires may not move that wiring. Wires count two sites longer at each end.
set track_offsets {45 81 117 153 189 225}
set track_half_width 9
set margin [expr {2 * $site_width}]
set blocked [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set bottom [expr {([$shape yMin] / $row_height) * $row_height}]
        for {set y $bottom} {$y < [$shape yMax]} {incr y $row_height} {
            foreach offset $track_offsets {
                set track [expr {$y + $offset}]
                if {[$shape yMin] < $track + $track_half_width && [$shape yMax] > $track - $track_half_width} {
                    dict lappend blocked $y [list $offset [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
                }
            }
        }
    }
}

# x intervals of a row in which these tracks are clear
proc clear_intervals {y needed} {
    set events {}
    if {[dict exists $::blocked $y]} {
        set by_track [dict create]
        foreach entry [dict get $::blocked $y] {
            lassign $entry offset left right
            if {$offset in $needed} {
                dict lappend by_track $offset [list $left $right]
            }
        }
        dict for {offset intervals} $by_track {
            set merged {}
            foreach interval [lsort -integer -index 0 $intervals] {
                lassign $interval left right
                if {[llength $merged] && $left <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
                } else {
                    lappend merged [list $left $right]
                }
            }
            foreach interval $merged {
                lappend events [list [lindex $interval 0] 1] [list [lindex $interval 1] -1]
            }
        }
    }
    set count 0
    set start -1000000000
    set intervals {}
    foreach event [lsort -integer -index 0 $events] {
        lassign $event x step
        set was_clear [expr {$count == 0}]
        incr count $step
        set is_clear [expr {$count == 0}]
        if {$was_clear && !$is_clear} {
            lappend intervals [list $start $x]
        } elseif {!$was_clear && $is_clear} {
            set start $x
        }
    }
    if {$count == 0} {
        lappend intervals [list $start 1000000000]
    }
    return $intervals
}

set run_cache [dict create]
proc free_runs {y needed} {
    if {[dict exists $::run_cache $y,$needed]} {
        return [dict get $::run_cache $y,$needed]
    }
    set runs {}
    set start -1
    set end -1
    if {![dict exists $::row_cells $y]} {
        return {}
    }
    foreach cell [lsort -integer -index 0 [dict get $::row_cells $y]] {
        lassign $cell left right spacer
        if {$spacer && $left == $end} {
            set end $right
        } else {
            if {$start >= 0} {
                lappend runs [list $start $end]
            }
            if {$spacer} {
                set start $left
                set end $right
            } else {
                set start -1
                set end -1
            }
        }
    }
    if {$start >= 0} {
        lappend runs [list $start $end]
    }

    # A site is kept free at each end of a run, since the pins of a cell that abuts another can lose
    # their access points to the neighbour's vias.
    set cut {}
    set clear [clear_intervals $y $needed]
    foreach run $runs {
        lassign $run start end
        incr start $::site_width
        incr end -$::site_width
        foreach interval $clear {
            lassign $interval left right
            if {$right > $start && $left < $end} {
                lappend cut [list [expr {max($start, $left)}] [expr {min($end, $right)}]]
            }
        }
    }
    dict set ::run_cache $y,$needed $cut
    return $cut
}

proc near_clock {left bottom right top} {
    foreach box $::clock_boxes {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
            return 1
        }
    }
    return 0
}

# best free place for a cell of this width near the target: {cost x y row}
proc best_place {width needed target_x target_y clear} {
    set best {}
    dict for {y row_list} $::rows {
        set row_distance [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$row_distance > 40 * $::row_height} {
            continue
        }
        foreach run [free_runs $y $needed] {
            lassign $run start end
            if {$end - $start < $width} {
                continue
            }
            set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
            set row {}
            foreach candidate $row_list {
                set box [$candidate getBBox]
                if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
                    set row $candidate
                }
            }
            if {$row eq ""} {
                continue
            }
            set origin_x [lindex [$row getOrigin] 0]
            set x [expr {$origin_x + (($x - $origin_x) / $::site_width) * $::site_width}]
            if {$x < $start} {
                incr x $::site_width
            }
            if {$x + $width > $end} {
                continue
            }
            if {$clear && [near_clock $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $row]
            }
        }
    }
    return $best
}

set removed {}
set added {}

# A cell takes the free place nearest to its group's target, away from the tree where one lies within
# the clear distance. Only the spacers under it go, and the rest of their sites is filled again later.
proc place_cell {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set needed [lrange $::track_offsets 1 end-1]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set needed $::track_offsets
    }
    set best [best_place $width $needed $target_x $target_y 1]
    set open [best_place $width $needed $target_x $target_y 0]
    if {$best eq "" || ($open ne "" && [lindex $best 0] - [lindex $open 0] > [ord::microns_to_dbu $::env(CLEAR_UM)])} {
        set best $open
    }
    if {$best eq ""} {
        error "spare cells: no free place for [$inst getName] near [microns $target_x] [microns $target_y]"
    }
    lassign $best cost x y row

    set kept {}
    foreach cell [dict get $::row_cells $y] {
        lassign $cell left right spacer other
        if {$spacer && $left < $x + $width && $right > $x} {
            lappend ::removed [list [$other getName] [[$other getMaster] getName] [microns $left] [microns $y]]
            odb::dbInst_destroy $other
        } else {
            lappend kept $cell
        }
    }
    lappend kept [list $x [expr {$x + $width}] 0 $inst]
    dict set ::row_cells $y $kept
    foreach key [dict keys $::run_cache $y,*] {
        dict unset ::run_cache $key
    }

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
}

# groups: the tie cell nearest the target, then the widest cells first
set order {}
foreach {type count} $group_cells {
    lappend order [list $type $count [[$db findMaster ${type}_ASAP7_75t_L] getWidth]]
}
set order [concat [lrange $order 0 0] [lsort -integer -decreasing -index 2 [lrange $order 1 end]]]

set tie_nets {}
foreach place $places {
    lassign $place group kind target_x target_y
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    lappend tie_nets $tie_net
    set members {}
    foreach entry $order {
        lassign $entry type count
        set master [$db findMaster ${type}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "spare cells: no cell ${type}_ASAP7_75t_L"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${type}_$index]
            place_cell $inst $target_x $target_y
            lappend members $inst
        }
    }

    # supplies, then every input on the group's tie cell
    foreach inst $members {
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            } elseif {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
                $iterm connect $tie_net
            }
        }
    }
}

# every input tied and no output connected
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set tie [expr {[string match TIELO* [[$inst getMaster] getName]] || [$iterm isInputSignal]}]
        if {$tie && [$iterm getNet] eq "NULL"} {
            error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
        if {!$tie && [$iterm getNet] ne "NULL"} {
            error "spare cells: output [$inst getName]/[[$iterm getMTerm] getName] is connected"
        }
    }
}

set report [open $::env(REPORT) w]
puts $report "groups: [llength $places]"
puts $report "cells added: [llength $added]"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report "  added [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
}
puts $report "spacers removed: [llength $removed]"
foreach entry $removed {
    puts $report "  removed [join $entry]"
}
puts $report "tie nets: [llength $tie_nets]"
close $report

# dont_touch of release 1.3, which its DEF does not carry
set held [open $::env(HELD) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $held "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $held "net [$net getName]"
    }
}
close $held

# the channel blockages are soft with a density limit, which DEF readers refuse
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def $::env(OUT_DEF)
