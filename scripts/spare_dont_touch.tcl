read_db $::env(FINAL_DB)

# a bad copy: one instance's mark cleared in memory, the database file left as it is
if {[info exists ::env(UNMARK)]} {
    set inst [[ord::get_db_block] findInst $::env(UNMARK)]
    if {$inst eq "NULL" || $inst eq "" || ![$inst isDoNotTouch]} {
        puts "dont_touch: no dont_touch instance $::env(UNMARK)"
        exit 1
    }
    $inst setDoNotTouch 0
    puts "dont_touch: $::env(UNMARK) cleared for a bad copy"
}

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend names [$inst getName]
    }
}

set report [open $::env(REPORT) w]
foreach name [lsort $names] {
    puts $report $name
}
close $report
puts "dont_touch: [llength $names] instances written to $::env(REPORT)"
