# pins of release 1.1
# Every signal pin takes its shape and place from release 1.1's final DEF and is made firm, so that
# the pin placer that runs next leaves it there and the pin order stays that of the release.
# The router can't read a second DEF into a session that holds a design, so the DEF is read as text.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set file [open $::env(RELEASE_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS (\d+) ;(.*)\nEND PINS} $text -> declared pins]} {
    error "pins: no pins in $::env(RELEASE_DEF)"
}

set statements [lsearch -all -inline -not -regexp [split $pins ";"] {^\s*$}]
if {[llength $statements] != $declared} {
    error "pins: $::env(RELEASE_DEF) declares $declared pins and holds [llength $statements]"
}

set placed [dict create]
foreach statement $statements {
    if {![regexp {^\s*- (\S+) } $statement -> name]} {
        error "pins: can't read \"[string trim $statement]\""
    }
    if {[string match "*+ SPECIAL*" $statement]} {
        continue
    }
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$}
    if {![regexp $pattern [string trim $statement] -> layer x0 y0 x1 y1 x y]} {
        error "pins: can't read the shape of $name"
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $placed $name]} {
        error "pins: release 1.1 places $name twice"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: release 1.1 has a pin $name that this netlist lacks"
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "pins: $name lies on $layer, which the technology lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
    dict set placed $name 1
}

# every signal pin of the netlist placed
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    set shown [join [lrange $missing 0 9] ", "]
    if {[llength $missing] > 10} {
        append shown " and [expr {[llength $missing] - 10}] more"
    }
    error "pins: release 1.1 has no pin for [llength $missing] of this netlist's ports: $shown"
}
puts "pins: [dict size $placed] pins placed as in release 1.1"
