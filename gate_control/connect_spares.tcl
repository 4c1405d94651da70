# the control bit in spare cells of release 1.4: connections only, no cell added, moved or resized
read_db $::env(START_DB)
set block [ord::get_db_block]

proc fail {message} {
    error "connect spares: $message"
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the database keeps the netlist's escapes before brackets
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# registers in the fan-in of a net, through logic only
proc fanin_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [string map {\\ ""} [$inst getName]]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# spares by group and type, from release 1.4's spare list
set spares [dict create]
set groups [dict create]
set file [open $::env(SPARE_LIST)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] group cell master x y
    set type [lindex [split $master _] 0]
    set inst [find_inst $cell]
    if {[[$inst getMaster] getName] ne $master} {
        fail "$cell is [[$inst getMaster] getName], not $master"
    }
    dict lappend spares $group,$type $inst
    dict lappend groups $group [center $inst]
}
close $file
if {[dict size $groups] == 0} {
    fail "no spares in $::env(SPARE_LIST)"
}

set used {}
proc take {group type term} {
    global spares used
    if {![dict exists $spares $group,$type]} {
        fail "group $group has no $type"
    }
    foreach inst [dict get $spares $group,$type] {
        if {[lsearch -exact -index 0 $used $inst] < 0} {
            lappend used [list $inst $group $type $term]
            return $inst
        }
    }
    fail "group $group has no free $type"
}

proc group_center {group} {
    global groups
    set x 0
    set y 0
    set points [dict get $groups $group]
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# existing nets, found by the registers in their fan-in
set clear_pending [find_inst {u_registers.clear_pending$_DFF_P_}]
set clear_logic [[pin_net $clear_pending D] getITerms]
set clear_gate ""
foreach iterm $clear_logic {
    if {[$iterm isOutputSignal]} {
        set clear_gate [$iterm getInst]
    }
}
if {$clear_gate eq ""} {
    fail "no driver of clear_pending's D"
}
foreach iterm [$clear_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    set registers [fanin_registers $net 4]
    if {[lsearch -glob $registers {u_crossing.request_address*}] >= 0} {
        set decode_net $net
    } elseif {[lsearch -glob $registers {u_crossing.request_write*}] >= 0} {
        set request_net $net
    } elseif {[lsearch -glob $registers {u_core_reset.*}] >= 0} {
        set reset_net $net
    } elseif {[lsearch -glob $registers {u_crossing.request_data\[0\]*}] >= 0} {
        set data0_net $net
    }
}
foreach name {decode_net request_net reset_net data0_net} {
    if {![info exists $name]} {
        fail "no $name among the inputs of [$clear_gate getName]"
    }
}
set data1_register [find_inst {u_crossing.request_data[1]$_DFFE_PP_}]
set data1_net [pin_net $data1_register QN]
set leaf_net [pin_net $clear_pending CLK]
if {[llength [fanin_registers $leaf_net 0]] != 0 || ![string match clknet_leaf_* [$leaf_net getName]]} {
    fail "clear_pending's clock [$leaf_net getName] is no leaf net"
}

# the group nearest clear_pending holds the register and its logic
set here [center $clear_pending]
set register_group ""
foreach group [dict keys $groups] {
    set gap [distance $here [group_center $group]]
    if {$register_group eq "" || $gap < $best} {
        set register_group $group
        set best $gap
    }
}
puts "connect spares: register group $register_group, [microns $best] um from clear_pending"

set strobe_nand [take $register_group NAND2x1 "control write, inverted"]
set strobe_inv  [take $register_group INVx2 "control write"]
set select      [take $register_group AOI22x1 "gates_open load select"]
set reset_and   [take $register_group AND2x2 "gates_open core reset"]
set register    [take $register_group SDFHx1 "gates_open register"]
set output_inv  [take $register_group INVx2 "gates_open"]

# the next flop of the nearest core chain on the same leaf: the register goes in ahead of it
set next_flop ""
foreach iterm [$leaf_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]]
        || [[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set gap [distance [center $register] [center $inst]]
    if {$next_flop eq "" || $gap < $best} {
        set next_flop $inst
        set best $gap
    }
}
if {$next_flop eq ""} {
    fail "no scan flop on [$leaf_net getName]"
}
set chain_net [pin_net $next_flop SI]
set scan_enable_net [pin_net $next_flop SE]
puts "connect spares: chained ahead of [$next_flop getName] on [$chain_net getName], [microns $best] um away"

# bank gates by pair channel: north channel k has banks 4k and 4k+2, south channel k banks 4k+1 and 4k+3
set channels [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_buffers\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(read|write)_gate\.u_icg$} [$inst getName] -> bank]} {
        set side [expr {$bank % 2 ? "cs" : "cn"}]
        dict lappend channels $side[expr {$bank / 4}] $inst
    }
}
if {[dict size $channels] != 8} {
    fail "found [dict size $channels] channels of bank gates, not 8"
}
dict for {channel gates} $channels {
    if {[llength $gates] != 4} {
        fail "channel $channel has [llength $gates] gates"
    }
}

# gates_open tree: the register group's inverter, two buffers on the way to the bank rows, one buffer for each
# pair of channels, an OR in each channel
set tree {
    {gates_open        x04y01 gates_open_south  {gates_open south}}
    {gates_open        x04y01 gates_open_north  {gates_open north}}
    {gates_open_south  cs1    gates_open_cs1    {gates_open channels 0 and 1, south}}
    {gates_open_south  cs2    gates_open_cs2    {gates_open channels 2 and 3, south}}
    {gates_open_north  x05y04 gates_open_north2 {gates_open north, second stage}}
    {gates_open_north2 cn1    gates_open_cn1    {gates_open channels 0 and 1, north}}
    {gates_open_north2 cn2    gates_open_cn2    {gates_open channels 2 and 3, north}}
}
set channel_feeds {cs0 gates_open_cs1 cs1 gates_open_cs1 cs2 gates_open_cs2 cs3 gates_open_cs2
                   cn0 gates_open_cn1 cn1 gates_open_cn1 cn2 gates_open_cn2 cn3 gates_open_cn2}

# dont_touch lifted for the reconnect and set again at the end
set lifted {}
proc lift {object} {
    global lifted
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
    }
}

# pins that change net: instance, pin, new net
set changes {}
proc move {inst pin net} {
    global changes
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    lappend changes [list $iterm [$iterm getNet] $net]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "cannot make net $name"
    }
    return $net
}

# register logic: D = reset_n & (write ? data[1] : gates_open)
set strobe_n [new_net control_write_n]
set strobe   [new_net control_write]
set load     [new_net gates_open_load]
set next     [new_net gates_open_next]
set state_n  [new_net gates_open_n]
set open     [new_net gates_open]

move $strobe_nand A $decode_net
move $strobe_nand B $request_net
move $strobe_nand Y $strobe_n
move $strobe_inv A $strobe_n
move $strobe_inv Y $strobe
move $select A1 $strobe
move $select A2 $data1_net
move $select B1 $strobe_n
move $select B2 $state_n
move $select Y $load
move $reset_and A $load
move $reset_and B $reset_net
move $reset_and Y $next
move $register CLK $leaf_net
move $register D $next
move $register SE $scan_enable_net
move $register SI $chain_net
move $register QN $state_n
move $next_flop SI $state_n
move $output_inv A $state_n
move $output_inv Y $open

# the AOI's output is the inverse of its AND-OR: with A1 the strobe and A2 the inverted data bit it gives
# data[1] on a write, and with B1 the inverted strobe and B2 the inverted state it gives the state otherwise
# (the flop has only QN)

# buffer tree
set nets [dict create gates_open $open]
foreach buffer $tree {
    lassign $buffer input group output term
    set inst [take $group BUFx4f $term]
    dict set nets $output [new_net $output]
    move $inst A [dict get $nets $input]
    move $inst Y [dict get $nets $output]
}

# each channel's OR takes the scan_en net that holds most of its gates, one net to each OR, so that a net
# gains at most one pin
set scan_enables {}
dict for {channel feed} $channel_feeds {
    set gates [dict get $channels $channel]
    set counts [dict create]
    foreach gate $gates {
        dict incr counts [[pin_net $gate SE] getName]
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
    set chosen ""
    foreach {name count} $ranked {
        if {$chosen eq "" && [lsearch -exact $scan_enables $name] < 0} {
            set chosen $name
        }
    }
    if {$chosen eq ""} {
        fail "every scan_en net of channel $channel feeds another channel's OR already"
    }
    set or_gate [take $channel OR2x2 "bank gate test enable, channel $channel"]
    set output [new_net bank_gate_se_$channel]
    move $or_gate A [$block findNet $chosen]
    move $or_gate B [dict get $nets $feed]
    move $or_gate Y $output
    foreach gate $gates {
        move $gate SE $output
    }
    lappend scan_enables $channel $chosen
}

# connect: dont_touch lifted from each instance and net that a pin leaves or joins
foreach change $changes {
    lassign $change iterm old new
    lift [$iterm getInst]
    if {$old ne "NULL"} {
        lift $old
    }
    lift $new
}
set lost [dict create]
set gained [dict create]
foreach change $changes {
    lassign $change iterm old new
    if {$old ne "NULL"} {
        dict lappend lost [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $new
    dict lappend gained [$new getName] $iterm
}

# dont_touch again, and on the used spares
set held 0
foreach object $lifted {
    $object setDoNotTouch 1
    incr held
}
foreach entry $used {
    set inst [lindex $entry 0]
    if {![$inst isDoNotTouch]} {
        fail "[$inst getName] was not dont_touch in release 1.4"
    }
}
puts "connect spares: [llength $used] spares used, [llength $changes] pins moved, $held marks set again"

# used spares: group, cell, type, RTL term and pin=net pairs
set file [open $::env(USED) w]
puts $file "group\tcell\ttype\tterm\tpins"
foreach entry $used {
    lassign $entry inst group type term
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $file "$group\t[$inst getName]\t$type\t$term\t[join $pins { }]"
}
close $file

# Changed nets. A net that gains a pin is routed only from that pin to a pin that it keeps, its anchor, the
# nearest of three that the scratch route tries in turn; a new net is routed whole; a net that loses a pin
# loses its branch.
set file [open $::env(NETS) w]
puts $file "net\tkind\tgained\tlost\tanchor"
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    set net [$block findNet $name]
    set gains [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    set losses [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
    set kept {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $gains $iterm] < 0} {
            lappend kept $iterm
        }
    }
    if {[llength $kept] == 0} {
        set kind new
        set anchor -
    } else {
        set kind [expr {[llength $gains] == 0 ? "lost" : ([llength $losses] == 0 ? "gained" : "both")}]
        set anchor -
        if {[llength $gains] > 0} {
            if {[llength $gains] > 1} {
                fail "$name gains [llength $gains] pins"
            }
            set here [center [lindex $gains 0]]
            set ranked {}
            foreach iterm $kept {
                lappend ranked [list [distance $here [center $iterm]] [iterm_name $iterm]]
            }
            set anchor {}
            foreach entry [lrange [lsort -integer -index 0 $ranked] 0 2] {
                lappend anchor [lindex $entry 1]
            }
        }
    }
    set gain_names {}
    foreach iterm $gains {
        lappend gain_names [iterm_name $iterm]
    }
    set loss_names {}
    foreach iterm $losses {
        set shapes {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getType] eq "ROUTING"} {
                lappend shapes "[$layer getName]:[$rect xMin],[$rect yMin],[$rect xMax],[$rect yMax]"
            }
        }
        lappend loss_names "[iterm_name $iterm]@[join $shapes {;}]"
    }
    puts $file "$name\t$kind\t[join $gain_names { }]\t[join $loss_names { }]\t[join $anchor { }]"
}
close $file

set file [open $::env(REPORT) w]
puts $file "register group: $register_group"
puts $file "chain: ahead of [$next_flop getName], chain net [$chain_net getName], scan enable [$scan_enable_net getName]"
puts $file "terms: decode [$decode_net getName], request [$request_net getName], reset [$reset_net getName],\
    data bit 1 [$data1_net getName], leaf [$leaf_net getName]"
dict for {channel net} $scan_enables {
    puts $file "channel $channel: scan enable $net"
}
puts $file "spares used: [llength $used]"
puts $file "pins moved: [llength $changes]"
puts $file "dont_touch lifted and set again: $held"
close $file

# dont_touch marks, which the DEF does not carry, for the final database
set file [open $::env(HELD) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $file "net [$net getName]"
    }
}
close $file

write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
