# release 1.5: a control bit that holds the bank clock gates open, as a metal-only change on release 1.4
GATE_CONTROL           := build/gate_control
GATE_CONTROL_DESIGN    := gate_control/design.json
GATE_CONTROL_PATCHES   := $(LOW_POWER_PATCHES) eco/gates_open.patch
GATE_CONTROL_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GATE_CONTROL_DESIGN)"))["files"]))')
GATE_CONTROL_NETLIST   := $(GATE_CONTROL)/synth/$(DESIGN).v
GATE_CONTROL_FINAL     := $(GATE_CONTROL)/final
GATE_CONTROL_FINAL_DEF := $(GATE_CONTROL_FINAL)/$(DESIGN).def
GATE_CONTROL_FINAL_DB  := $(GATE_CONTROL_FINAL)/$(DESIGN).odb
GATE_CONTROL_FINAL_NETLIST := $(GATE_CONTROL_FINAL)/$(DESIGN).v
GATE_CONTROL_VIEWS     := $(GATE_CONTROL)/views

.PHONY: gate_control gate_control_sources gate_control_synth
gate_control: gate_control_final

# copies of release 1.3's RTL and benches with the control bit's patch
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

$(GATE_CONTROL)/stamps/connect: FORCE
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
	scripts/splice_nets.py gate_control/final_db.tcl tools/route_check.tcl tools/tools.mk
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
	$(call stamp,$(GATE_CONTROL_ECO)/patched.def $(GATE_CONTROL_ECO)/nets.tsv $(GATE_CONTROL_ROUTE_FILES),$(THREADS) $(GATE_CONTROL_TOP_LAYER))

# trim, the new nets' route, the branches' route, splice, and the database with its marks and the router's check
$(GATE_CONTROL_ROUTE_DB): $(GATE_CONTROL)/stamps/route
	cd $(@D) && $(PYTHON) $(abspath scripts/trim_nets.py) patched.def nets.tsv --top-layer $(GATE_CONTROL_TOP_LAYER) \
		--out trimmed.def --report trim.txt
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
	ROUTE_CHECK=tools/route_check.tcl \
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
