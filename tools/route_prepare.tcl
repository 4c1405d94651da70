# clock wires on M5 to M7
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
set_net_routing -layers M5-M7 [get_nets $clock_nets]
puts "route prepare: [llength $clock_nets] clock nets on M5 to M7"
