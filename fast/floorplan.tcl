# The platform's cells barred in synthesis stay barred in the floorplan's timing repair.
set_dont_use $::env(DONT_USE_CELLS)

# outline of release 1.1
# The die and the rows are read from its final DEF, so that this grade drops into the same place.
# The router offers no second database in a session and won't read a second DEF beside the loaded
# design, so the DEF is read as text. Every ROW statement must match, or the core could come out short.
set file [open $::env(RELEASE_DEF)]
set text [read $file]
close $file

if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    error "floorplan: no units in $::env(RELEASE_DEF)"
}
if {![regexp {\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text -> die_x0 die_y0 die_x1 die_y1]} {
    error "floorplan: no die area in $::env(RELEASE_DEF)"
}

set core_x0 {}
set core_x1 {}
set row_y {}
foreach line [regexp -all -inline -line {^ROW .*$} $text] {
    if {![regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $line -> x y count step]} {
        error "floorplan: can't read the row \"$line\" of $::env(RELEASE_DEF)"
    }
    lappend core_x0 $x
    lappend core_x1 [expr {$x + $count * $step}]
    lappend row_y $y
}
if {[llength $row_y] == 0} {
    error "floorplan: no rows in $::env(RELEASE_DEF)"
}
set row_y [lsort -integer -unique $row_y]
if {[llength $row_y] < 2} {
    error "floorplan: the rows of $::env(RELEASE_DEF) lie at one height, which gives no row height"
}
set row_height [expr {[lindex $row_y 1] - [lindex $row_y 0]}]
set core [list [tcl::mathfunc::min {*}$core_x0] [lindex $row_y 0] [tcl::mathfunc::max {*}$core_x1] \
    [expr {[lindex $row_y end] + $row_height}]]

set ::env(DIE_AREA)  [join [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { format %.3f [expr {double($value) / $dbu}] }]]
set ::env(CORE_AREA) [join [lmap value $core { format %.3f [expr {double($value) / $dbu}] }]]
puts "outline of release 1.1: die $::env(DIE_AREA), core $::env(CORE_AREA), [llength $row_y] rows"
