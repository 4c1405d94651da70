# tie nets of the spare groups, routed in a scratch session in which every other net is special wiring
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# The router moves any regular wire near a net that it routes, fixed or dont_touch wires included.
# Special wiring is only an obstacle to it, so every net but the tie nets is held as special wiring.
set tie_nets {}
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "route ties: [$net getName] has wiring already"
        }
        lappend tie_nets $net
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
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
    }
    $net setSpecial
    incr held
}
puts "route ties: $held nets held with $shapes shapes, [llength $tie_nets] tie nets to route"
if {[llength $tie_nets] == 0} {
    error "route ties: no tie nets"
}

source $::env(FASTROUTE_TCL)

global_route -verbose
detailed_route {*}$::env(ROUTE_ARGS) -output_drc $::env(DRC_REPORT)

foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        error "route ties: [$net getName] is not routed"
    }
}
write_def $::env(OUT_DEF)
