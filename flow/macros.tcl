set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "macros: expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# table SRAM
# Its pins are on its west side, so MY turns them east towards the lanes. The strip west of it holds the ingest.
set table [instances_of fakeram_256x128 1]
lassign [master_size fakeram_256x128] table_width table_height
set table_x [expr {$core_x0 + 0.1 * ($core_x1 - $core_x0)}]
set table_y [expr {($core_y0 + $core_y1 - $table_height) / 2.0}]
place_macro -macro_name $table -location [list $table_x $table_y] -orientation MY

# tile banks
# Two rows of eight against the north and south edges of the east half. Each pair is MY beside R0,
# so that both banks' pins face one shared channel. The bank number is the generate index in the
# instance path. Banks 0 and 2 of each buffer and layer (the even numbers) go north, 1 and 3 south.
set north {}
set south {}
foreach bank [instances_of fakeregfile_128x64 16] {
    if {![regexp {\[(\d+)\\?\][^\[]*$} $bank -> number]} {
        error "macros: no bank number in $bank"
    }
    if {$number % 2 == 0} {
        lappend north [list $number $bank]
    } else {
        lappend south [list $number $bank]
    }
}
lassign [master_size fakeregfile_128x64] bank_width bank_height
set channel 10.3
set pair_pitch [expr {2.0 * $bank_width + $channel}]
set row_x [expr {$core_x1 - 4.0 * $pair_pitch}]

foreach row_y [list [expr {$core_y1 - $bank_height}] $core_y0] row [list $north $south] {
    set row_banks [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    if {[llength $row_banks] != 8} {
        error "macros: a bank row holds [llength $row_banks] banks"
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [expr {$row_x + $pair * $pair_pitch}]
        place_macro -macro_name [lindex $row_banks [expr {2 * $pair}]] -location [list $x $row_y] -orientation MY
        place_macro -macro_name [lindex $row_banks [expr {2 * $pair + 1}]] \
            -location [list [expr {$x + $bank_width + $channel}] $row_y] -orientation R0
    }
}
