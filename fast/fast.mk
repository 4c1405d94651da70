# release 1.2: the 1.6 GHz grade, built by the block's own stages from a patched copy of the released RTL
FAST           := build/fast
FAST_DESIGN    := fast/design.json
FAST_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard fast/speed/*.patch))
FAST_BUILD     := $(FAST)/flow
FAST_FINAL     := $(FAST_BUILD)/final
FAST_FINAL_DEF := $(FAST_FINAL)/$(DESIGN).def
FAST_VIEWS     := $(FAST)/views
FAST_MAKE      := $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_DESIGN) SDC_SUFFIX=_fast \
	FLOW_CONFIG=fast/config.mk VIEWS=$(FAST_VIEWS) LEVEL_NAME=$(DESIGN)_fast SCAN_MEMORY=held \
	LEVEL_FILES="fast/floorplan.tcl fast/pins.tcl $(ECO_FINAL_DEF)"

.PHONY: fast fast_sources
fast: fast_final

# patched copies of the released RTL and benches: the memory hold, then any speed patch
fast_sources: $(FAST)/stamps/sources.done

$(FAST)/stamps/sources: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(FAST_PATCHES) $(FAST_DESIGN),)

$(FAST)/stamps/sources.done: $(FAST)/stamps/sources
	$(call patched_sources,$(FAST),$(FAST_PATCHES))

# stages and checks of the block, run on this level; the floorplan reads release 1.1's outline and pins
FAST_TARGETS := synth floorplan place cts grt route final paths clocks early check_floorplan check_vt check_route \
	check_clones clone_proof clone_proof_bad views check_views scan_enable latency idle_power

.PHONY: $(addprefix fast_,$(FAST_TARGETS))
$(addprefix fast_,$(FAST_TARGETS)): fast_%: $(FAST)/stamps/sources.done $(ECO_FINAL_DEF)
	$(FAST_MAKE) $*

# own checks that take this level's description, constraints or benches
.PHONY: fast_equivalence fast_scan_shift
fast_equivalence: fast_final
	$(EQUIV_CHECK) --design $(FAST_DESIGN) --name fast --scan --merge-copies $(FAST_FINAL)/$(DESIGN).v \
		$(FAST_BUILD)/synth/stages

fast_scan_shift: fast_final
	$(SCAN_SHIFT) --db $(FAST_FINAL)/$(DESIGN).odb --tb $(FAST)/tb/scan_shift_tb.sv --out $(FAST)/scan --memory held
	$(SCAN_SHIFT) --db $(FAST_FINAL)/$(DESIGN).odb --tb $(FAST)/tb/scan_shift_tb.sv --out $(FAST)/scan --broken cut

# pictures of the placed and the routed block
FAST_PICTURE        := doc/layout_fast.png
FAST_PICTURE_ROUTED := doc/layout_fast_routed.png

.PHONY: fast_picture
fast_picture: fast_final
	$(MAKE) --no-print-directory $(FAST_PICTURE) $(FAST_PICTURE_ROUTED)

$(FAST_PICTURE) $(FAST_PICTURE_ROUTED) &: $(FAST_FINAL_DEF) flow/picture.tcl
	$(call draw_pictures,$(FAST_FINAL_DEF),$(FAST),$(FAST_PICTURE),$(FAST_PICTURE_ROUTED))

# own checks of the block on this level
FAST_OWN_CHECKS := fast_check_floorplan fast_check_vt fast_check_route fast_check_clones fast_clone_proof fast_clocks \
	fast_idle_power fast_check_views fast_equivalence fast_scan_shift fast_scan_enable fast_latency

# continuous integration: the level through detailed routing, early checks, proof, scan shift, scan_en arrival, latency
# and the hooks' bad case. Its RTL and benches are the ECO's, whose function groups CI runs, so CI requires the two
# copies to be equal instead of running the groups again.
.PHONY: ci_fast fast_same_sources
ci_fast: fast_final fast_same_sources release_def_bad
	signoff run signoff/$(DESIGN)_fast.toml --early $(FAST_BUILD)/place/$(DESIGN).def --out $(CI_OUT)/fast_early -j $(THREADS)
	$(MAKE) --no-print-directory fast_equivalence fast_scan_shift fast_scan_enable fast_latency

fast_same_sources: $(FAST)/stamps/sources.done $(ECO)/stamps/sources.done
	diff -r $(ECO)/rtl $(FAST)/rtl
	diff -r $(ECO)/tb $(FAST)/tb

# starting point: the routed database of release 1.0 timed at 625 ps at SS on the flow's parasitics
.PHONY: fast_start
fast_start: $(FINAL_DEF) scripts/endpoint_slack.tcl
	@mkdir -p $(FAST)
	$(CORNER_LIBS); \
	LIBS="$$SLOW_LIBS" CORNER=slow MARGIN_PS=40 FINAL_DB=$(BUILD)/final/$(DESIGN).odb FINAL_SPEF=$(BUILD)/final/$(DESIGN).spef \
	MODE_SDC=constraints/func_fast.sdc REPORT=$(FAST)/start.txt $(PNR_EXE) -exit scripts/endpoint_slack.tcl \
		> $(FAST)/start.log 2>&1 || { tail -20 $(FAST)/start.log; exit 1; }
	@cat $(FAST)/start.txt

# the outline and pin hooks on a hand-written release DEF without rows and without the pin of rst_n, where each must stop
# with its error
RELEASE_DEF_BAD := tests/cases/release_def_bad

.PHONY: release_def_bad
release_def_bad:
	@mkdir -p $(BUILD)
	@export TECH_LEF="$(call flow_var,TECH_LEF)" DONT_USE_CELLS="$(call flow_var,DONT_USE_CELLS)"; \
	for case in "floorplan no rows in" "pins release 1.1 has no pin for 1 of this netlist's ports: rst_n"; do \
		set -- $$case; hook=$$1; shift; message="$$hook: $$*"; \
		if HOOK=fast/$$hook.tcl RELEASE_DEF=$(RELEASE_DEF_BAD)/render_engine.def \
			$(PNR_EXE) -exit $(RELEASE_DEF_BAD)/run_hook.tcl > $(BUILD)/release_def_bad_$$hook.log 2>&1; then \
			echo "release_def_bad: the $$hook hook passed"; exit 1; \
		fi; \
		grep -qF "$$message" $(BUILD)/release_def_bad_$$hook.log \
			|| { echo "release_def_bad: '$$message' was not found"; tail -5 $(BUILD)/release_def_bad_$$hook.log; exit 1; }; \
	done
