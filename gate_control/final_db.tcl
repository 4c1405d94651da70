# database of the level from the spliced DEF, with the dont_touch marks that the DEF does not carry
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# one "instance NAME" or "net NAME" a line; names may hold spaces and braces, so the line is split at its first space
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
        error "final database: cannot read '$line'"
    }
    if {$object eq "NULL"} {
        error "final database: no $kind $name"
    }
    $object setDoNotTouch 1
    incr restored
}
close $file
if {$restored == 0} {
    error "final database: no dont_touch marks in $::env(HELD)"
}
set report [open $::env(REPORT) a]
puts $report "dont_touch restored: $restored"
close $report

# the router's own check of the wiring, whose stubs of trimmed branches are the only faults allowed
set_thread_count $::env(THREADS)
source $::env(ROUTE_CHECK)

write_db $::env(OUT_DB)
