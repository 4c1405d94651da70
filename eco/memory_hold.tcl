# memories held during scan shift and core reset, on the routed database of release 1.0
read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "memory hold: no cell $name"
    }
    return $found
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "memory hold: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# objects of the start database
set table {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend table $inst }
        fakeregfile_128x64 { lappend banks $inst }
    }
}
if {[llength $table] != 1 || [llength $banks] != 16} {
    error "memory hold: found [llength $table] table SRAMs and [llength $banks] banks, expected 1 and 16"
}
set table [lindex $table 0]

set enable_pins [list [$table findITerm ce_in]]
foreach bank [lsort -dictionary [lmap bank $banks {$bank getName}]] {
    set inst [$block findInst $bank]
    lappend enable_pins [$inst findITerm ren_in] [$inst findITerm wen_in]
}
if {[llength $enable_pins] != 33} {
    error "memory hold: found [llength $enable_pins] enable pins, expected 33"
}

set synchronizer {}
foreach inst [$block getInsts] {
    if {[string match {u_core_reset.reset_stage2*} [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
        lappend synchronizer $inst
    }
}
if {[llength $synchronizer] != 1} {
    error "memory hold: found [llength $synchronizer] second stages of the core reset synchronizer"
}
set synchronizer [lindex $synchronizer 0]
set reset_active [[$synchronizer findITerm QN] getNet]

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
    error "memory hold: no VDD or VSS net"
}

# rows and the cells in them
# Fill cells are the only free space of the routed block. A new cell takes the fill nearest to its
# target in a run of fill wide enough, and only the fill under it is removed.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list $y $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $fill $inst]
    }
}

# fill runs of a row: {start end}
proc fill_runs {y} {
    set runs {}
    set start -1
    set end -1
    if {![dict exists $::row_cells $y]} {
        return {}
    }
    foreach cell [lsort -integer -index 0 [dict get $::row_cells $y]] {
        lassign $cell left right fill
        if {$fill && $left == $end} {
            set end $right
        } elseif {$fill} {
            if {$start >= 0} {
                lappend runs [list $start $end]
            }
            set start $left
            set end $right
        } else {
            if {$start >= 0} {
                lappend runs [list $start $end]
            }
            set start -1
            set end -1
        }
    }
    if {$start >= 0} {
        lappend runs [list $start $end]
    }
    return $runs
}

set removed_fill {}
set added {}

# place one new cell in the nearest fill run, within 20 rows of its target
proc place_near {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    foreach entry $::rows {
        lassign $entry y row
        set row_distance [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$row_distance > 20 * $::row_height} {
            continue
        }
        set origin_x [lindex [$row getOrigin] 0]
        foreach run [fill_runs $y] {
            lassign $run start end
            if {$end - $start < $width} {
                continue
            }
            set x [expr {$target_x - $width / 2}]
            set x [expr {max($start, min($end - $width, $x))}]
            set x [expr {$origin_x + (($x - $origin_x) / $::site_width) * $::site_width}]
            if {$x < $start} {
                incr x $::site_width
            }
            if {$x + $width > $end} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $x $y $row]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "memory hold: no free run for [$inst getName] near [microns $target_x] [microns $target_y]"
    }
    lassign $best x y row

    # remove the fill under the cell; what is left of it is filled again at the end
    set kept {}
    foreach cell [dict get $::row_cells $y] {
        lassign $cell left right fill other
        if {$fill && $left < $x + $width && $right > $x} {
            lappend ::removed_fill [list [$other getName] [[$other getMaster] getName] [microns $left] [microns $y]]
            odb::dbInst_destroy $other
        } else {
            lappend kept $cell
        }
    }
    lappend kept [list $x [expr {$x + $width}] 0 $inst]
    dict set ::row_cells $y $kept

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
}

proc add_cell {master_name name target_x target_y} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "memory hold: cannot create $name"
    }
    place_near $inst $target_x $target_y
    [$inst findITerm VDD] connect $::vdd
    [$inst findITerm VSS] connect $::vss
    return $inst
}

global_route -start_incremental

# hold gate beside the second stage of the core reset synchronizer
# It forms hold low-active: its output is high only with scan_en low and the core out of reset.
lassign [$synchronizer getLocation] sync_x sync_y
set scan_en [[$block findBTerm scan_en] getNet]
set hold_gate [add_cell NOR2x1_ASAP7_75t_L memory_hold_gate $sync_x $sync_y]
[$hold_gate findITerm A] connect $scan_en
[$hold_gate findITerm B] connect $reset_active
set hold_n [new_net memory_hold_n]
[$hold_gate findITerm Y] connect $hold_n

set root [add_cell BUFx4_ASAP7_75t_L memory_hold_root_buffer $sync_x $sync_y]
[$root findITerm A] connect $hold_n
set root_net [new_net memory_hold_root]
[$root findITerm Y] connect $root_net

# enable gates, one beside each macro pin, on the channel side
set gates {}
foreach pin $enable_pins {
    set inst [$pin getInst]
    set macro_box [$inst getBBox]
    lassign [pin_center $pin] pin_x pin_y
    set offset [ord::microns_to_dbu 1.0]
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set target_x [expr {$pin_x + $offset}]
    } else {
        set target_x [expr {$pin_x - $offset}]
    }
    set pin_name [[$pin getMTerm] getName]
    set gate [add_cell AND2x2_ASAP7_75t_L "[$inst getName].${pin_name}_hold" $target_x $pin_y]

    set enable [$pin getNet]
    $pin disconnect
    [$gate findITerm A] connect $enable
    set held [new_net "[$inst getName].${pin_name}_held"]
    [$gate findITerm Y] connect $held
    $pin connect $held
    lappend gates [list $gate $enable $held $target_x $pin_y]
}

# hold tree: the root feeds the table's gate and one trunk buffer for each bank row, and each trunk
# one buffer for each channel, which feeds the four gates of the two banks that face it
set table_gate [lindex $gates 0 0]
[$table_gate findITerm B] connect $root_net

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set channels [dict create]
foreach entry [lrange $gates 1 end] {
    lassign $entry gate enable held x y
    set side [expr {$y > $middle ? "north" : "south"}]
    dict lappend channels [list $side [expr {round([ord::dbu_to_microns $x])}]] $entry
}

# the gates of one channel lie within its 10 um, and channels are 27 um apart
set merged [dict create]
foreach key [lsort -index 1 -integer [dict keys $channels]] {
    lassign $key side x
    set target $key
    foreach other [dict keys $merged] {
        lassign $other other_side other_x
        if {$other_side eq $side && abs($other_x - $x) <= 12} {
            set target $other
        }
    }
    foreach entry [dict get $channels $key] {
        dict lappend merged $target $entry
    }
}
if {[dict size $merged] != 8} {
    error "memory hold: found [dict size $merged] bank channels, expected 8"
}

foreach side {north south} {
    set keys {}
    foreach key [dict keys $merged] {
        if {[lindex $key 0] eq $side} {
            lappend keys $key
        }
    }
    set keys [lsort -index 1 -integer $keys]
    set centre_x 0
    set centre_y 0
    set count 0
    foreach key $keys {
        foreach entry [dict get $merged $key] {
            incr centre_x [lindex $entry 3]
            incr centre_y [lindex $entry 4]
            incr count
        }
    }
    set trunk [add_cell BUFx4_ASAP7_75t_L memory_hold_${side}_buffer [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
    [$trunk findITerm A] connect $root_net
    set trunk_net [new_net memory_hold_$side]
    [$trunk findITerm Y] connect $trunk_net

    set index 0
    foreach key $keys {
        set entries [dict get $merged $key]
        set x 0
        set y 0
        foreach entry $entries {
            incr x [lindex $entry 3]
            incr y [lindex $entry 4]
        }
        set x [expr {$x / [llength $entries]}]
        set y [expr {$y / [llength $entries]}]
        set name memory_hold_${side}_$index
        set buffer [add_cell BUFx2_ASAP7_75t_L ${name}_buffer $x $y]
        [$buffer findITerm A] connect $trunk_net
        set channel_net [new_net $name]
        [$buffer findITerm Y] connect $channel_net
        foreach entry $entries {
            [[lindex $entry 0] findITerm B] connect $channel_net
        }
        incr index
    }
}

# every gate input driven
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "memory hold: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $rerouted $net] >= 0} {
            continue
        }
        lappend rerouted $net
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# the flow's layers and adjustments of global route, which the database does not keep
source $::env(FASTROUTE_TCL)
global_route -end_incremental
detailed_route {*}$::env(ROUTE_ARGS) -output_drc $::env(DRC_REPORT)

# fill the rest of the removed fill
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set refill {}
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        lappend refill $inst
    }
}

# record
set report [open $::env(REPORT) w]
puts $report "cells added: [llength $added]"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report "  added [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
}
puts $report "fill removed: [llength $removed_fill]"
foreach entry $removed_fill {
    puts $report "  removed [join $entry]"
}
puts $report "fill added: [llength $refill]"
foreach inst $refill {
    lassign [$inst getLocation] x y
    puts $report "  refill [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]"
}
puts $report "nets rerouted: [llength $rerouted]"
foreach net $rerouted {
    puts $report "  rerouted [$net getName]"
}
close $report

write_db $::env(OUT_DB)
