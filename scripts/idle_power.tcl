# usage: LEF_FILES="..." LIB_FILES="..." DEF_FILE=block.def [SPEF_FILE=block.spef] SDC_FILE=func.sdc RC_TCL=setRC.tcl
#        ACTIVITY=window.saif SCOPE=tb/dut ANNOTATION=out.txt POWER=out.json, run from the repository
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# A cell without a Liberty view would drop out of the power silently.
set unpriced {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq "NULL" && [llength [get_pins -of_objects $cell]]} {
        lappend unpriced [get_full_name $cell]
    }
}
if {[llength $unpriced]} {
    error "[llength $unpriced] cells have no Liberty view, [lindex $unpriced 0] among them"
}

source /opt/signoff/sdc.tcl
read_sdc $::env(SDC_FILE)

# A placed block has no tree yet and its clock stays ideal. Once a tree drives the registers, its
# own delays and slews are taken.
set clock_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
if {$clock_loads <= 16} {
    set_propagated_clock [all_clocks]
}
puts "clock port loads: $clock_loads"

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# activity of one window
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
set out [open $::env(ANNOTATION) w]
puts $out $annotation
close $out

report_power -digits 4
report_power -digits 4 -format json > $::env(POWER)
