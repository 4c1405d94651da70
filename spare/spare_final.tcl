# database of the spare level from the spliced DEF: fill again, then hold the spares
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# fill the sites that the spares left over
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set refill 0
foreach inst [$block getInsts] {
    if {[string match SPARE_FILLER_* [$inst getName]]} {
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        incr refill
    }
}

# dont_touch of release 1.3, lost with its DEF; a name can hold braces, so each line is split at its first space
set file [open $::env(HELD)]
set restored 0
while {[gets $file line] >= 0} {
    set space [string first " " $line]
    set kind [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    if {$kind eq "instance"} {
        set object [$block findInst $name]
    } elseif {$kind eq "net"} {
        set object [$block findNet $name]
    } else {
        error "spare final: cannot read '$line'"
    }
    if {$object eq "NULL"} {
        error "spare final: no $kind $name"
    }
    $object setDoNotTouch 1
    incr restored
}
close $file

# Spares are held only now, since a dont_touch instance can't be connected or disconnected.
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_[^_]+_[^_]+_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        $net setDoNotTouch 1
    }
}
if {$spares == 0} {
    error "spare final: no spare cells in $::env(SPLICED_DEF)"
}

set report [open $::env(REPORT) a]
puts $report "fill added: $refill"
puts $report "spares held: $spares"
puts $report "release dont_touch restored: $restored"
close $report
puts "spare final: $refill fill cells added, $spares spares held"
write_db $::env(OUT_DB)
