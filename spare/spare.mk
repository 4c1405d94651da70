# release 1.4: spare groups in the free sites of release 1.3, as an ECO on its routed database
SPARE             := build/spare
SPARE_DESIGN      := spare/design.json
SPARE_FINAL       := $(SPARE)/final
SPARE_FINAL_DEF   := $(SPARE_FINAL)/$(DESIGN).def
SPARE_FINAL_NETLIST := $(SPARE_FINAL)/$(DESIGN).v
SPARE_FINAL_DB    := $(SPARE_FINAL)/$(DESIGN).odb
SPARE_PLACES      := $(SPARE)/places/places.tsv
SPARE_VIEWS       := $(SPARE)/views
SPARE_ROUTE_DB    := $(SPARE)/route/$(DESIGN).odb
SPARE_ORFS_WORK   := $(abspath $(SPARE)/orfs)
SPARE_ORFS_RESULTS := $(SPARE_ORFS_WORK)/results/asap7/$(DESIGN)/spare
LOW_POWER_RESULTS := $(abspath $(LOW_POWER_BUILD)/orfs/results/asap7/$(DESIGN)/base)
LOW_POWER_NETLIST := $(LOW_POWER_BUILD)/synth/$(DESIGN).v
SPARE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath low_power/config.mk) WORK_HOME=$(SPARE_ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(LOW_POWER_NETLIST)) FLOW_VARIANT=spare
SPARE_TIMED = /usr/bin/time -a -o $(SPARE)/times.txt
SPARE_ECO_FILES := scripts/spare_places.py spare/spare_cells.tcl spare/route_ties.tcl scripts/splice_nets.py \
	spare/spare_final.tcl tools/tools.mk

.PHONY: spare spare_sources spare_places spare_route spare_final
spare: spare_final

# release 1.3 is built by its own make call, so the level's files are made in one of their own
spare_final: low_power_final spare_sources
	$(MAKE) --no-print-directory $(SPARE_FINAL_DEF) $(SPARE_NETLIST)

# copies of the released RTL and benches with release 1.3's patches, the same content as its own
spare_sources: $(SPARE)/stamps/sources.done

$(SPARE)/stamps/sources: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(LOW_POWER_PATCHES) $(SPARE_DESIGN),)

$(SPARE)/stamps/sources.done: $(SPARE)/stamps/sources
	$(call patched_sources,$(SPARE),$(LOW_POWER_PATCHES))

# release 1.3's synthesized netlist, the synthesis of the same RTL, for the proofs and the netlist comparison
SPARE_NETLIST := $(SPARE)/synth/$(DESIGN).v

$(SPARE)/stamps/synth: FORCE
	$(call stamp,$(LOW_POWER_NETLIST),)

$(SPARE_NETLIST): $(SPARE)/stamps/synth
	@mkdir -p $(@D)
	cp $(LOW_POWER_NETLIST) $@

# planned places from release 1.3's final DEF
spare_places: low_power_final
	$(MAKE) --no-print-directory $(SPARE_PLACES)

$(SPARE)/stamps/places: FORCE
	$(call stamp,$(LOW_POWER_FINAL_DEF) scripts/spare_places.py scripts/check_floorplan.py,)

$(SPARE_PLACES): $(SPARE)/stamps/places
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_places.py $(LOW_POWER_FINAL_DEF) --platform $(PLATFORM_DIR) --out $@ --report $(@D)/plan.txt

# The ECO: spares placed in free sites with every cell of release 1.3 kept in place, tie nets routed in a scratch session
# that holds every other net as special wiring, their wiring spliced into the patched DEF, then fill again.
spare_route: low_power_final
	$(MAKE) --no-print-directory $(SPARE_ROUTE_DB)

$(SPARE)/stamps/route: $(SPARE_PLACES) FORCE
	$(call stamp,$(LOW_POWER_FINAL_DEF) $(SPARE_PLACES) $(SPARE_ECO_FILES),$(THREADS) $(SPARE_CLEAR_UM))

SPARE_CLEAR_UM := 3
SPARE_LEFS = LEFS="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)"

$(SPARE_ROUTE_DB): $(SPARE)/stamps/route
	@mkdir -p $(@D)
	START_DB=$(LOW_POWER_FINAL)/$(DESIGN).odb PLACES=$(SPARE_PLACES) CLEAR_UM=$(SPARE_CLEAR_UM) REPORT=$(@D)/changes.txt \
	OUT_DEF=$(@D)/patched.def HELD=$(@D)/held.txt $(SPARE_TIMED) -f "spare_cells %e s" $(PNR_EXE) -exit spare/spare_cells.tcl > $(@D)/spare_cells.log 2>&1 \
		|| { tail -20 $(@D)/spare_cells.log; exit 1; }
	$(SPARE_LEFS) PATCHED_DEF=$(@D)/patched.def THREADS=$(THREADS) DRC_REPORT=$(abspath $(@D))/ties_drc.rpt \
	OUT_DEF=$(@D)/ties.def ROUTE_ARGS="$(call flow_var,DETAILED_ROUTE_ARGS)" FASTROUTE_TCL="$(call flow_var,FASTROUTE_TCL)" \
	MIN_ROUTING_LAYER="$(call flow_var,MIN_ROUTING_LAYER)" MAX_ROUTING_LAYER="$(call flow_var,MAX_ROUTING_LAYER)" \
	MIN_CLK_ROUTING_LAYER="$(call flow_var,MIN_CLK_ROUTING_LAYER)" \
	$(SPARE_TIMED) -f "spare_ties %e s" $(PNR_EXE) -exit spare/route_ties.tcl > $(@D)/route_ties.log 2>&1 \
		|| { tail -20 $(@D)/route_ties.log; exit 1; }
	$(PYTHON) scripts/splice_nets.py $(@D)/patched.def $(@D)/ties.def --nets 'spare_*_tie' --out $(@D)/spliced.def
	$(SPARE_LEFS) SPLICED_DEF=$(@D)/spliced.def HELD=$(@D)/held.txt FILL_CELLS="$(call flow_var,FILL_CELLS)" REPORT=$(@D)/changes.txt \
	OUT_DB=$@ $(PNR_EXE) -exit spare/spare_final.tcl > $(@D)/spare_final.log 2>&1 \
		|| { tail -20 $(@D)/spare_final.log; exit 1; }
	@grep -E '^(groups|cells added|spacers removed|tie nets|fill added|spares held|release dont_touch restored):' $(@D)/changes.txt

# final database, parasitics, netlist and GDS by the flow's final stage, then timing of each mode
$(SPARE)/stamps/final: $(SPARE_ROUTE_DB) FORCE
	$(call stamp,$(SPARE_ROUTE_DB) $(LOW_POWER_NETLIST) $(FINAL_FILES) low_power/config.mk tools/tools.mk,$(THREADS))

$(SPARE_FINAL_DEF): $(SPARE)/stamps/final
	rm -rf $(SPARE_ORFS_WORK)
	mkdir -p $(SPARE_ORFS_RESULTS) $(SPARE_FINAL)
	cp $(SPARE_ROUTE_DB) $(SPARE_ORFS_RESULTS)/5_route.odb
	cp $(LOW_POWER_RESULTS)/5_route.sdc $(SPARE_ORFS_RESULTS)/5_route.sdc
	cp $(LOW_POWER_NETLIST) $(SPARE_ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(SPARE_ORFS_RESULTS)/1_2_yosys.sdc
	$(SPARE_TIMED) -f "spare_final %e s" $(SPARE_ORFS) -o $(SPARE_ORFS_RESULTS)/1_2_yosys.v -o $(SPARE_ORFS_RESULTS)/1_2_yosys.sdc \
		-o $(SPARE_ORFS_RESULTS)/5_route.odb -o $(SPARE_ORFS_RESULTS)/5_route.sdc finish
	cp $(SPARE_ORFS_RESULTS)/6_final.odb $(SPARE_FINAL_DB)
	cp $(SPARE_ORFS_RESULTS)/6_final.v $(SPARE_FINAL_NETLIST)
	cp $(SPARE_ORFS_RESULTS)/6_final.gds $(SPARE_FINAL)/$(DESIGN).gds
	cp $(SPARE_ORFS_RESULTS)/6_final.spef $(SPARE_FINAL)/$(DESIGN).spef
	cp $(SPARE)/route/ties_drc.rpt $(SPARE_FINAL)/drc.rpt
	for mode in func shift; do \
		FINAL_DB=$(SPARE_FINAL_DB) FINAL_SPEF=$(SPARE_FINAL)/$(DESIGN).spef MODE_SDC=constraints/$$mode.sdc \
		REPORT=$(SPARE_FINAL)/timing_$$mode.txt $(CORNER_LIBS) $(PNR_EXE) -exit flow/final_timing.tcl \
			> $(SPARE_FINAL)/timing_$$mode.log 2>&1 || { tail -20 $(SPARE_FINAL)/timing_$$mode.log; exit 1; }; \
	done
	ODB_FILE=$(SPARE_FINAL_DB) DEF_FILE=$@ $(PNR_EXE) -exit flow/write_def.tcl > $(SPARE_FINAL)/write_def.log 2>&1

# own checks of release 1.3, on the level
.PHONY: spare_check_floorplan spare_check_vt spare_check_route spare_check_clones spare_clone_proof spare_clocks \
	spare_clocks_bad spare_idle_power spare_views spare_check_views spare_equivalence spare_scan_shift spare_scan_enable \
	spare_latency spare_enable_slack spare_check_gates spare_edges spare_edges_bad
spare_check_floorplan: $(SPARE_FINAL_DEF) $(SPARE_NETLIST)
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_FINAL_DEF) --netlist $(SPARE_NETLIST) --chains \
		--flow-layer "$(call flow_var,MAX_ROUTING_LAYER)"

spare_check_vt: $(SPARE_FINAL_DEF)
	$(PYTHON) scripts/check_vt.py $(SPARE_FINAL_DEF)

spare_check_route: $(SPARE_FINAL_DEF)
	$(PYTHON) scripts/check_route.py --dir $(SPARE_FINAL) --name $(DESIGN)_spare

spare_check_clones: $(SPARE_FINAL_DEF) $(SPARE)/stamps/sources.done
	$(PYTHON) scripts/check_clones.py $(LOW_POWER_BUILD)/place/clones.tsv $(SPARE_FINAL_NETLIST) --design $(SPARE_DESIGN)

spare_clone_proof: $(SPARE_FINAL_DEF)
	$(CELL_LIBS) $(PYTHON) scripts/clone_proof.py $(SPARE_FINAL_NETLIST) --out $(SPARE)/clone_proof

# The clock report of the level, on its extracted wires, must give release 1.3's, because the regfile clock pins
# lead the leaves by only a few ps over their floors. Placement estimates are not compared: the database read
# back from the DEF prices the clock trunks by set_wire_rc, where release 1.3's prices them by their layers.
SPARE_CLOCKS := $(SPARE)/clocks

# The tie wires' coupling moves clock arrivals by up to 0.4 ps on the extracted wires, against margins of 9 ps over
# the regfile pins' floors.
SPARE_CLOCK_TOLERANCE := 0.5

define spare_clock_report
	MACRO_LEAD_MIN="$(LOW_POWER_LEAD_MIN)" CLOCK_DB=$(1)/$(DESIGN).odb CLOCK_SPEF=$(1)/$(DESIGN).spef \
	CLOCK_SDC=constraints/func.sdc REPORT=$(SPARE_CLOCKS)/$(2).txt $(CORNER_LIBS) RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	$(PNR_EXE) -exit scripts/clock_report.tcl > $(SPARE_CLOCKS)/$(2).log 2>&1 || { tail -20 $(SPARE_CLOCKS)/$(2).log; exit 1; }
endef

spare_clocks: $(SPARE_FINAL_DEF) scripts/clock_report.tcl scripts/clock_report_diff.py
	@mkdir -p $(SPARE_CLOCKS)
	$(call spare_clock_report,$(LOW_POWER_FINAL),release)
	$(call spare_clock_report,$(SPARE_FINAL),level)
	@cat $(SPARE_CLOCKS)/level.txt
	$(PYTHON) scripts/clock_report_diff.py $(SPARE_CLOCKS)/release.txt $(SPARE_CLOCKS)/level.txt --tolerance $(SPARE_CLOCK_TOLERANCE)

# release 1.3's report at the tree stage, on placement estimates, must differ from the level's
spare_clocks_bad: spare_clocks
	! $(PYTHON) scripts/clock_report_diff.py $(LOW_POWER_BUILD)/cts/clocks.txt $(SPARE_CLOCKS)/level.txt \
		--tolerance $(SPARE_CLOCK_TOLERANCE)

spare_idle_power: $(SPARE_FINAL_DEF)
	$(IDLE_POWER) --def $(SPARE_FINAL_DEF) --spef $(SPARE_FINAL)/$(DESIGN).spef --netlist $(SPARE_FINAL_NETLIST) \
		--sdc constraints/func.sdc --design $(SPARE_DESIGN) --out $(SPARE)/power

spare_equivalence: $(SPARE_FINAL_DEF)
	$(EQUIV_CHECK) --design $(SPARE_DESIGN) --name spare --scan --merge-copies $(SPARE_FINAL_NETLIST) \
		$(LOW_POWER_BUILD)/synth/stages

spare_scan_shift: $(SPARE_FINAL_DEF)
	$(SCAN_SHIFT) --db $(SPARE_FINAL_DB) --tb $(SPARE)/tb/scan_shift_tb.sv --out $(SPARE)/scan --memory held
	$(SCAN_SHIFT) --db $(SPARE_FINAL_DB) --tb $(SPARE)/tb/scan_shift_tb.sv --out $(SPARE)/scan --broken cut

spare_scan_enable: $(SPARE_FINAL_DEF) scripts/scan_enable.tcl
	$(call scan_enable_report,$(SPARE_FINAL),held,constraints/shift.sdc)

spare_latency: $(SPARE)/stamps/sources.done
	$(LATENCY) --design $(SPARE_DESIGN) --out $(SPARE)/latency

spare_enable_slack: $(SPARE_FINAL_DEF) $(ECO_FINAL_DEF) scripts/enable_slack.tcl
	@mkdir -p $(SPARE)/enable
	$(call enable_slack_compare,$(ECO_FINAL),$(SPARE_FINAL),$(SPARE)/enable)

spare_check_gates: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE)/check_gates
	status=0; $(PYTHON) scripts/check_bank_gates.py $(SPARE_FINAL_DEF) > $(SPARE)/check_gates/final.txt \
		|| status=$$?; cat $(SPARE)/check_gates/final.txt; exit $$status

SPARE_EDGES_ARGS = --design $(SPARE_DESIGN) --def $(SPARE_FINAL_DEF) --netlist $(SPARE_FINAL_NETLIST) --out $(SPARE)/edges

spare_edges: $(SPARE_FINAL_DEF)
	$(BANK_EDGES) $(SPARE_EDGES_ARGS)

spare_edges_bad: $(SPARE_FINAL_DEF)
	$(BANK_EDGES) $(SPARE_EDGES_ARGS) --bad

# hand-off views, with the spare list beside them
SPARE_VIEW_INPUTS  := $(foreach suffix,odb spef gds,$(SPARE_FINAL)/$(DESIGN).$(suffix))
SPARE_VIEW_OUTPUTS := $(foreach suffix,.lef .v .spef .gds _ss.lib _ff.lib _func.sdc _shift.sdc,$(SPARE_VIEWS)/$(DESIGN)$(suffix))

spare_views: $(SPARE_VIEW_OUTPUTS) $(SPARE_VIEWS)/$(DESIGN)_clones.tsv $(SPARE_VIEWS)/$(DESIGN)_spares.tsv

$(SPARE_VIEWS)/$(DESIGN)_clones.tsv: $(SPARE_FINAL_DEF)
	@mkdir -p $(@D)
	cp $(LOW_POWER_BUILD)/place/clones.tsv $@

$(SPARE_VIEWS)/stamps/views: $(SPARE_FINAL_DEF) FORCE
	$(call stamp,$(SPARE_VIEW_INPUTS) $(VIEW_FILES),$(VIEW_THREADS))

$(SPARE_VIEW_OUTPUTS) &: $(SPARE_VIEWS)/stamps/views
	$(call hand_off_views,$(SPARE_FINAL),$(SPARE_VIEWS))

$(SPARE_VIEWS)/$(DESIGN)_spares.tsv: $(SPARE_FINAL_DEF) scripts/spare_list.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $(SPARE_FINAL_DEF) --platform $(PLATFORM_DIR) --out $@

spare_check_views: $(SPARE_VIEW_OUTPUTS)
	$(PYTHON) scripts/check_views.py --dir $(SPARE_VIEWS)

# the spare check, and the spare mark in the chain traces
include spare/checks.mk
include spare/scan_checks.mk

# pictures of the placed and the routed level, the spare cells highlighted
SPARE_PICTURE        := doc/layout_spare.png
SPARE_PICTURE_ROUTED := doc/layout_spare_routed.png

.PHONY: spare_picture
spare_picture: spare_final
	$(MAKE) --no-print-directory $(SPARE_PICTURE) $(SPARE_PICTURE_ROUTED)

$(SPARE_PICTURE) $(SPARE_PICTURE_ROUTED) &: $(SPARE_FINAL_DEF) flow/picture.tcl
	HIGHLIGHT='spare_*' $(call draw_pictures,$(SPARE_FINAL_DEF),$(SPARE),$(SPARE_PICTURE),$(SPARE_PICTURE_ROUTED))

# own checks of release 1.3 on the level, those of the spare cells and the spare mark, with their bad cases
SPARE_OWN_CHECKS := spare_same_sources spare_check_floorplan spare_check_vt spare_check_route spare_check_clones \
	spare_clone_proof spare_clocks spare_clocks_bad spare_idle_power spare_check_views spare_equivalence spare_scan_shift \
	spare_scan_enable spare_latency spare_enable_slack spare_check_gates spare_edges spare_edges_bad spare_reach_planned \
	spare_check_spares spare_check_spares_bad spare_scan_mark_bad

# continuous integration: the level's ECO from release 1.3's final files, its copies of the RTL and benches against
# release 1.3's (whose function groups then stand for both), and its own checks with their bad cases
.PHONY: ci_spare spare_same_sources
spare_same_sources: $(SPARE)/stamps/sources.done
	diff -r $(LOW_POWER)/rtl $(SPARE)/rtl
	diff -r -x pending $(LOW_POWER)/tb $(SPARE)/tb

ci_spare:
	$(MAKE) --no-print-directory $(SPARE)/stamps/sources.done $(SPARE_NETLIST) $(SPARE_FINAL_DEF)
	$(MAKE) --no-print-directory spare_same_sources spare_reach_planned spare_check_spares spare_check_spares_bad \
		spare_check_floorplan spare_scan_mark_bad spare_check_gates spare_clocks spare_clocks_bad spare_equivalence \
		spare_scan_shift
	cat $(SPARE)/times.txt
