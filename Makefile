DESIGN       := render_engine
BUILD        := build/flow
DESIGN_JSON  := design.json
SDC_SUFFIX   :=
FLOW_CONFIG  := flow/config.mk
LEVEL_NAME   := $(DESIGN)
LEVEL_FILES  :=
LEVEL_CTS_FILES :=
THREADS      := 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

include tools/tools.mk

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACROS      := fakeram_256x128 fakeregfile_128x64
MACRO_LIBS  := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS  := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CONSTRAINTS := $(sort constraints/func$(SDC_SUFFIX).sdc constraints/shift$(SDC_SUFFIX).sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc)

NETLIST     := $(BUILD)/synth/$(DESIGN).v
FLOOR_DEF   := $(BUILD)/floorplan/$(DESIGN).def
PLACE_DEF   := $(BUILD)/place/$(DESIGN).def
CTS_DEF     := $(BUILD)/cts/$(DESIGN).def
GRT_DEF     := $(BUILD)/grt/$(DESIGN).def
ROUTE_DEF   := $(BUILD)/route/$(DESIGN).def
FINAL_DEF   := $(BUILD)/final/$(DESIGN).def
PICTURE     := doc/layout.png
PICTURE_ROUTED := doc/layout_routed.png
DEF_FILE    ?= build/eco/final/$(DESIGN).def

# the layout flow
ORFS_WORK    := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
FLOOR_FILES := $(FLOW_CONFIG) flow/write_def.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/check_grid.tcl \
	flow/taps.tcl flow/pdn.tcl $(LEVEL_FILES)
PLACE_FILES := $(FLOW_CONFIG) flow/write_def.tcl flow/clone_broadcast.tcl flow/scan_stitch.tcl flow/place_timing.tcl $(LEVEL_FILES)
CTS_FILES   := $(FLOW_CONFIG) flow/write_def.tcl flow/clock_tree.tcl flow/clock_prepare.tcl flow/clock_finish.tcl $(CONSTRAINTS) $(LEVEL_CTS_FILES)
GRT_FILES   := $(FLOW_CONFIG) flow/write_def.tcl tools/route_prepare.tcl
ROUTE_FILES := $(FLOW_CONFIG) flow/write_def.tcl tools/route_finish.tcl
FINAL_FILES := $(FLOW_CONFIG) flow/write_def.tcl flow/final_prepare.tcl flow/final_timing.tcl $(CONSTRAINTS)

# a variable of the flow, read from its makefile when the recipe runs
flow_var = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# the flow's Liberty files of each corner, for sessions of our own
CORNER_LIBS = SLOW_LIBS="$(call flow_var,SLOW_LIB_FILES)" FAST_LIBS="$(call flow_var,FAST_LIB_FILES)"

# DEF of a stage from its database, which openroad and sign-off can read
WRITE_DEF = ODB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$@ $(PNR_EXE) -exit flow/write_def.tcl > $(@D)/write_def.log 2>&1

# A stage runs again when the content of its inputs changes: its stamp file is rewritten only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# seconds of each stage
TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(BUILD)/times.txt

.PHONY: all synth floorplan place cts clocks grt route final paths picture early check_floorplan check_floorplan_bad FORCE
all: synth floorplan place cts route final picture check_floorplan eco fast fast_picture low_power low_power_picture spare spare_picture \
	gate_control gate_control_picture

# synthesis
synth: $(NETLIST)

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(THREADS) $(MACROS))

# synthesis of the RTL files $(1) into the target's folder, timed as $(2); the ECO's netlist too
define synthesize
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_FILES="$(1)" SYNTH_SDC=constraints/func$(SDC_SUFFIX).sdc \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call TIMED,$(2)) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
endef

$(NETLIST): $(BUILD)/stamps/synth
	$(call synthesize,$(RTL_FILES),synth)

# floorplan: outline, macros, pins, scan flops, taps and power grid
floorplan: $(FLOOR_DEF)

$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(CONSTRAINTS) $(FLOOR_FILES) tools/tools.mk,$(THREADS))

$(FLOOR_DEF): $(BUILD)/stamps/floorplan
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports
	mkdir -p $(ORFS_RESULTS) $(@D)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func$(SDC_SUFFIX).sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call TIMED,floorplan) $(ORFS) floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(@D)/$(DESIGN).odb
	$(WRITE_DEF)

# placement, with scan stitching after the first global placement
place: $(PLACE_DEF)

$(BUILD)/stamps/place: $(FLOOR_DEF) FORCE
	$(call stamp,$(FLOOR_DEF) $(PLACE_FILES) tools/tools.mk,$(THREADS))

$(PLACE_DEF): $(BUILD)/stamps/place $(FLOOR_DEF)
	rm -f $(ORFS_RESULTS)/3_*
	mkdir -p $(@D)
	$(call TIMED,place) $(ORFS) place
	cp $(ORFS_RESULTS)/3_place.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/place_timing.txt $(@D)/timing.txt
	cp $(ORFS_RESULTS)/clones.tsv $(@D)/clones.tsv
	$(WRITE_DEF)

# clock tree, with timing repaired after the constraints are read again on the built tree
cts: $(CTS_DEF)

$(BUILD)/stamps/cts: $(PLACE_DEF) FORCE
	$(call stamp,$(PLACE_DEF) $(CTS_FILES) tools/tools.mk,$(THREADS))

$(CTS_DEF): $(BUILD)/stamps/cts $(PLACE_DEF)
	rm -f $(ORFS_RESULTS)/4_*
	mkdir -p $(@D)
	$(call TIMED,cts) $(ORFS) cts
	cp $(ORFS_RESULTS)/4_cts.odb $(@D)/$(DESIGN).odb
	$(WRITE_DEF)

# global route with antenna repair and timing repair on its wires
grt: $(GRT_DEF)

$(BUILD)/stamps/grt: $(CTS_DEF) FORCE
	$(call stamp,$(CTS_DEF) $(GRT_FILES) tools/tools.mk,$(THREADS))

$(GRT_DEF): $(BUILD)/stamps/grt $(CTS_DEF)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	mkdir -p $(@D)
	$(call TIMED,grt) $(ORFS) grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/congestion.rpt $(@D)/congestion.rpt
	$(WRITE_DEF)

# detailed route and fill cells
route: $(ROUTE_DEF)

$(BUILD)/stamps/route: $(GRT_DEF) FORCE
	$(call stamp,$(GRT_DEF) $(ROUTE_FILES) tools/tools.mk,$(THREADS))

$(ROUTE_DEF): $(BUILD)/stamps/route $(GRT_DEF)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	mkdir -p $(@D)
	$(call TIMED,route) $(ORFS) route
	cp $(ORFS_RESULTS)/5_route.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/5_route_drc.rpt $(@D)/drc.rpt
	$(WRITE_DEF)

# final database, timing on extracted wires, netlist, DEF and GDS
final: $(FINAL_DEF)

$(BUILD)/stamps/final: $(ROUTE_DEF) FORCE
	$(call stamp,$(ROUTE_DEF) $(FINAL_FILES) tools/tools.mk,$(THREADS))

$(FINAL_DEF): $(BUILD)/stamps/final $(ROUTE_DEF)
	rm -f $(ORFS_RESULTS)/6_*
	mkdir -p $(@D)
	$(call TIMED,final) $(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/6_final.v $(@D)/$(DESIGN).v
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/$(DESIGN).gds
	cp $(ORFS_RESULTS)/6_final.spef $(@D)/$(DESIGN).spef
	cp $(BUILD)/route/drc.rpt $(@D)/drc.rpt
	for mode in func shift; do \
		FINAL_DB=$(@D)/$(DESIGN).odb FINAL_SPEF=$(@D)/$(DESIGN).spef MODE_SDC=constraints/$${mode}$(SDC_SUFFIX).sdc \
		REPORT=$(@D)/timing_$$mode.txt $(CORNER_LIBS) $(PNR_EXE) -exit flow/final_timing.tcl \
			> $(@D)/timing_$$mode.log 2>&1 || { tail -20 $(@D)/timing_$$mode.log; exit 1; }; \
	done
	$(WRITE_DEF)

# five worst setup paths at the slow corner and hold paths at the fast corner, one corner a session
paths: $(FINAL_DEF) scripts/worst_paths.tcl
	$(CORNER_LIBS) FINAL_DB=$(BUILD)/final/$(DESIGN).odb FINAL_SPEF=$(BUILD)/final/$(DESIGN).spef MODE_SDC=constraints/func$(SDC_SUFFIX).sdc; \
	for check in "slow max setup" "fast min hold"; do \
		set -- $$check; \
		if [ $$1 = slow ]; then LIBS="$$SLOW_LIBS"; else LIBS="$$FAST_LIBS"; fi; \
		LIBS="$$LIBS" CORNER=$$1 CHECK=$$2 FINAL_DB=$$FINAL_DB FINAL_SPEF=$$FINAL_SPEF MODE_SDC=$$MODE_SDC \
		REPORT=$(BUILD)/final/paths_$$3_$$1.tsv $(PNR_EXE) -exit scripts/worst_paths.tcl \
			> $(BUILD)/final/paths_$$3_$$1.log 2>&1 || { tail -20 $(BUILD)/final/paths_$$3_$$1.log; exit 1; }; \
		echo "$$3 at $$1:"; column -t -s "$$(printf '\t')" $(BUILD)/final/paths_$$3_$$1.tsv; \
	done

# insertion delay, skew, macro advance and port registers of the built tree
clocks: $(CTS_DEF) scripts/clock_report.tcl
	$(if $(MACRO_LEAD_MIN),MACRO_LEAD_MIN="$(MACRO_LEAD_MIN)") CLOCK_DB=$(BUILD)/cts/$(DESIGN).odb CLOCK_SDC=constraints/func$(SDC_SUFFIX).sdc REPORT=$(BUILD)/cts/clocks.txt $(CORNER_LIBS) \
	RC_TCL=$(PLATFORM_DIR)/setRC.tcl $(PNR_EXE) -exit scripts/clock_report.tcl > $(BUILD)/cts/clocks.log 2>&1 \
		|| { tail -20 $(BUILD)/cts/clocks.log; exit 1; }
	@cat $(BUILD)/cts/clocks.txt

# pictures of the placed and the routed block of the current release
picture: $(PICTURE) $(PICTURE_ROUTED)

# the placed and the routed picture of DEF $(1), drawn in folder $(2) and reduced into $(3) and $(4); the 1.6 GHz grade's too
define draw_pictures
	DEF_FILE=$(1) PICTURE=$(2)/layout.png PICTURE_ROUTED=$(2)/layout_routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(2)/picture.log 2>&1
	convert $(2)/layout.png -resize 50% -colors 16 -strip $(3)
	convert $(2)/layout_routed.png -colors 16 -strip $(4)
endef

$(PICTURE) $(PICTURE_ROUTED) &: $(DEF_FILE) flow/picture.tcl
	$(call draw_pictures,$(DEF_FILE),$(BUILD),$(PICTURE),$(PICTURE_ROUTED))

# sign-off's early checks of constraints and taps on the placed block
early: $(PLACE_DEF)
	signoff run signoff/$(LEVEL_NAME).toml --early $(PLACE_DEF) --out $(BUILD)/early -j $(THREADS)

# floorplan and scan targets, on the placed block and on a bad case that must fail
check_floorplan: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --netlist $(NETLIST) --chains \
		--flow-layer "$(call flow_var,MAX_ROUTING_LAYER)"

check_floorplan_bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/render_engine.def \
		--netlist tests/cases/floorplan_bad/render_engine.v --chains --flow-layer M9

# latest arrival and setup slack of scan_en at the slow corner in shift mode, with its case analysis taken off for
# this report alone; memory enables are among its endpoints only where the level holds the memories ($(2))
SCAN_MEMORY := unheld

define scan_enable_report
	$(CORNER_LIBS); \
	LIBS="$$SLOW_LIBS" CORNER=slow MEMORY=$(2) FINAL_DB=$(1)/$(DESIGN).odb FINAL_SPEF=$(1)/$(DESIGN).spef \
	MODE_SDC=$(3) REPORT=$(1)/scan_enable.tsv $(PNR_EXE) -exit scripts/scan_enable.tcl \
		> $(1)/scan_enable.log 2>&1 || { tail -20 $(1)/scan_enable.log; exit 1; }
	@column -t -s "$$(printf '\t')" $(1)/scan_enable.tsv
endef

.PHONY: scan_enable scan_enable_bad
scan_enable: $(FINAL_DEF) scripts/scan_enable.tcl
	$(call scan_enable_report,$(BUILD)/final,$(SCAN_MEMORY),constraints/shift$(SDC_SUFFIX).sdc)

# the block of release 1.0 taken for one with the memory hold, and timed at the functional period, must each fail
scan_enable_bad: $(FINAL_DEF) scripts/scan_enable.tcl
	$(CORNER_LIBS); \
	for case in "held shift no memory_enable endpoint" "unheld func setup slack below zero"; do \
		set -- $$case; memory=$$1; mode=$$2; shift 2; message="$$*"; \
		if LIBS="$$SLOW_LIBS" CORNER=slow MEMORY=$$memory SCAN_EN_FREE=0 FINAL_DB=$(BUILD)/final/$(DESIGN).odb \
			FINAL_SPEF=$(BUILD)/final/$(DESIGN).spef MODE_SDC=constraints/$$mode.sdc REPORT=$(BUILD)/scan_enable_bad_$$mode.tsv \
			$(PNR_EXE) -exit scripts/scan_enable.tcl > $(BUILD)/scan_enable_bad_$$mode.log 2>&1; then \
			echo "scan_enable_bad: the $$mode case passed"; exit 1; \
		fi; \
		grep -q "$$message" $(BUILD)/scan_enable_bad_$$mode.log \
			|| { echo "scan_enable_bad: '$$message' was not found"; tail -5 $(BUILD)/scan_enable_bad_$$mode.log; exit 1; }; \
	done

# segment latency from issue to bank write in the RTL of the level, and a copy with four stages added that must fail
.PHONY: latency latency_bad
latency:
	$(LATENCY) --design $(DESIGN_JSON) --out $(BUILD)/latency

latency_bad:
	$(LATENCY) --design design.json --patch tests/cases/latency_bad/four_stages.patch --out $(BUILD)/latency_bad

# router and timing reports of the final stage, and a bad case that must fail on every kind of item in it
ROUTE_BAD_ITEMS := routing:rules/Short/M4 slack:setup/func/slow routing:opens sdc:shift/unmatched

check_route: $(FINAL_DEF)
	$(PYTHON) scripts/check_route.py --dir $(BUILD)/final --name $(LEVEL_NAME)

check_route_bad:
	@mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_route.py --dir tests/cases/route_bad > $(BUILD)/check_route_bad.txt
	@for item in $(ROUTE_BAD_ITEMS); do \
		grep -q "^FAIL  $(DESIGN):$$item " $(BUILD)/check_route_bad.txt \
			|| { echo "check_route_bad: $$item was not found"; exit 1; }; \
	done

# continuous integration: function checks, the flow at full size and the project's own checks, each seen to fail on a bad case
CI_OUT := build/ci

.PHONY: ci ci_function ci_flow ci_checks ci_eco ci_levels check_route check_route_bad
ci: ci_function ci_flow ci_checks ci_eco ci_levels

# The grade and the bank clock gates' level both start from the ECO's final DEF and share nothing else, so they run
# side by side, each with its own log. The ECO's final DEF is built by then and held as it is, so that neither run
# looks at the stamps of release 1.0 while the other writes them.
# The spare level starts from release 1.3's final files, and the control bit's level from the spare level's, so
# once both are built the spare level's checks and the control bit's branch run beside the rest of release 1.3's.
ci_levels: eco_final
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -o $(ECO_FINAL_DEF) ci_fast > $(CI_OUT)/ci_fast.log 2>&1 & fast=$$!; \
	spare=1; low_power=1; gate_control=1; \
	if $(MAKE) --no-print-directory -o $(ECO_FINAL_DEF) low_power_final > $(CI_OUT)/ci_low_power.log 2>&1 \
		&& $(MAKE) --no-print-directory $(SPARE)/stamps/sources.done $(SPARE_NETLIST) $(SPARE_FINAL_DEF) \
			$(SPARE_VIEWS)/$(DESIGN)_spares.tsv > $(CI_OUT)/ci_spare.log 2>&1; then \
		$(MAKE) --no-print-directory ci_spare >> $(CI_OUT)/ci_spare.log 2>&1 & spare_job=$$!; \
		{ start=$$(date +%s); $(MAKE) --no-print-directory ci_gate_control; status=$$?; \
			echo "ci_gate_control: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; } \
			> $(CI_OUT)/ci_gate_control.log 2>&1 & gate_control_job=$$!; \
		$(MAKE) --no-print-directory -o $(ECO_FINAL_DEF) ci_low_power >> $(CI_OUT)/ci_low_power.log 2>&1; low_power=$$?; \
		wait $$spare_job; spare=$$?; \
		wait $$gate_control_job; gate_control=$$?; \
	fi; \
	wait $$fast; fast=$$?; \
	cat $(CI_OUT)/ci_fast.log $(CI_OUT)/ci_low_power.log $(CI_OUT)/ci_spare.log $(CI_OUT)/ci_gate_control.log; \
	echo "ci_levels: ci_fast exit $$fast, ci_low_power exit $$low_power, ci_spare exit $$spare," \
		"ci_gate_control exit $$gate_control"; \
	[ $$fast -eq 0 ] && [ $$low_power -eq 0 ] && [ $$spare -eq 0 ] && [ $$gate_control -eq 0 ]

ci_function:
	$(PYTHON) -m unittest
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(THREADS)
	$(MAKE) --no-print-directory four_state four_state_bad
	$(MAKE) --no-print-directory latency latency_bad

ci_flow: final check_floorplan check_floorplan_bad check_vt check_vt_bad check_route check_route_bad check_clones check_clones_bad \
	clone_proof clone_proof_bad scan_enable_bad
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(CI_OUT)/early -j $(THREADS)
	cat $(BUILD)/times.txt

ci_checks: final
	$(EQUIV_CHECK) --scan --merge-copies $(BUILD)/final/$(DESIGN).v $(BUILD)/synth/stages
	$(EQUIV_CHECK) --bad tests/cases/equivalence_bad/change_gate.py $(NETLIST) $(BUILD)/synth/stages
	$(EQUIV_CHECK) --scan --merge-copies --bad tests/cases/equivalence_bad/cross_copy.py --name bad_copy \
		$(BUILD)/final/$(DESIGN).v $(BUILD)/synth/stages
	$(SCAN_SHIFT) --db $(BUILD)/final/$(DESIGN).odb
	$(SCAN_SHIFT) --db $(BUILD)/final/$(DESIGN).odb --broken cut

# the ECO through detailed routing, its function checks, the proof of its netlist and the scan shift on both releases
ci_eco: eco_final eco_synth
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco_function -j $(THREADS)
	$(MAKE) --no-print-directory eco_equivalence eco_scan_shift eco_latency

# every register copy of the final netlist traced to its register and the RTL, and a hand-written
# bad case that must fail on each kind of fault in it
CLONES_BAD_ITEMS := 'D from depth_0' 'clock from ring_clk' 'does not match SDFHx1' 'bcast_nz is assigned in no clocked block' \
	'has no bit 9' 'drives no logic' \
	'register clock from clk through root_gate' 'copy of a register that the list does not hold'

.PHONY: check_clones check_clones_bad
check_clones: $(FINAL_DEF)
	$(PYTHON) scripts/check_clones.py $(BUILD)/place/clones.tsv $(BUILD)/final/$(DESIGN).v --design $(DESIGN_JSON)

check_clones_bad:
	@mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_clones.py tests/cases/clones_bad/clones.tsv tests/cases/clones_bad/render_engine.v \
		> $(BUILD)/check_clones_bad.txt 2>&1
	@for item in $(CLONES_BAD_ITEMS); do \
		grep -q "$$item" $(BUILD)/check_clones_bad.txt || { echo "check_clones_bad: '$$item' was not found"; exit 1; }; \
	done

# every register copy proved to hold its register's value, and two bad copies that the proof must catch
CELL_LIBS = CELL_LIBRARIES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' \
	| grep -v -F $(foreach lib,$(MACRO_LIBS),-e $(lib)) | tr '\n' ' ')"
CLONE_BAD := cross_copy regate_copy

.PHONY: clone_proof clone_proof_bad
clone_proof: $(FINAL_DEF)
	$(CELL_LIBS) $(PYTHON) scripts/clone_proof.py $(BUILD)/final/$(DESIGN).v --out $(BUILD)/clone_proof/final

clone_proof_bad: $(FINAL_DEF)
	export $(CELL_LIBS); \
	for case in $(CLONE_BAD); do \
		$(PYTHON) scripts/clone_proof.py $(BUILD)/final/$(DESIGN).v --out $(BUILD)/clone_proof/$$case \
			--bad tests/cases/equivalence_bad/$$case.py || exit 1; \
	done

# threshold mix of the final block, and a case over the limit that must fail
check_vt: $(FINAL_DEF)
	$(PYTHON) scripts/check_vt.py $(FINAL_DEF)

check_vt_bad:
	! $(PYTHON) scripts/check_vt.py tests/cases/vt_bad/render_engine.def

# hand-off views of the final block
include flow/views.mk

# idle against full-load standard-cell power on the final block, and an open root gate that must fail
IDLE_POWER_ARGS = --def $(FINAL_DEF) --spef $(BUILD)/final/$(DESIGN).spef --netlist $(BUILD)/final/$(DESIGN).v \
	--sdc constraints/func$(SDC_SUFFIX).sdc --design $(DESIGN_JSON) --out $(BUILD)/power

idle_power: $(FINAL_DEF)
	$(IDLE_POWER) $(IDLE_POWER_ARGS)

idle_power_bad: $(FINAL_DEF)
	$(IDLE_POWER) $(IDLE_POWER_ARGS) --bad

# the ECO of release 1.1
include eco/eco.mk

# whole sign-off of the final block, the ECO, the 1.6 GHz grade, the bank clock gates' level, the spare cells' level
# and the control bit's level, each with the project's own checks; every step runs and any failure fails the target
SIGNOFF_OUT     := build/signoff/$(DESIGN)
OWN_CHECKS      := check_floorplan check_vt check_route check_clones clone_proof clocks idle_power check_views ci_checks latency latency_bad \
	scan_enable four_state four_state_bad
SIGNOFF_LEVELS  := $(DESIGN) $(DESIGN)_eco $(DESIGN)_fast $(DESIGN)_low_power $(DESIGN)_spare $(DESIGN)_gate_control
ALL_OWN_CHECKS   = $(OWN_CHECKS) $(ECO_OWN_CHECKS) $(FAST_OWN_CHECKS) $(LOW_POWER_OWN_CHECKS) $(SPARE_OWN_CHECKS) \
	$(GATE_CONTROL_OWN_CHECKS)

# The sign-offs run beside the own checks, which run one at a time since their make calls share the levels'
# stamps. Each sign-off writes build/signoff/LEVEL.log and its exit. Three at a time with four threads each,
# release 1.2's rtl item found 861 registers different on the netlist and RTL that it passes alone with eight,
# so the sign-offs run one at a time with eight threads. Two at a time with seven threads each passed in 66
# minutes against 110 on a built folder, in a single run.
SIGNOFF_SIDE_BY_SIDE := 1
SIGNOFF_THREADS      := 8

.PHONY: signoff idle_power idle_power_bad
signoff: final views eco_final eco_synth eco_views fast_final fast_views low_power_final low_power_views spare_final spare_views \
	gate_control_final gate_control_views
	@mkdir -p build/signoff
	@date +%s > build/signoff/start.txt
	status=0; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_SIDE_BY_SIDE) -I LEVEL sh -c \
		'signoff run signoff/LEVEL.toml --out build/signoff/LEVEL -j $(SIGNOFF_THREADS) > build/signoff/LEVEL.log 2>&1; \
		echo $$? > build/signoff/LEVEL.exit; echo "LEVEL: $$(tail -1 build/signoff/LEVEL.log)"' & runs=$$!; \
	for check in $(ALL_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	wait $$runs; \
	for level in $(SIGNOFF_LEVELS); do \
		[ "$$(cat build/signoff/$$level.exit 2>/dev/null)" = 0 ] || { echo "sign-off of $$level failed"; status=1; }; \
	done; \
	echo "signoff: $$(( $$(date +%s) - $$(cat build/signoff/start.txt) )) s after the last level was built"; \
	exit $$status

# the 1.6 GHz grade of release 1.2
include fast/fast.mk

# the bank clock gates of release 1.3
include low_power/low_power.mk

# the spare cells of release 1.4
include spare/spare.mk

# the control bit of release 1.5, holding the bank clock gates open
include gate_control/gate_control.mk

# Four-state simulation of every level's RTL copy through reset into traffic, and of the same copy with a
# control output's reset removed, which must fail on the bench's four-state check. Release 1.1's and 1.2's
# copies have the same content, as have release 1.3's and 1.4's; each level's own copy is run.
FOUR_STATE_BAD := tests/cases/four_state_bad/lost_valid_reset.patch

# level, its design file and the target that makes its RTL copy
define four_state_level
.PHONY: four_state_$(1) four_state_$(1)_bad
four_state_$(1): $(3)
	$$(FOUR_STATE) --design $(2) --out build/four_state/$(1)

four_state_$(1)_bad: $(3)
	$$(FOUR_STATE) --design $(2) --patch $$(FOUR_STATE_BAD) --out build/four_state/$(1)_bad
endef

FOUR_STATE_LEVELS := render_engine eco fast low_power spare gate_control
$(eval $(call four_state_level,render_engine,design.json,))
$(eval $(call four_state_level,eco,$(ECO_DESIGN),$(ECO)/stamps/sources.done))
$(eval $(call four_state_level,fast,$(FAST_DESIGN),$(FAST)/stamps/sources.done))
$(eval $(call four_state_level,low_power,$(LOW_POWER_DESIGN),$(LOW_POWER)/stamps/sources.done))
$(eval $(call four_state_level,spare,$(SPARE_DESIGN),$(SPARE)/stamps/sources.done))
$(eval $(call four_state_level,gate_control,$(GATE_CONTROL_DESIGN),$(GATE_CONTROL)/stamps/sources.done))

.PHONY: four_state four_state_bad
four_state: $(addprefix four_state_,$(FOUR_STATE_LEVELS))
four_state_bad: $(addsuffix _bad,$(addprefix four_state_,$(FOUR_STATE_LEVELS)))
