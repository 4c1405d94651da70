# release 1.3: a clock gate on each regfile clock pin, built by the block's own stages from a patched copy of the released RTL
LOW_POWER           := build/low_power
LOW_POWER_DESIGN    := low_power/design.json
LOW_POWER_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard low_power/gating/*.patch))
LOW_POWER_BUILD     := $(LOW_POWER)/flow
LOW_POWER_FINAL     := $(LOW_POWER_BUILD)/final
LOW_POWER_FINAL_DEF := $(LOW_POWER_FINAL)/$(DESIGN).def
LOW_POWER_VIEWS     := $(LOW_POWER)/views
LOW_POWER_LEAD_MIN  := slow 54 fast 14
LOW_POWER_MAKE      := $(MAKE) --no-print-directory BUILD=$(LOW_POWER_BUILD) DESIGN_JSON=$(LOW_POWER_DESIGN) \
	FLOW_CONFIG=low_power/config.mk VIEWS=$(LOW_POWER_VIEWS) LEVEL_NAME=$(DESIGN)_low_power SCAN_MEMORY=held \
	LEVEL_FILES="fast/floorplan.tcl fast/pins.tcl $(ECO_FINAL_DEF)" \
	LEVEL_CTS_FILES="low_power/clock_prepare.tcl low_power/clock_finish.tcl" MACRO_LEAD_MIN="$(LOW_POWER_LEAD_MIN)"

.PHONY: low_power low_power_sources
low_power: low_power_final

# patched copies of the released RTL and benches: the memory hold, then the bank clock gates
low_power_sources: $(LOW_POWER)/stamps/sources.done

$(LOW_POWER)/stamps/sources: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(LOW_POWER_PATCHES) $(LOW_POWER_DESIGN),)

$(LOW_POWER)/stamps/sources.done: $(LOW_POWER)/stamps/sources
	$(call patched_sources,$(LOW_POWER),$(LOW_POWER_PATCHES))

# stages and checks of the block, run on this level; the floorplan reads release 1.1's outline and pins
LOW_POWER_TARGETS := synth floorplan place cts grt route final paths clocks early check_floorplan check_vt check_route \
	check_clones clone_proof clone_proof_bad views check_views scan_enable latency idle_power

.PHONY: $(addprefix low_power_,$(LOW_POWER_TARGETS))
$(addprefix low_power_,$(LOW_POWER_TARGETS)): low_power_%: $(LOW_POWER)/stamps/sources.done $(ECO_FINAL_DEF)
	$(LOW_POWER_MAKE) $*

# own checks that take this level's description or benches
.PHONY: low_power_equivalence low_power_scan_shift
low_power_equivalence: low_power_final
	$(EQUIV_CHECK) --design $(LOW_POWER_DESIGN) --name low_power --scan --merge-copies $(LOW_POWER_FINAL)/$(DESIGN).v \
		$(LOW_POWER_BUILD)/synth/stages

low_power_scan_shift: low_power_final
	$(SCAN_SHIFT) --db $(LOW_POWER_FINAL)/$(DESIGN).odb --tb $(LOW_POWER)/tb/scan_shift_tb.sv --out $(LOW_POWER)/scan --memory held
	$(SCAN_SHIFT) --db $(LOW_POWER_FINAL)/$(DESIGN).odb --tb $(LOW_POWER)/tb/scan_shift_tb.sv --out $(LOW_POWER)/scan --broken cut

# pictures of the placed and the routed block
LOW_POWER_PICTURE        := doc/layout_low_power.png
LOW_POWER_PICTURE_ROUTED := doc/layout_low_power_routed.png

.PHONY: low_power_picture
low_power_picture: low_power_final
	$(MAKE) --no-print-directory $(LOW_POWER_PICTURE) $(LOW_POWER_PICTURE_ROUTED)

$(LOW_POWER_PICTURE) $(LOW_POWER_PICTURE_ROUTED) &: $(LOW_POWER_FINAL_DEF) flow/picture.tcl
	$(call draw_pictures,$(LOW_POWER_FINAL_DEF),$(LOW_POWER),$(LOW_POWER_PICTURE),$(LOW_POWER_PICTURE_ROUTED))

# setup and hold slack at the 33 memory enable pins and the 32 gate enables, against release 1.1
.PHONY: low_power_enable_slack
low_power_enable_slack: low_power_final $(ECO_FINAL_DEF) scripts/enable_slack.tcl
	@mkdir -p $(LOW_POWER)/enable
	$(call enable_slack_compare,$(ECO_FINAL),$(LOW_POWER_FINAL),$(LOW_POWER)/enable)

# checks of the bank clock gates
include low_power/checks.mk

# own checks of the block on this level, and those of the gates
LOW_POWER_OWN_CHECKS := low_power_check_floorplan low_power_check_vt low_power_check_route low_power_check_clones \
	low_power_clone_proof low_power_clocks low_power_idle_power low_power_check_views low_power_equivalence \
	low_power_scan_shift low_power_scan_enable low_power_latency low_power_enable_slack low_power_check_gates \
	low_power_check_gates_bad low_power_edges low_power_edges_bad

# continuous integration: the level through detailed routing, its function groups, early checks, proof, scan shift,
# scan_en arrival, latency and the gates' checks with their bad cases
.PHONY: ci_low_power
ci_low_power: low_power_final
	signoff run signoff/$(DESIGN)_low_power.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/low_power_function \
		-j $(THREADS)
	signoff run signoff/$(DESIGN)_low_power.toml --early $(LOW_POWER_BUILD)/place/$(DESIGN).def --out $(CI_OUT)/low_power_early \
		-j $(THREADS)
	$(MAKE) --no-print-directory low_power_equivalence low_power_scan_shift low_power_scan_enable low_power_latency \
		low_power_check_gates low_power_check_gates_bad low_power_edges low_power_edges_bad
