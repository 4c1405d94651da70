# setup and hold slack at the memories' enable pins, at the bank clock gates' enables and through the hold gate
# where they exist
# CORNER names the corner whose Liberty comes in LIBS; one corner a session.

source [file join [file dirname [info script]] timing_session.tcl]
set block [ord::get_db_block]

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args]
    if {![llength $paths]} {
        return [list - -]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

set report [open $::env(REPORT) w]
puts $report "pin\tsetup_ps\thold_ps\tsetup_start"

proc report_pin {name} {
    set pin [get_pins $name]
    lassign [worst max -to $pin] setup start
    lassign [worst min -to $pin] hold
    if {$setup eq "-" || $hold eq "-"} {
        error "enable slack: no timed path to $name"
    }
    puts $::report "$name\t$setup\t$hold\t$start"
}
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_128x64}} {
        continue
    }
    foreach name {ce_in ren_in wen_in} {
        if {[$inst findITerm $name] eq "NULL"} {
            continue
        }
        report_pin "[$inst getName]/$name"
        incr pins
    }
}
if {$pins != 33} {
    error "enable slack: found $pins enable pins, expected 33"
}

# enables of the clock gates in front of the regfile clock pins, where the level has them
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set drives_bank 0
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} {
            set drives_bank 1
        }
    }
    if {!$drives_bank} {
        continue
    }
    report_pin "[$inst getName]/ENA"
    incr gates
}
if {$gates != 0 && $gates != 32} {
    error "enable slack: found $gates bank clock gates, expected 32"
}

# the reset synchronizer's path through the hold gate; scan_en is constant in this mode
if {[$block findInst memory_hold_gate] ne "NULL"} {
    set through [get_pins memory_hold_gate/B]
    lassign [worst max -through $through] setup start
    lassign [worst min -through $through] hold
    if {$setup eq "-" || $hold eq "-"} {
        error "enable slack: no timed path through memory_hold_gate/B"
    }
    puts $report "through memory_hold_gate/B\t$setup\t$hold\t$start"
}
close $report
