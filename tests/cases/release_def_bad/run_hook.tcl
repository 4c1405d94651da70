read_lef $::env(TECH_LEF)
read_verilog [file join [file dirname [info script]] render_engine.v]
link_design render_engine
source $::env(HOOK)
