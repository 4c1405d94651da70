# changed wiring only, routed in a scratch session in which every other net is special wiring
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(TRIMMED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $::env(THREADS)
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]

proc fail {message} {
    error "route changes: $message"
}

proc find_iterm {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        fail "no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        fail "no pin $name"
    }
    return $iterm
}

proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

proc shape_level {shape} {
    if {[$shape isVia]} {
        return [[[shape_via $shape] getTopLayer] getRoutingLevel]
    }
    return [[$shape getTechLayer] getRoutingLevel]
}

proc overlaps {shape box} {
    return [expr {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin]
                  && [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]}]
}

# special wiring that a first session held already: the shapes on the pin boxes $skip removed
proc open_held {net skip} {
    set removed 0
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            foreach pin $skip {
                if {$level <= 2 && [overlaps $box $pin]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
    return $removed
}

# regular wiring as special wiring of its own net, but for the shapes on the pin boxes $skip
proc hold_wiring {net iterator shape {skip {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        open_held $net $skip
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set open 0
        foreach box $skip {
            if {[shape_level $shape] <= 2 && [overlaps $shape $box]} {
                set open 1
            }
        }
        if {$open} {
            continue
        }
        if {[$shape isVia]} {
            set via [shape_via $shape]
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    return $shapes
}

# Two sessions. The first routes the new nets whole. In the second, which starts from the first's DEF with
# the new nets held too, a net that gains a pin is held as special wiring, so that none of it moves, and a net
# of its own joins the new pin to its anchor, a pin that the net keeps. The accesses of the anchor candidates
# are left out of the held wiring so that the router can reach them, and the held wiring's shorts and small
# areas there belong to the scratch session alone.
set phase $::env(PHASE)
if {$phase ni {new branch}} {
    fail "PHASE is new or branch"
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed [dict create]
set anchored [dict create]
set file [open $::env(NETS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name kind gained lost anchor
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    if {$phase eq "new" && $kind eq "new"} {
        if {[$net getWire] ne "NULL"} {
            fail "new net $name has wiring"
        }
        dict set routed $name $net
    }
    if {$phase eq "branch" && $kind in {gained both}} {
        set candidates {}
        foreach pin [split $anchor " "] {
            lappend candidates [find_iterm $pin]
        }
        dict set anchored $name [list [find_iterm $gained] $candidates]
    }
}
close $file
if {[dict size $routed] + [dict size $anchored] == 0} {
    fail "no nets to route"
}

# Every other net is held as special wiring, since the router moves any regular wire near a net that it routes,
# fixed or dont_touch wires included.
set held 0
set shapes 0
set anchors [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $anchored $name]} {
        lassign [dict get $anchored $name] gained candidates
        set boxes {}
        foreach candidate $candidates {
            lappend boxes [$candidate getBBox]
        }
        incr shapes [hold_wiring $net $iterator $shape $boxes]
        set anchor [lindex $candidates 0]
        dict set anchors $name 0
        $net setSpecial
        set branch [odb::dbNet_create $block ${name}__branch]
        $gained disconnect
        $gained connect $branch
        $anchor disconnect
        $anchor connect $branch
        dict set routed $name $branch
        continue
    }
    if {[dict exists $routed $name] || [$net isSpecial]} {
        continue
    }
    incr shapes [hold_wiring $net $iterator $shape]
    $net setSpecial
    incr held
}
puts "route changes: $held nets held with $shapes shapes, [dict size $routed] nets to route,\
    [dict size $anchored] of them from the new pin to an anchor"

# new wiring up to TOP_LAYER
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(TOP_LAYER)
# A branch that breaks a rule beside another net is routed again to the next anchor candidate.
for {set round 1} {1} {incr round} {
    global_route -verbose
    detailed_route {*}$::env(ROUTE_ARGS) -top_routing_layer $::env(TOP_LAYER) -output_drc $::env(DRC_REPORT)

    set faulty {}
    set file [open $::env(DRC_REPORT)]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
            continue
        }
        set nets {}
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        foreach net $nets {
            if {[regexp {^(.*)__branch$} $net -> base]} {
                foreach other $nets {
                    if {$other ne $net && $other ne $base} {
                        lappend faulty $base
                    }
                }
            }
        }
    }
    close $file
    set faulty [lsort -unique $faulty]
    if {[llength $faulty] == 0} {
        break
    }
    if {$round == 3} {
        fail "branches still break rules after three rounds: [join $faulty { }]"
    }
    puts "route changes: round $round leaves branches beside other nets' wiring: [join $faulty { }]"
    foreach name $faulty {
        lassign [dict get $anchored $name] gained candidates
        set index [expr {[dict get $anchors $name] + 1}]
        if {$index >= [llength $candidates]} {
            fail "$name has no anchor left"
        }
        set branch [dict get $routed $name]
        odb::dbWire_destroy [$branch getWire]
        set old [lindex $candidates [dict get $anchors $name]]
        $old disconnect
        $old connect [$block findNet $name]
        [lindex $candidates $index] disconnect
        [lindex $candidates $index] connect $branch
        dict set anchors $name $index
        puts "route changes: $name anchored at [[[lindex $candidates $index] getInst] getName] in round [expr {$round + 1}]"
    }
}

if {$phase eq "new" && [file size $::env(DRC_REPORT)] > 0} {
    fail "the new nets break rules, see $::env(DRC_REPORT)"
}
dict for {name net} $routed {
    if {[$net getWire] eq "NULL"} {
        fail "$name is not routed"
    }
}
if {$phase eq "branch"} {
    set file [open $::env(ANCHORED) w]
    dict for {name entry} $anchored {
        set anchor [lindex $entry 1 [dict get $anchors $name]]
        puts $file "$name [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    }
    close $file
}
write_def $::env(OUT_DEF)
