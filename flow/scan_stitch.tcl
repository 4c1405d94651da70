# The broadcast registers are copied near their loads first, so that the copies join the chains.
source [file join [file dirname [info script]] clone_broadcast.tcl]

# Scan flops are stitched by location after the first global placement: chains 0 to 14 take the
# flops of clk, in columns across the die, and chain 15 those of ring_clk. Each chain runs up one half
# of its column and back down the other, so that both ends lie near the scan ports on the south edge.
set block [ord::get_db_block]
set core_chains 15
set ring_chain  15

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A chain must not end on the first stage of a synchronizer, whose data comes from a register of the
# other clock through at most a few gates, such as the synchronizer's own reset gate.
proc first_stage {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set inputs {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set clock [$driver findITerm CLK]
                if {$clock ne "NULL"} {
                    if {[clock_source $clock] ne $domain} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend inputs [$input getNet]
                    }
                }
            }
        }
        set nets $inputs
    }
    return 0
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {![info exists flops($domain)]} {
        error "scan stitch: [$inst getName] is clocked from '$domain'"
    }
    lappend flops($domain) [list $inst {*}[location $inst]]
}

# one column of flops in chain order
proc chain_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set up   [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    return [lmap member [concat $up $down] { lindex $member 0 }]
}

proc stitch {chain insts domain} {
    set block [ord::get_db_block]
    if {![llength $insts]} {
        error "scan stitch: chain $chain is empty"
    }

    # move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $insts $index] $domain]} {incr index -1} {}
    if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set moved [lindex $insts $index]
        set insts [concat [lreplace $insts $index $index] [list $moved]]
    }

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $insts {
        set scan_data [$inst findITerm SI]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # the scan output was tied off in the netlist
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    return [llength $insts]
}

# core chains in columns of equal count
set core [lsort -integer -index 1 $flops(clk)]
set count [llength $core]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend lengths [stitch $chain [chain_order [lrange $core $first $last]] clk]
}

# ring chain
lappend lengths [stitch $ring_chain [chain_order $flops(ring_clk)] ring_clk]
puts "scan stitch: chain lengths $lengths"
