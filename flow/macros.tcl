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

# The router reaches the banks' edge pins without touching their supply bars only at some offsets
# from the M3 and M5 tracks. Every pair repeats the offset of a pair that routed clean: pairs
# stand a whole number of 0.144 um (the common pitch of the M3, M4 and M5 tracks) apart, and the row
# starts 0.028 um past that grid.
set track_step  144
set track_phase 28
set step_count [expr {int(ceil(round((2.0 * $bank_width + $channel) * $dbu) / double($track_step)))}]
set pair_pitch [expr {$step_count * $track_step / double($dbu)}]
set channel    [expr {$pair_pitch - 2.0 * $bank_width}]
set row_start  [expr {round(($core_x1 - 4.0 * $pair_pitch) * $dbu) - $track_phase}]
set row_x      [expr {(($row_start / $track_step) * $track_step + $track_phase) / double($dbu)}]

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

# channels and the rows in front of them
# The placer would fill the channels with logic and leave no room for the banks' pins, so it may take
# only a share of each, and of a strip along each bank row where the channels' nets turn. Tie cells of
# the write masks still fit.
set channel_density 30
set strip_density   60
set strip_depth     6.0

proc partial_blockage {x0 y0 x1 y1 density} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $density
}

set row_width [expr {4 * $pair_pitch}]
set strip_rows [list [expr {$core_y1 - $bank_height - $strip_depth}] [expr {$core_y0 + $bank_height}]]
foreach row_y [list [expr {$core_y1 - $bank_height}] $core_y0] strip_y $strip_rows {
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [expr {$row_x + $pair * $pair_pitch + $bank_width}]
        partial_blockage $x $row_y [expr {$x + $channel}] [expr {$row_y + $bank_height}] $channel_density
    }
    partial_blockage $row_x $strip_y [expr {$row_x + $row_width}] [expr {$strip_y + $strip_depth}] $strip_density
}
