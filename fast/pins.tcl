# pins of release 1.1
# Every signal pin takes its shape and place from release 1.1's final DEF and is made firm, so that
# the pin placer that runs next leaves it there and the pin order stays that of the release.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set file [open $::env(RELEASE_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins]} {
    error "pins: no pins in $::env(RELEASE_DEF)"
}

set placed 0
foreach statement [split $pins ";"] {
    if {![regexp {^\s*- (\S+) } $statement -> name] || [string match "*+ SPECIAL*" $statement]} {
        continue
    }
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$}
    if {![regexp $pattern [string trim $statement] -> layer x0 y0 x1 y1 x y]} {
        error "pins: can't read the shape of $name"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
        error "pins: release 1.1 has a pin $name that this netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
    incr placed
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$placed != $signal_pins} {
    error "pins: release 1.1 places $placed pins, and this netlist has $signal_pins"
}
puts "pins: $placed pins placed as in release 1.1"
