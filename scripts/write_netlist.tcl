# usage: LEF_FILES="..." DEF_FILE=block.def NETLIST=out.v
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

source [file join [file dirname [info script]] physical_masters.tcl]
write_verilog -remove_cells [physical_masters] $::env(NETLIST)
