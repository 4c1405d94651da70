# release 1.5: a control bit that holds the bank clock gates open, as a metal-only change on release 1.4
GATE_CONTROL           := build/gate_control
GATE_CONTROL_DESIGN    := gate_control/design.json
GATE_CONTROL_PATCHES   := $(LOW_POWER_PATCHES) eco/gates_open.patch eco/gates_open_tb.patch
GATE_CONTROL_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GATE_CONTROL_DESIGN)"))["files"]))')
GATE_CONTROL_NETLIST   := $(GATE_CONTROL)/synth/$(DESIGN).v
GATE_CONTROL_FINAL     := $(GATE_CONTROL)/final
GATE_CONTROL_FINAL_DEF := $(GATE_CONTROL_FINAL)/$(DESIGN).def
GATE_CONTROL_FINAL_DB  := $(GATE_CONTROL_FINAL)/$(DESIGN).odb
GATE_CONTROL_FINAL_NETLIST := $(GATE_CONTROL_FINAL)/$(DESIGN).v
GATE_CONTROL_VIEWS     := $(GATE_CONTROL)/views

.PHONY: gate_control gate_control_sources gate_control_synth
gate_control: gate_control_final

# copies of release 1.3's RTL and benches with the control bit's patch and its bench
gate_control_sources: $(GATE_CONTROL)/stamps/sources.done

$(GATE_CONTROL)/stamps/sources: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(GATE_CONTROL_PATCHES) $(GATE_CONTROL_DESIGN),)

$(GATE_CONTROL)/stamps/sources.done: $(GATE_CONTROL)/stamps/sources
	$(call patched_sources,$(GATE_CONTROL),$(GATE_CONTROL_PATCHES))

# synthesis of the level's RTL, for the proofs and sign-off's netlist comparison
gate_control_synth: $(GATE_CONTROL_NETLIST)

$(GATE_CONTROL)/stamps/synth: $(GATE_CONTROL)/stamps/sources.done FORCE
	$(call stamp,$(GATE_CONTROL_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(THREADS) $(MACROS))

$(GATE_CONTROL_NETLIST): $(GATE_CONTROL)/stamps/synth
	$(call synthesize,$(GATE_CONTROL_RTL_FILES),gate_control_synth)

# The change on release 1.4's final database: spares connected, then only the changed wiring routed in a scratch
# session that holds every other net as special wiring, and spliced into the patched DEF.
GATE_CONTROL_ECO      := $(GATE_CONTROL)/eco
GATE_CONTROL_TIMED     = /usr/bin/time -a -o $(GATE_CONTROL)/times.txt
GATE_CONTROL_SPARE_LIST := $(SPARE_VIEWS)/$(DESIGN)_spares.tsv

.PHONY: gate_control_connect
gate_control_connect: spare_final
	$(MAKE) --no-print-directory $(GATE_CONTROL_ECO)/patched.def

$(GATE_CONTROL)/stamps/connect: $(GATE_CONTROL_SPARE_LIST) FORCE
	$(call stamp,$(SPARE_FINAL_DB) $(GATE_CONTROL_SPARE_LIST) gate_control/connect_spares.tcl tools/tools.mk,)

$(GATE_CONTROL_ECO)/patched.def: $(GATE_CONTROL)/stamps/connect
	@mkdir -p $(@D)
	START_DB=$(SPARE_FINAL_DB) SPARE_LIST=$(GATE_CONTROL_SPARE_LIST) USED=$(@D)/used.tsv NETS=$(@D)/nets.tsv \
	REPORT=$(@D)/changes.txt HELD=$(@D)/held.txt OUT_DEF=$@ OUT_NETLIST=$(@D)/patched.v \
	$(GATE_CONTROL_TIMED) -f "connect %e s" $(PNR_EXE) -exit gate_control/connect_spares.tcl > $(@D)/connect.log 2>&1 \
		|| { tail -20 $(@D)/connect.log; exit 1; }
	@cat $(@D)/changes.txt

# Lost branches are trimmed up to M5, so that the layers above keep their masks; new wiring stays on M2 to M5.
GATE_CONTROL_TOP_LAYER := M5
GATE_CONTROL_ROUTE_FILES := scripts/trim_nets.py gate_control/route_changes.tcl scripts/splice_changes.py \
	scripts/splice_nets.py gate_control/final_db.tcl tools/route_check.tcl scripts/check_route.py tools/tools.mk

# The parts of lost branches that rise above M5 stay on their nets as stubs, each with the wire below its lowest
# via that keeps the via's enclosure at the minimum area; the trim lists their wires. The router reports a dead
# end at the ends of their wires, and those dead ends alone stand, up to the count recorded here. Every other
# router item, another dead end among them, fails.
GATE_CONTROL_STUBS           := $(GATE_CONTROL_ECO)/stubs.tsv
GATE_CONTROL_STUB_DEAD_ENDS  := 237
GATE_CONTROL_STUB_RULE        = --stubs $(GATE_CONTROL_STUBS) --stub-kind $(ROUTER_STUB_KIND) \
	--stub-count $(GATE_CONTROL_STUB_DEAD_ENDS)
GATE_CONTROL_ROUTE_JUDGE      = $(PYTHON) scripts/check_route.py --name $(DESIGN)_gate_control $(GATE_CONTROL_STUB_RULE) --drc
GATE_CONTROL_ROUTE_DB := $(GATE_CONTROL_ECO)/$(DESIGN).odb
GATE_CONTROL_ROUTE_ENV = $(SPARE_LEFS) NETS=$(GATE_CONTROL_ECO)/nets.tsv THREADS=$(THREADS) \
	ROUTE_ARGS="$(call flow_var,DETAILED_ROUTE_ARGS)" FASTROUTE_TCL="$(call flow_var,FASTROUTE_TCL)" \
	MIN_ROUTING_LAYER="$(call flow_var,MIN_ROUTING_LAYER)" MAX_ROUTING_LAYER="$(call flow_var,MAX_ROUTING_LAYER)" \
	MIN_CLK_ROUTING_LAYER="$(call flow_var,MIN_CLK_ROUTING_LAYER)" TOP_LAYER=$(GATE_CONTROL_TOP_LAYER) \
	ANCHORED=$(abspath $(GATE_CONTROL_ECO))/anchored.txt

.PHONY: gate_control_route
gate_control_route: spare_final
	$(MAKE) --no-print-directory $(GATE_CONTROL_ROUTE_DB)

$(GATE_CONTROL)/stamps/route: $(GATE_CONTROL_ECO)/patched.def FORCE
	$(call stamp,$(GATE_CONTROL_ECO)/patched.def $(GATE_CONTROL_ECO)/nets.tsv $(GATE_CONTROL_ROUTE_FILES),$(THREADS) $(GATE_CONTROL_TOP_LAYER) \
		$(GATE_CONTROL_STUB_DEAD_ENDS))

# trim, the new nets' route, the branches' route, splice, and the database with its marks and the router's check
$(GATE_CONTROL_ROUTE_DB): $(GATE_CONTROL)/stamps/route
	cd $(@D) && $(PYTHON) $(abspath scripts/trim_nets.py) patched.def nets.tsv --top-layer $(GATE_CONTROL_TOP_LAYER) \
		--out trimmed.def --report trim.txt --stubs stubs.tsv
	$(GATE_CONTROL_ROUTE_ENV) PHASE=new TRIMMED_DEF=$(@D)/trimmed.def OUT_DEF=$(@D)/route_new.def \
	DRC_REPORT=$(abspath $(@D))/route_new_drc.rpt \
	$(GATE_CONTROL_TIMED) -f "route new nets %e s" $(PNR_EXE) -exit gate_control/route_changes.tcl > $(@D)/route_new.log 2>&1 \
		|| { tail -20 $(@D)/route_new.log; exit 1; }
	$(GATE_CONTROL_ROUTE_ENV) PHASE=branch TRIMMED_DEF=$(@D)/route_new.def OUT_DEF=$(@D)/route_branch.def \
	DRC_REPORT=$(abspath $(@D))/route_branch_drc.rpt \
	$(GATE_CONTROL_TIMED) -f "route branches %e s" $(PNR_EXE) -exit gate_control/route_changes.tcl > $(@D)/route_branch.log 2>&1 \
		|| { tail -20 $(@D)/route_branch.log; exit 1; }
	@grep '^route changes:' $(@D)/route_new.log $(@D)/route_branch.log
	cd $(@D) && $(PYTHON) $(abspath scripts/splice_changes.py) trimmed.def route_new.def route_branch.def nets.tsv \
		--anchored anchored.txt --out spliced.def --report splice.txt
	@rm -f $(@D)/final.txt
	$(SPARE_LEFS) SPLICED_DEF=$(@D)/spliced.def HELD=$(@D)/held.txt THREADS=$(THREADS) REPORT=$(@D)/final.txt \
	ROUTE_CHECK=tools/route_check.tcl ROUTE_JUDGE="$(GATE_CONTROL_ROUTE_JUDGE)" \
	DRC_REPORT=$(abspath $(@D))/final_drc.rpt OUT_DB=$@ \
	$(GATE_CONTROL_TIMED) -f "final database %e s" $(PNR_EXE) -exit gate_control/final_db.tcl > $(@D)/final_db.log 2>&1 \
		|| { tail -20 $(@D)/final_db.log; exit 1; }
	@tail -1 $(@D)/trim.txt; tail -1 $(@D)/splice.txt; cat $(@D)/final.txt

# final database, parasitics, netlist and GDS by the flow's final stage, then timing of each mode
GATE_CONTROL_ORFS_WORK    := $(abspath $(GATE_CONTROL)/orfs)
GATE_CONTROL_ORFS_RESULTS := $(GATE_CONTROL_ORFS_WORK)/results/asap7/$(DESIGN)/gate_control
GATE_CONTROL_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath low_power/config.mk) WORK_HOME=$(GATE_CONTROL_ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(GATE_CONTROL_NETLIST)) \
	FLOW_VARIANT=gate_control

.PHONY: gate_control_final
gate_control_final: spare_final gate_control_sources
	$(MAKE) --no-print-directory $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_NETLIST)

$(GATE_CONTROL)/stamps/final: $(GATE_CONTROL_ROUTE_DB) $(GATE_CONTROL_NETLIST) FORCE
	$(call stamp,$(GATE_CONTROL_ROUTE_DB) $(GATE_CONTROL_NETLIST) $(FINAL_FILES) low_power/config.mk tools/tools.mk,$(THREADS))

$(GATE_CONTROL_FINAL_DEF): $(GATE_CONTROL)/stamps/final
	rm -rf $(GATE_CONTROL_ORFS_WORK)
	mkdir -p $(GATE_CONTROL_ORFS_RESULTS) $(GATE_CONTROL_FINAL)
	cp $(GATE_CONTROL_ROUTE_DB) $(GATE_CONTROL_ORFS_RESULTS)/5_route.odb
	cp $(LOW_POWER_RESULTS)/5_route.sdc $(GATE_CONTROL_ORFS_RESULTS)/5_route.sdc
	cp $(GATE_CONTROL_NETLIST) $(GATE_CONTROL_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(GATE_CONTROL_ORFS_RESULTS)/1_2_yosys.sdc
	$(GATE_CONTROL_TIMED) -f "final %e s" $(GATE_CONTROL_ORFS) -o $(GATE_CONTROL_ORFS_RESULTS)/1_2_yosys.v \
		-o $(GATE_CONTROL_ORFS_RESULTS)/1_2_yosys.sdc -o $(GATE_CONTROL_ORFS_RESULTS)/5_route.odb \
		-o $(GATE_CONTROL_ORFS_RESULTS)/5_route.sdc finish
	cp $(GATE_CONTROL_ORFS_RESULTS)/6_final.odb $(GATE_CONTROL_FINAL_DB)
	cp $(GATE_CONTROL_ORFS_RESULTS)/6_final.v $(GATE_CONTROL_FINAL_NETLIST)
	cp $(GATE_CONTROL_ORFS_RESULTS)/6_final.gds $(GATE_CONTROL_FINAL)/$(DESIGN).gds
	cp $(GATE_CONTROL_ORFS_RESULTS)/6_final.spef $(GATE_CONTROL_FINAL)/$(DESIGN).spef
	cp $(GATE_CONTROL_ECO)/final_drc.rpt $(GATE_CONTROL_FINAL)/drc.rpt
	for mode in func shift; do \
		FINAL_DB=$(GATE_CONTROL_FINAL_DB) FINAL_SPEF=$(GATE_CONTROL_FINAL)/$(DESIGN).spef MODE_SDC=constraints/$$mode.sdc \
		REPORT=$(GATE_CONTROL_FINAL)/timing_$$mode.txt $(CORNER_LIBS) $(PNR_EXE) -exit flow/final_timing.tcl \
			> $(GATE_CONTROL_FINAL)/timing_$$mode.log 2>&1 || { tail -20 $(GATE_CONTROL_FINAL)/timing_$$mode.log; exit 1; }; \
	done
	ODB_FILE=$(GATE_CONTROL_FINAL_DB) DEF_FILE=$@ $(PNR_EXE) -exit flow/write_def.tcl > $(GATE_CONTROL_FINAL)/write_def.log 2>&1

# the control bit's paths at the gates and into its register: setup at SS, hold at FF and SS

.PHONY: gate_control_timing
gate_control_timing: $(GATE_CONTROL_FINAL_DEF) scripts/gates_open_timing.tcl
	$(CORNER_LIBS); register=$$(awk -F'\t' '$$3 == "SDFHx1" {print $$2}' $(GATE_CONTROL_ECO)/used.tsv); \
	[ -n "$$register" ] || { echo "gate_control_timing: no register in $(GATE_CONTROL_ECO)/used.tsv"; exit 1; }; \
	for check in "slow setup" "fast hold" "slow hold"; do \
		set -- $$check; \
		if [ $$1 = slow ]; then LIBS="$$SLOW_LIBS"; else LIBS="$$FAST_LIBS"; fi; \
		LIBS="$$LIBS" CORNER=$$1 CHECK=$$2 REGISTER=$$register FINAL_DB=$(GATE_CONTROL_FINAL_DB) \
		FINAL_SPEF=$(GATE_CONTROL_FINAL)/$(DESIGN).spef MODE_SDC=constraints/func.sdc \
		REPORT=$(GATE_CONTROL_FINAL)/gates_open_$$2_$$1.tsv $(PNR_EXE) -exit scripts/gates_open_timing.tcl \
			> $(GATE_CONTROL_FINAL)/gates_open_$$2_$$1.log 2>&1 || { tail -20 $(GATE_CONTROL_FINAL)/gates_open_$$2_$$1.log; exit 1; }; \
		worst=$$(awk -F'\t' 'NR > 1 && ($$3 < worst || worst == "") {worst = $$3; at = $$1} END {print worst " ps at " at}' \
			$(GATE_CONTROL_FINAL)/gates_open_$$2_$$1.tsv); \
		echo "gates_open $$2 at $$1: worst $$worst"; \
		awk -F'\t' 'NR > 1 && $$3 < 0 {bad = 1} END {exit bad}' $(GATE_CONTROL_FINAL)/gates_open_$$2_$$1.tsv \
			|| { echo "gate_control_timing: $$2 fails at $$1"; exit 1; }; \
	done

# own checks of release 1.4 on the level
.PHONY: gate_control_check_vt gate_control_check_route gate_control_check_route_bad gate_control_route_hook_bad gate_control_check_clones gate_control_clone_proof \
	gate_control_equivalence gate_control_scan_enable gate_control_latency gate_control_enable_slack \
	gate_control_check_gates gate_control_views gate_control_check_views
gate_control_check_vt: $(GATE_CONTROL_FINAL_DEF)
	$(PYTHON) scripts/check_vt.py $(GATE_CONTROL_FINAL_DEF)

# the router items of the final stage and the timing, with the dead ends on the stubs alone accepted
gate_control_check_route: $(GATE_CONTROL_FINAL_DEF)
	$(PYTHON) scripts/check_route.py --dir $(GATE_CONTROL_FINAL) --name $(DESIGN)_gate_control $(GATE_CONTROL_STUB_RULE)

# release 1.0's bad case must still fail under the stub rule, and so must the final report with its first dead end
# on a stub given twice, one more than the count
gate_control_check_route_bad: $(GATE_CONTROL_FINAL_DEF)
	@mkdir -p $(GATE_CONTROL)
	! $(PYTHON) scripts/check_route.py --dir tests/cases/route_bad $(GATE_CONTROL_STUB_RULE) > $(GATE_CONTROL)/check_route_bad.txt
	@for item in $(ROUTE_BAD_ITEMS); do \
		grep -q "^FAIL  $(DESIGN):$$item " $(GATE_CONTROL)/check_route_bad.txt \
			|| { echo "gate_control_check_route_bad: $$item was not found"; exit 1; }; \
	done
	tail -1 $(GATE_CONTROL)/check_route_bad.txt
	awk '/^violation type:/ { if (copy != "") done = 1; inside = !done && $$0 == "violation type: $(ROUTER_STUB_KIND)" } \
		inside { copy = copy $$0 "\n" } { print } END { if (copy == "") exit 1; printf "%s", copy }' \
		$(GATE_CONTROL_FINAL)/drc.rpt > $(GATE_CONTROL)/route_count_bad.rpt
	! $(PYTHON) scripts/check_route.py --drc $(GATE_CONTROL)/route_count_bad.rpt --name $(DESIGN)_gate_control \
		$(GATE_CONTROL_STUB_RULE) > $(GATE_CONTROL)/check_route_count_bad.txt
	grep -q "one of $$(( $(GATE_CONTROL_STUB_DEAD_ENDS) + 1 )) dead ends at stubs against the $(GATE_CONTROL_STUB_DEAD_ENDS) recorded" \
		$(GATE_CONTROL)/check_route_count_bad.txt || { tail -3 $(GATE_CONTROL)/check_route_count_bad.txt; \
		echo "gate_control_check_route_bad: no failure on the count"; exit 1; }
	tail -1 $(GATE_CONTROL)/check_route_count_bad.txt

# the final stage's route check on the final DEF with one wire of a trimmed net lengthened on M4 past an end that
# lies on no stub: it must stop on that dead end
GATE_CONTROL_HOOK_BAD := $(GATE_CONTROL)/route_hook_bad
gate_control_route_hook_bad: $(GATE_CONTROL_FINAL_DEF)
	@rm -rf $(GATE_CONTROL_HOOK_BAD); mkdir -p $(GATE_CONTROL_HOOK_BAD)
	$(PYTHON) tests/cases/route_hook_bad/add_dead_end.py $(GATE_CONTROL_FINAL_DEF) --stubs $(GATE_CONTROL_STUBS) --layer M4 \
		--out $(GATE_CONTROL_HOOK_BAD)/bad.def --where $(GATE_CONTROL_HOOK_BAD)/where.txt
	! $(SPARE_LEFS) BAD_DEF=$(GATE_CONTROL_HOOK_BAD)/bad.def ROUTE_CHECK=tools/route_check.tcl \
		ROUTE_JUDGE="$(GATE_CONTROL_ROUTE_JUDGE)" THREADS=$(THREADS) REPORT=$(GATE_CONTROL_HOOK_BAD)/report.txt \
		DRC_REPORT=$(abspath $(GATE_CONTROL_HOOK_BAD))/drc.rpt \
		$(PNR_EXE) -exit gate_control/route_check_bad.tcl > $(GATE_CONTROL_HOOK_BAD)/check.log 2>&1
	set -- $$(cat $(GATE_CONTROL_HOOK_BAD)/where.txt); \
	grep "^FAIL  $(DESIGN)_gate_control:routing:rules/$(ROUTER_STUB_KIND)/$$2  net:$$1 (" $(GATE_CONTROL_HOOK_BAD)/check.log \
		| tr '(),' '   ' | awk -v x1=$$3 -v y1=$$4 -v x2=$$5 -v y2=$$6 '{ x = $$4; y = $$5 } \
			(x - x1) * (x - x2) <= 0 && (y - y1) * (y - y2) <= 0 { print "stopped on " $$0; found = 1 } END { exit !found }' \
		|| { tail -5 $(GATE_CONTROL_HOOK_BAD)/check.log; echo "gate_control_route_hook_bad: no stop on the added dead end"; exit 1; }
	grep "^router check:" $(GATE_CONTROL_HOOK_BAD)/report.txt

gate_control_check_clones: $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL)/stamps/sources.done
	$(PYTHON) scripts/check_clones.py $(LOW_POWER_BUILD)/place/clones.tsv $(GATE_CONTROL_FINAL_NETLIST) \
		--design $(GATE_CONTROL_DESIGN)

gate_control_clone_proof: $(GATE_CONTROL_FINAL_DEF)
	$(CELL_LIBS) $(PYTHON) scripts/clone_proof.py $(GATE_CONTROL_FINAL_NETLIST) --out $(GATE_CONTROL)/clone_proof

# The proof goes in two steps: the synthesis of the level's RTL against the RTL, then the final netlist against
# that synthesis register by register, the spare flop named as the RTL register it implements. Proved directly
# against the RTL, the final netlist found no relation between the registers in 856 s, since it is release 1.3's
# synthesis and the search follows the level's.
GATE_CONTROL_RENAME = $$(awk -F'\t' '$$3 == "SDFHx1" {print $$2}' $(GATE_CONTROL_ECO)/used.tsv)=$$(sed -n \
	's/^ *[A-Za-z0-9_]* \\\(u_registers\.gates_open[^ ]*\) .*/\1/p' $(GATE_CONTROL_NETLIST))
GATE_CONTROL_EQUIV_ARGS = --design $(GATE_CONTROL_DESIGN) --scan --merge-copies --rename "$(GATE_CONTROL_RENAME)" \
	--golden $(GATE_CONTROL_NETLIST) $(GATE_CONTROL_FINAL_NETLIST) $(GATE_CONTROL)/synth/stages

.PHONY: gate_control_equivalence_bad
gate_control_equivalence: $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_NETLIST)
	$(EQUIV_CHECK) --design $(GATE_CONTROL_DESIGN) --name gate_control_synth $(GATE_CONTROL_NETLIST) $(GATE_CONTROL)/synth/stages
	$(EQUIV_CHECK) --name gate_control $(GATE_CONTROL_EQUIV_ARGS)

# one gate of the final netlist changed, which the second step must find
gate_control_equivalence_bad: $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_NETLIST)
	$(EQUIV_CHECK) --name gate_control_bad --bad tests/cases/equivalence_bad/change_gate.py $(GATE_CONTROL_EQUIV_ARGS)

gate_control_scan_enable: $(GATE_CONTROL_FINAL_DEF) scripts/scan_enable.tcl
	$(call scan_enable_report,$(GATE_CONTROL_FINAL),held,constraints/shift.sdc)

gate_control_latency: $(GATE_CONTROL)/stamps/sources.done
	$(LATENCY) --design $(GATE_CONTROL_DESIGN) --out $(GATE_CONTROL)/latency

gate_control_enable_slack: $(GATE_CONTROL_FINAL_DEF) $(ECO_FINAL_DEF) scripts/enable_slack.tcl
	@mkdir -p $(GATE_CONTROL)/enable
	$(call enable_slack_compare,$(ECO_FINAL),$(GATE_CONTROL_FINAL),$(GATE_CONTROL)/enable)

gate_control_check_gates: $(GATE_CONTROL_FINAL_DEF)
	@mkdir -p $(GATE_CONTROL)/check_gates
	status=0; $(PYTHON) scripts/check_bank_gates.py $(GATE_CONTROL_FINAL_DEF) > $(GATE_CONTROL)/check_gates/final.txt \
		|| status=$$?; cat $(GATE_CONTROL)/check_gates/final.txt; exit $$status

# hand-off views, with the spare list and the change list beside them
GATE_CONTROL_VIEW_INPUTS  := $(foreach suffix,odb spef gds,$(GATE_CONTROL_FINAL)/$(DESIGN).$(suffix))
GATE_CONTROL_VIEW_OUTPUTS := $(foreach suffix,.lef .v .spef .gds _ss.lib _ff.lib _func.sdc _shift.sdc,$(GATE_CONTROL_VIEWS)/$(DESIGN)$(suffix))

GATE_CONTROL_LISTS := $(GATE_CONTROL_VIEWS)/$(DESIGN)_spares.tsv $(GATE_CONTROL_VIEWS)/$(DESIGN)_changes.tsv

gate_control_views: $(GATE_CONTROL_VIEW_OUTPUTS) $(GATE_CONTROL_VIEWS)/$(DESIGN)_clones.tsv $(GATE_CONTROL_LISTS)

$(GATE_CONTROL_VIEWS)/$(DESIGN)_clones.tsv: $(GATE_CONTROL_FINAL_DEF)
	@mkdir -p $(@D)
	cp $(LOW_POWER_BUILD)/place/clones.tsv $@

$(GATE_CONTROL_VIEWS)/stamps/views: $(GATE_CONTROL_FINAL_DEF) FORCE
	$(call stamp,$(GATE_CONTROL_VIEW_INPUTS) $(VIEW_FILES),$(VIEW_THREADS))

$(GATE_CONTROL_VIEW_OUTPUTS) &: $(GATE_CONTROL_VIEWS)/stamps/views
	$(call hand_off_views,$(GATE_CONTROL_FINAL),$(GATE_CONTROL_VIEWS))

gate_control_check_views: $(GATE_CONTROL_VIEW_OUTPUTS)
	$(PYTHON) scripts/check_views.py --dir $(GATE_CONTROL_VIEWS)

# pictures of the placed and the routed level, the used spares highlighted
GATE_CONTROL_PICTURE        := doc/layout_gate_control.png
GATE_CONTROL_PICTURE_ROUTED := doc/layout_gate_control_routed.png

.PHONY: gate_control_picture
gate_control_picture: gate_control_final
	$(MAKE) --no-print-directory $(GATE_CONTROL_PICTURE) $(GATE_CONTROL_PICTURE_ROUTED)

$(GATE_CONTROL_PICTURE) $(GATE_CONTROL_PICTURE_ROUTED) &: $(GATE_CONTROL_FINAL_DEF) flow/picture.tcl
	HIGHLIGHT="$$(awk -F'\t' 'NR > 1 {printf "%s ", $$2}' $(GATE_CONTROL_ECO)/used.tsv)" \
		$(call draw_pictures,$(GATE_CONTROL_FINAL_DEF),$(GATE_CONTROL),$(GATE_CONTROL_PICTURE),$(GATE_CONTROL_PICTURE_ROUTED))

# the spare and chain checks, the clock report, dont_touch and the lists; the edge counts and idle power
include gate_control/checks.mk
include gate_control/edges.mk

# mutants of the RTL patch
include gate_control/mutants.mk

# own checks of release 1.4 on the level, those of the change, with their bad cases
GATE_CONTROL_OWN_CHECKS := gate_control_check_floorplan gate_control_check_vt gate_control_check_route \
	gate_control_check_route_bad gate_control_route_hook_bad \
	gate_control_check_clones gate_control_clone_proof gate_control_clocks gate_control_clocks_bad \
	gate_control_idle_power gate_control_idle_power_bad gate_control_check_views gate_control_equivalence \
	gate_control_equivalence_bad \
	gate_control_scan_shift gate_control_scan_trace gate_control_scan_trace_bad gate_control_scan_enable \
	gate_control_latency gate_control_enable_slack gate_control_check_gates gate_control_edges gate_control_edges_bad \
	gate_control_check_spares gate_control_check_spares_bad gate_control_dont_touch gate_control_dont_touch_bad \
	gate_control_timing gate_control_layers gate_control_layers_bad gate_control_mutants

# continuous integration: the change on release 1.4's final files, the function groups of the new RTL copy, the
# early sign-off on the patched DEF, and the proof, scan, spare and edge checks
.PHONY: ci_gate_control
ci_gate_control:
	$(MAKE) --no-print-directory $(GATE_CONTROL)/stamps/sources.done $(GATE_CONTROL_NETLIST) $(GATE_CONTROL_FINAL_DEF)
	signoff run signoff/$(DESIGN)_gate_control.toml --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/gate_control_function -j $(THREADS)
	signoff run signoff/$(DESIGN)_gate_control.toml --early $(GATE_CONTROL_ECO)/patched.def \
		--out $(CI_OUT)/gate_control_early -j $(THREADS)
	$(MAKE) --no-print-directory gate_control_equivalence gate_control_equivalence_bad gate_control_scan_shift gate_control_scan_trace \
		gate_control_scan_trace_bad gate_control_check_spares gate_control_check_spares_bad gate_control_edges \
		gate_control_edges_bad gate_control_timing gate_control_mutants gate_control_check_route \
		gate_control_check_route_bad gate_control_route_hook_bad
	cat $(GATE_CONTROL)/times.txt

# signal wiring against release 1.4's, layer by layer; the layers from V5 up must not change, and release 1.4's
# own change, whose tie nets reach M7, must fail the same comparison against release 1.3
GATE_CONTROL_HELD_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: gate_control_layers gate_control_layers_bad
gate_control_layers: $(GATE_CONTROL_FINAL_DEF) $(SPARE_FINAL_DEF)
	$(PYTHON) scripts/layer_compare.py $(SPARE_FINAL_DEF) $(GATE_CONTROL_FINAL_DEF) --hold "$(GATE_CONTROL_HELD_LAYERS)" \
		> $(GATE_CONTROL_FINAL)/layers.tsv || { cat $(GATE_CONTROL_FINAL)/layers.tsv; exit 1; }
	@column -t -s "$$(printf '\t')" $(GATE_CONTROL_FINAL)/layers.tsv

gate_control_layers_bad: $(SPARE_FINAL_DEF) $(LOW_POWER_FINAL_DEF)
	status=0; $(PYTHON) scripts/layer_compare.py $(LOW_POWER_FINAL_DEF) $(SPARE_FINAL_DEF) --hold "$(GATE_CONTROL_HELD_LAYERS)" \
		> $(GATE_CONTROL)/layers_bad.tsv || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^MISS M7 changed" $(GATE_CONTROL)/layers_bad.tsv; then \
		tail -5 $(GATE_CONTROL)/layers_bad.tsv; echo "gate_control_layers_bad: exit $$status, without a change on M7"; exit 1; \
	fi; \
	grep "^MISS" $(GATE_CONTROL)/layers_bad.tsv
