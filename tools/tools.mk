SYNTH_EXE    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR_EXE      := /usr/local/bin/laypnr
