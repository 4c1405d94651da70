# The broadcast registers of the issue stage and the lane array get copies near their loads. A copy
# takes the same D, clock and scan enable as its register, so the latency stays as it is, and the
# scan stitcher gives it a chain position of its own.
namespace eval clone_broadcast {
    variable patterns {
        {^u_sequencer\.(bcast_(nx|ny|offset|depth)|issue_(row|column))\[\d+\]$}
        {^u_lanes\.(clamp_table_row|clamp_depth|scale_depth_(negative|single|double))\[\d+\]$}
    }

    # A register is copied when its loads span more than the reach, which 95% of the block's other
    # registers stay within at the first global placement, when they number at least one a lane,
    # and when its paths come within a tenth of a period of failing. It gets at most three copies,
    # one for each lane group, and each copy takes at least four loads.
    variable reach       24.0
    variable min_loads   12
    variable min_share   4
    variable max_copies  4
    variable slack_share 0.1

    variable repeaters [dict create]
}

# buffer, inverter or neither, from the Liberty cell
proc clone_broadcast::repeater_kind {master} {
    variable repeaters
    set name [$master getName]
    if {![dict exists $repeaters $name]} {
        set kind ""
        set cell [sta::find_liberty_cell $name]
        if {$cell ne "NULL" && $cell ne ""} {
            if {[get_property $cell is_inverter]} {
                set kind inverter
            } elseif {[get_property $cell is_buffer]} {
                set kind buffer
            }
        }
        dict set repeaters $name $kind
    }
    return [dict get $repeaters $name]
}

proc clone_broadcast::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# leaf pins behind the buffers and inverters of a net, each with its parity, and the repeaters passed
proc clone_broadcast::fanout {net parity} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [repeater_kind [$inst getMaster]]
        set output [output_net $inst]
        if {$kind ne "" && $output ne "NULL"} {
            lappend result [list repeater $inst $kind]
            lappend result {*}[fanout $output [expr {$kind eq "inverter" ? !$parity : $parity}]]
            continue
        }
        lappend result [list leaf $iterm $parity]
    }
    return $result
}

proc clone_broadcast::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clone_broadcast::span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc clone_broadcast::centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

proc clone_broadcast::nearest {point centers} {
    set nearest 0
    set best inf
    set index 0
    foreach center $centers {
        set distance [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    return $nearest
}

# Regions of loads by Lloyd's rounds, seeded with equal slices along the wider side of the loads. The
# slice nearest to the register becomes the first region, which also takes the pinned loads. Returns a
# region per load.
proc clone_broadcast::regions {points pinned origin count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last  [expr {($index + 1) * [llength $sorted] / $count - 1}]
        lappend centers [centroid [lrange $sorted $first $last]]
    }
    set nearest [nearest $origin $centers]
    set centers [linsert [lreplace $centers $nearest $nearest] 0 [lindex $centers $nearest]]

    set assignment {}
    for {set round 0} {$round < 30} {incr round} {
        set previous $assignment
        set assignment {}
        foreach point $points keep $pinned {
            lappend assignment [expr {$keep ? 0 : [nearest $point $centers]}]
        }
        if {$assignment eq $previous} {
            break
        }
        for {set index 0} {$index < $count} {incr index} {
            set members {}
            foreach point $points region $assignment {
                if {$region == $index} {
                    lappend members $point
                }
            }
            if {[llength $members]} {
                lset centers $index [centroid $members]
            }
        }
    }
    return $assignment
}

# origin of a cell of the given width on the row and site nearest to a point
proc clone_broadcast::site_origin {rows x y width} {
    set best inf
    set origin [list $x $y R0]
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set row_x [expr {[$box xMin] + round(double($row_x - [$box xMin]) / $site) * $site}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best && [$box xMax] - [$box xMin] >= $width} {
            set best $distance
            set origin [list $row_x [$box yMin] [$row getOrient]]
        }
    }
    return $origin
}

# The flow's hooks run inside one of its procs, which the stitcher shares, so the work runs as a
# lambda to keep its variables local.
apply {{} {
    variable patterns
    variable reach
    variable min_loads
    variable min_share
    variable max_copies
    variable slack_share

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows  [$block getRows]

    # A block that sits on its rows is legalized again at the end. After global placement the cells
    # still overlap, and the copies are only put on rows, since the next placement places them all.
    set legal 1
    set row_y {}
    foreach row $rows {
        dict set row_y [[$row getBBox] yMin] 1
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore] && ![dict exists $row_y [lindex [$inst getLocation] 1]]} {
            set legal 0
            break
        }
    }

    # broadcast registers
    set registers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set register [lindex [split $name {$}] 0]
        foreach pattern $patterns {
            if {[regexp $pattern $register]} {
                lappend registers [list $inst $name $register]
                break
            }
        }
    }
    if {![llength $registers]} {
        error "clone broadcast: no broadcast register in the block"
    }

    estimate_parasitics -placement

    set list_path [expr {[info exists ::env(CLONE_LIST)] ? $::env(CLONE_LIST) : "$::env(RESULTS_DIR)/clones.tsv"}]
    set records {}
    set copied 0
    set inverters 0
    foreach entry $registers {
        lassign $entry inst name register
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }

        # loads behind the register's buffers and inverters, scan inputs aside
        set tree {}
        set leaves {}
        set inverter_master NULL
        foreach item [fanout $net 0] {
            if {[lindex $item 0] eq "repeater"} {
                lassign [lrange $item 1 end] repeater kind
                lappend tree $repeater
                if {$kind eq "inverter" && ($inverter_master eq "NULL" ||
                        [[$repeater getMaster] getWidth] > [$inverter_master getWidth])} {
                    set inverter_master [$repeater getMaster]
                }
            } elseif {[[[lindex $item 1] getMTerm] getName] ne "SI"} {
                lappend leaves [lrange $item 1 2]
            }
        }
        if {[llength $leaves] < $min_loads} {
            continue
        }
        set points [lmap leaf $leaves { center [[lindex $leaf 0] getInst] }]
        if {[span $points] <= $reach * $dbu} {
            continue
        }

        # placed timing
        set late 0
        if {[catch {find_timing_paths -from [sta::find_pin "[$inst getName]/CLK"] -group_path_count 1} paths]} {
            set paths {}
        }
        foreach path $paths {
            if {[$path slack] < $slack_share * [[$path target_clk] period]} {
                set late 1
            }
        }
        if {!$late} {
            continue
        }

        # The register keeps the logic in front of its own D, such as the hold path of an enable,
        # so that no copy feeds another.
        set own [dict create $inst 1]
        set nets [list [[$inst findITerm D] getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set inputs {}
            foreach fanin $nets {
                foreach iterm [$fanin getITerms] {
                    set driver [$iterm getInst]
                    if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]} {
                        continue
                    }
                    dict set own $driver 1
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend inputs [$input getNet]
                        }
                    }
                }
            }
            set nets $inputs
        }
        set pinned [lmap leaf $leaves { dict exists $own [[lindex $leaf 0] getInst] }]

        # fewest regions whose loads stay within the reach, each with a fair share
        set origin [center $inst]
        set assignment {}
        for {set count 2} {$count <= $max_copies} {incr count} {
            set trial [regions $points $pinned $origin $count]
            set shares {}
            foreach region $trial {
                dict incr shares $region
            }
            set fair 1
            for {set index 0} {$index < $count} {incr index} {
                if {![dict exists $shares $index] || [dict get $shares $index] < $min_share} {
                    set fair 0
                }
            }
            if {!$fair} {
                break
            }
            set assignment $trial
            set widest 0
            for {set index 0} {$index < $count} {incr index} {
                set members {}
                foreach point $points region $trial {
                    if {$region == $index} {
                        lappend members $point
                    }
                }
                if {[llength $members]} {
                    set widest [expr {max($widest, [span $members])}]
                }
            }
            if {$widest <= $reach * $dbu} {
                break
            }
        }
        if {![llength $assignment]} {
            continue
        }

        # The register keeps the first region and each other region gets a copy, on the same nets but
        # the scan input. Each sits at the centre of its loads.
        set width [[$inst getMaster] getWidth]
        foreach region [lsort -integer -unique $assignment] {
            set members {}
            set flipped 0
            foreach leaf $leaves point $points owner $assignment {
                if {$owner == $region} {
                    lappend members $point
                    incr flipped [lindex $leaf 1]
                }
            }
            lassign [site_origin $rows {*}[centroid $members] $width] copy_x copy_y orient
            if {$region == 0} {
                $inst setOrient $orient
                $inst setLocation $copy_x $copy_y
                continue
            }

            set copy_name "[$inst getName]_clone$region"
            set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ne "SI" && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            set copy_output [odb::dbNet_create $block "${copy_name}_[[$output getMTerm] getName]"]
            [$copy findITerm [[$output getMTerm] getName]] connect $copy_output
            $copy setOrient $orient
            $copy setLocation $copy_x $copy_y
            $copy setPlacementStatus PLACED

            # loads of the other polarity take a copy of the tree's strongest inverter
            set inverted NULL
            if {$flipped} {
                set inverter [odb::dbInst_create $block $inverter_master "${copy_name}_inv"]
                set inverted [odb::dbNet_create $block "${copy_name}_Q"]
                foreach iterm [$inverter getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $copy_output
                    } elseif {[$iterm isOutputSignal]} {
                        $iterm connect $inverted
                    }
                }
                lassign [site_origin $rows [expr {$copy_x + $width}] $copy_y [$inverter_master getWidth]] inverter_x inverter_y orient
                $inverter setOrient $orient
                $inverter setLocation $inverter_x $inverter_y
                $inverter setPlacementStatus PLACED
                incr inverters
            }

            set loads 0
            foreach leaf $leaves owner $assignment {
                if {$owner != $region} {
                    continue
                }
                lassign $leaf iterm parity
                $iterm disconnect
                $iterm connect [expr {$parity ? $inverted : $copy_output}]
                incr loads
            }
            lappend records [list [string map {\\ {}} $copy_name] $register $name $loads]
            incr copied
        }

        # repeaters of the old tree that lost all their loads
        foreach repeater [lreverse $tree] {
            set repeater_output [output_net $repeater]
            if {$repeater_output ne "NULL" && ![llength [$repeater_output getBTerms]]} {
                set used 0
                foreach iterm [$repeater_output getITerms] {
                    if {[$iterm isInputSignal]} {
                        set used 1
                    }
                }
                if {$used} {
                    continue
                }
                odb::dbInst_destroy $repeater
                odb::dbNet_destroy $repeater_output
            }
        }
    }

    # Cells made in odb get no supply connections, unlike those that the repairs add.
    if {$copied} {
        global_connect
    }
    if {$copied && $legal} {
        detailed_placement
    }

    set list_file [open $list_path w]
    puts $list_file "clone\tregister\tinstance\tloads"
    foreach record $records {
        puts $list_file [join $record \t]
    }
    close $list_file
    set copied_registers [llength [lsort -unique [lmap record $records { lindex $record 1 }]]]
    puts "clone broadcast: $copied_registers of [llength $registers] broadcast registers copied, $copied copies and\
        $inverters inverters, list in $list_path"
} clone_broadcast}
