read_db $::env(FINAL_DB)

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
