# release 1.1: memories held during scan shift and core reset, as an ECO on the routed database of release 1.0
ECO             := build/eco
ECO_DESIGN      := eco/design.json
ECO_PATCHES     := eco/memory_hold.patch eco/scan_memory.patch eco/memory_hold_tb.patch
ECO_RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_NETLIST     := $(ECO)/synth/$(DESIGN).v
ECO_ROUTE_DB    := $(ECO)/route/$(DESIGN).odb
ECO_FINAL       := $(ECO)/final
ECO_FINAL_DEF   := $(ECO_FINAL)/$(DESIGN).def
ECO_VIEWS       := $(ECO)/views
ECO_ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco

.PHONY: eco eco_sources eco_synth eco_route eco_final
eco: eco_final

# patched copies of the released RTL and benches
eco_sources: $(ECO)/stamps/sources.done

$(ECO)/stamps/sources: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES) $(ECO_DESIGN),)

# copies of the released RTL and benches in folder $(1) with the patches $(2); the 1.6 GHz grade's too
define patched_sources
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
	mv $(1)/tb/render_engine_tb.sv $(1)/tb/memory_hold_tb.sv
	touch $@
endef

$(ECO)/stamps/sources.done: $(ECO)/stamps/sources
	$(call patched_sources,$(ECO),$(ECO_PATCHES))

# synthesis of the patched RTL, for the equivalence proofs and sign-off's netlist comparison
eco_synth: $(ECO_NETLIST)

$(ECO)/stamps/synth: $(ECO)/stamps/sources.done FORCE
	$(call stamp,$(ECO_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(THREADS) $(MACROS))

$(ECO_NETLIST): $(ECO)/stamps/synth
	$(call synthesize,$(ECO_RTL_FILES),eco_synth)

# the ECO on the routed database: new gates in fill, incremental global and detailed route, fill again
eco_route: $(ECO_ROUTE_DB)

$(ECO)/stamps/route: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) eco/memory_hold.tcl tools/tools.mk,$(THREADS))

$(ECO_ROUTE_DB): $(ECO)/stamps/route $(FINAL_DEF)
	@mkdir -p $(@D)
	START_DB=$(BUILD)/final/$(DESIGN).odb OUT_DB=$@ THREADS=$(THREADS) REPORT=$(@D)/changes.txt \
	DRC_REPORT=$(abspath $(@D))/drc.rpt ROUTE_ARGS="$(call flow_var,DETAILED_ROUTE_ARGS)" \
	FILL_CELLS="$(call flow_var,FILL_CELLS)" \
	FASTROUTE_TCL="$(call flow_var,FASTROUTE_TCL)" MIN_ROUTING_LAYER="$(call flow_var,MIN_ROUTING_LAYER)" \
	MAX_ROUTING_LAYER="$(call flow_var,MAX_ROUTING_LAYER)" MIN_CLK_ROUTING_LAYER="$(call flow_var,MIN_CLK_ROUTING_LAYER)" \
	$(call TIMED,eco_route) $(PNR_EXE) -exit eco/memory_hold.tcl > $(@D)/eco.log 2>&1 \
		|| { tail -20 $(@D)/eco.log; exit 1; }
	@grep -E '^(cells added|fill removed|fill added|nets rerouted):' $(@D)/changes.txt

# final database, parasitics, netlist and GDS by the flow's final stage, then timing of each mode
eco_final: $(ECO_FINAL_DEF)

$(ECO_FINAL_DEF): $(ECO_ROUTE_DB) $(FINAL_FILES)
	rm -rf $(ECO_ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco
	mkdir -p $(ECO_ORFS_RESULTS) $(ECO_FINAL)
	cp $(ECO_ROUTE_DB) $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	cp $(NETLIST) $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ECO_ORFS_RESULTS)/1_2_yosys.sdc
	$(call TIMED,eco_final) $(ORFS) FLOW_VARIANT=eco -o $(ECO_ORFS_RESULTS)/1_2_yosys.v -o $(ECO_ORFS_RESULTS)/1_2_yosys.sdc \
		-o $(ECO_ORFS_RESULTS)/5_route.odb -o $(ECO_ORFS_RESULTS)/5_route.sdc finish
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_FINAL)/$(DESIGN).gds
	cp $(ECO_ORFS_RESULTS)/6_final.spef $(ECO_FINAL)/$(DESIGN).spef
	cp $(ECO)/route/drc.rpt $(ECO_FINAL)/drc.rpt
	for mode in func shift; do \
		FINAL_DB=$(ECO_FINAL)/$(DESIGN).odb FINAL_SPEF=$(ECO_FINAL)/$(DESIGN).spef MODE_SDC=constraints/$$mode.sdc \
		REPORT=$(ECO_FINAL)/timing_$$mode.txt $(CORNER_LIBS) $(PNR_EXE) -exit flow/final_timing.tcl \
			> $(ECO_FINAL)/timing_$$mode.log 2>&1 || { tail -20 $(ECO_FINAL)/timing_$$mode.log; exit 1; }; \
	done
	ODB_FILE=$(ECO_FINAL)/$(DESIGN).odb DEF_FILE=$@ $(PNR_EXE) -exit flow/write_def.tcl > $(ECO_FINAL)/write_def.log 2>&1

# setup and hold slack at the enable pins of the final blocks in folders $(1) (before) and $(2) (after), one corner a
# session, into folder $(3); the bank clock gates' level compares itself with the ECO
define enable_slack_compare
	$(CORNER_LIBS); \
	for design in release:$(1) eco:$(2); do \
		name=$${design%%:*}; folder=$${design#*:}; \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then LIBS="$$SLOW_LIBS"; else LIBS="$$FAST_LIBS"; fi; \
			LIBS="$$LIBS" CORNER=$$corner FINAL_DB=$$folder/$(DESIGN).odb FINAL_SPEF=$$folder/$(DESIGN).spef \
			MODE_SDC=constraints/func.sdc REPORT=$(3)/enable_$${name}_$$corner.tsv $(PNR_EXE) -exit scripts/enable_slack.tcl \
				> $(3)/enable_$${name}_$$corner.log 2>&1 || { tail -20 $(3)/enable_$${name}_$$corner.log; exit 1; }; \
		done; \
	done
	$(PYTHON) scripts/enable_slack.py $(3)/enable_release_slow.tsv $(3)/enable_eco_slow.tsv \
		$(3)/enable_release_fast.tsv $(3)/enable_eco_fast.tsv
endef

# setup and hold slack at the 33 enable pins and through the hold gate, before and after the ECO
.PHONY: eco_enable_slack
eco_enable_slack: $(FINAL_DEF) $(ECO_FINAL_DEF) scripts/enable_slack.tcl
	$(call enable_slack_compare,$(BUILD)/final,$(ECO_FINAL),$(ECO))

# own checks of release 1.0, on the ECO block
.PHONY: eco_check_floorplan eco_check_vt eco_check_route eco_check_clones eco_clone_proof eco_clocks eco_idle_power \
	eco_views eco_check_views eco_equivalence eco_scan_shift
eco_check_floorplan: $(ECO_FINAL_DEF) $(ECO_NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --netlist $(ECO_NETLIST) --chains \
		--flow-layer "$(call flow_var,MAX_ROUTING_LAYER)"

eco_check_vt: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/check_vt.py $(ECO_FINAL_DEF)

eco_check_route: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/check_route.py --dir $(ECO_FINAL) --name $(DESIGN)_eco

eco_check_clones: $(ECO_FINAL_DEF) $(ECO)/stamps/sources.done
	$(PYTHON) scripts/check_clones.py $(BUILD)/place/clones.tsv $(ECO_FINAL)/$(DESIGN).v --design $(ECO_DESIGN)

eco_clone_proof: $(ECO_FINAL_DEF)
	$(CELL_LIBS) $(PYTHON) scripts/clone_proof.py $(ECO_FINAL)/$(DESIGN).v --out $(BUILD)/clone_proof/eco

eco_clocks: $(ECO_FINAL_DEF) scripts/clock_report.tcl
	CLOCK_DB=$(ECO_FINAL)/$(DESIGN).odb CLOCK_SDC=constraints/func.sdc REPORT=$(ECO_FINAL)/clocks.txt $(CORNER_LIBS) \
	RC_TCL=$(PLATFORM_DIR)/setRC.tcl $(PNR_EXE) -exit scripts/clock_report.tcl > $(ECO_FINAL)/clocks.log 2>&1 \
		|| { tail -20 $(ECO_FINAL)/clocks.log; exit 1; }
	@cat $(ECO_FINAL)/clocks.txt

eco_idle_power: $(ECO_FINAL_DEF)
	$(IDLE_POWER) --def $(ECO_FINAL_DEF) --spef $(ECO_FINAL)/$(DESIGN).spef --netlist $(ECO_FINAL)/$(DESIGN).v \
		--out $(ECO)/power

ECO_VIEW_INPUTS  := $(foreach suffix,odb spef gds,$(ECO_FINAL)/$(DESIGN).$(suffix))
ECO_VIEW_OUTPUTS := $(foreach suffix,.lef .v .spef .gds _ss.lib _ff.lib _func.sdc _shift.sdc,$(ECO_VIEWS)/$(DESIGN)$(suffix))

eco_views: $(ECO_VIEW_OUTPUTS) $(ECO_VIEWS)/$(DESIGN)_clones.tsv

$(ECO_VIEWS)/$(DESIGN)_clones.tsv: $(PLACE_DEF)
	@mkdir -p $(@D)
	cp $(BUILD)/place/clones.tsv $@

$(ECO_VIEWS)/stamps/views: $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(ECO_VIEW_INPUTS) $(VIEW_FILES),$(VIEW_THREADS))

$(ECO_VIEW_OUTPUTS) &: $(ECO_VIEWS)/stamps/views
	$(call hand_off_views,$(ECO_FINAL),$(ECO_VIEWS))

eco_check_views: $(ECO_VIEW_OUTPUTS)
	$(PYTHON) scripts/check_views.py --dir $(ECO_VIEWS)

# scan_en's arrival, its memory enables included
.PHONY: eco_scan_enable
eco_scan_enable: $(ECO_FINAL_DEF) scripts/scan_enable.tcl
	$(call scan_enable_report,$(ECO_FINAL),held,constraints/shift.sdc)

# segment latency in the patched RTL
.PHONY: eco_latency
eco_latency: $(ECO)/stamps/sources.done
	$(LATENCY) --design $(ECO_DESIGN) --out $(ECO)/latency

# the ECO netlist against the patched RTL, with the scan flops in functional mode and the copies merged
eco_equivalence: $(ECO_FINAL_DEF) $(ECO_NETLIST)
	$(EQUIV_CHECK) --design $(ECO_DESIGN) --name eco --scan --merge-copies $(ECO_FINAL)/$(DESIGN).v $(ECO)/synth/stages

# scan shift with the memory check: it must fail on the release 1.0 database and pass on the ECO
eco_scan_shift: $(ECO_FINAL_DEF) $(FINAL_DEF) $(ECO)/stamps/sources.done
	$(SCAN_SHIFT) --db $(BUILD)/final/$(DESIGN).odb --tb $(ECO)/tb/scan_shift_tb.sv --out $(ECO)/scan_release --memory unheld
	$(SCAN_SHIFT) --db $(ECO_FINAL)/$(DESIGN).odb --tb $(ECO)/tb/scan_shift_tb.sv --out $(ECO)/scan_eco --memory held
	$(SCAN_SHIFT) --db $(ECO_FINAL)/$(DESIGN).odb --tb $(ECO)/tb/scan_shift_tb.sv --out $(ECO)/scan_eco --broken cut

ECO_OWN_CHECKS := eco_check_floorplan eco_check_vt eco_check_route eco_check_clones eco_clone_proof eco_clocks \
	eco_idle_power eco_check_views eco_equivalence eco_scan_shift eco_enable_slack eco_latency eco_scan_enable
