SYNTH_EXE    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR_EXE      := /usr/local/bin/laypnr
EQUIV_CHECK  := python3 tools/eqcheck.py
SCAN_SHIFT   := tools/scan_shift.sh
FOUR_STATE   := tools/four_state.sh
IDLE_POWER   := tools/idle_power.sh
LATENCY      := tools/latency.sh
BANK_EDGES   := tools/bank_edges.sh

# the router's name for a wire end that reaches no pin, as the stubs of trimmed branches do
ROUTER_STUB_KIND := DeadEnd
