# own checks of the control bit's change: the spares it used, the chains, the clock report, dont_touch and the lists
GATE_CONTROL_USED := $(GATE_CONTROL)/eco/used.tsv
GATE_CONTROL_NETS := $(GATE_CONTROL)/eco/nets.tsv
GATE_CONTROL_FLOW_LAYER = "$(call flow_var,MAX_ROUTING_LAYER)"

# dont_touch instances of database $(1), written to the file $(2), with the extra settings $(3)
define gate_control_marks
	@rm -f $(2)
	@$(3) FINAL_DB=$(1) REPORT=$(2) $(PNR_EXE) -exit scripts/spare_dont_touch.tcl > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
endef

# a case of a bad case loop that must end with exit 1 and a fault matching $$message in the file $(1)
define gate_control_must_fail
	if [ $$status -ne 1 ] || ! grep -q "$$message" $(1); then \
		tail -5 $(1); echo "$@: $$name ended with exit $$status, without a fault '$$message'"; exit 1; \
	fi; \
	echo "$@: $$name fails as it must ($$(grep -c "^MISS" $(1)) MISS lines): $$(grep -m1 "$$message" $(1))"
endef

# spare check with the used spares held to their list
GATE_CONTROL_CHECK_SPARES := $(GATE_CONTROL)/check_spares
GATE_CONTROL_SPARES_BAD   := $(GATE_CONTROL)/check_spares_bad

.PHONY: gate_control_check_spares gate_control_check_spares_bad
gate_control_check_spares: $(GATE_CONTROL_FINAL_DEF) $(SPARE_PLACES)
	@mkdir -p $(GATE_CONTROL_CHECK_SPARES)
	$(call gate_control_marks,$(GATE_CONTROL_FINAL_DB),$(GATE_CONTROL_CHECK_SPARES)/dont_touch.txt,)
	status=0; $(PYTHON) scripts/check_spares.py --def $(GATE_CONTROL_FINAL_DEF) --netlist $(GATE_CONTROL_FINAL_NETLIST) \
		--dont-touch $(GATE_CONTROL_CHECK_SPARES)/dont_touch.txt --places $(SPARE_PLACES) --platform $(PLATFORM_DIR) \
		--used $(GATE_CONTROL_USED) > $(GATE_CONTROL_CHECK_SPARES)/final.txt || status=$$?; \
	cat $(GATE_CONTROL_CHECK_SPARES)/final.txt; exit $$status

# name, generator under tests/cases/spares_bad and the fault it must fail with
GATE_CONTROL_SPARES_BAD_CASES := \
	"used_swapped|used_swapped.py|^MISS used: spare_[^ ]* [A-Z0-9]* is on [^ ]*, not on [^ ]* as listed (DEF)" \
	"used_untouched|used_untouched.py|^MISS dont_touch: used spare spare_[^ ]* is not dont_touch"

gate_control_check_spares_bad: $(GATE_CONTROL_FINAL_DEF) $(SPARE_PLACES)
	@mkdir -p $(GATE_CONTROL_SPARES_BAD)
	$(call gate_control_marks,$(GATE_CONTROL_FINAL_DB),$(GATE_CONTROL_SPARES_BAD)/dont_touch.txt,)
	@for case in $(GATE_CONTROL_SPARES_BAD_CASES); do \
		name=$${case%%|*}; rest=$${case#*|}; generator=$${rest%%|*}; message=$${rest#*|}; \
		out=$(GATE_CONTROL_SPARES_BAD)/$$name; rm -rf $$out; mkdir -p $$out; \
		$(PYTHON) tests/cases/spares_bad/$$generator --def $(GATE_CONTROL_FINAL_DEF) --netlist $(GATE_CONTROL_FINAL_NETLIST) \
			--dont-touch $(GATE_CONTROL_SPARES_BAD)/dont_touch.txt --places $(SPARE_PLACES) --platform $(PLATFORM_DIR) \
			--used $(GATE_CONTROL_USED) --out $$out > $$out/copy.txt 2>&1 \
			|| { tail -5 $$out/copy.txt; echo "$@: $$name: no copy"; exit 1; }; \
		status=0; $(PYTHON) scripts/check_spares.py $(call SPARE_CHECK_ARGS,$$out) --used $$out/used.tsv \
			> $$out/check.txt 2>&1 || status=$$?; \
		$(call gate_control_must_fail,$$out/check.txt); \
	done

# the chain traces: the used flop on its chain, each chain against release 1.4's with the used flops added
GATE_CONTROL_FLOORPLAN  := $(GATE_CONTROL)/check_floorplan
GATE_CONTROL_SCAN_TRACE := $(GATE_CONTROL)/scan_trace
GATE_CONTROL_TRACE_BAD  := $(GATE_CONTROL)/scan_trace_bad
GATE_CONTROL_CHAIN_ARGS = --used $(GATE_CONTROL_USED) --reference

.PHONY: gate_control_check_floorplan gate_control_scan_trace gate_control_scan_trace_bad gate_control_scan_shift
gate_control_check_floorplan: $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_NETLIST) $(SPARE_FINAL_DEF)
	@mkdir -p $(GATE_CONTROL_FLOORPLAN)
	status=0; $(PYTHON) scripts/check_floorplan.py --def $(GATE_CONTROL_FINAL_DEF) --netlist $(GATE_CONTROL_NETLIST) --chains \
		--flow-layer $(GATE_CONTROL_FLOW_LAYER) $(GATE_CONTROL_CHAIN_ARGS) $(SPARE_FINAL_DEF) \
		> $(GATE_CONTROL_FLOORPLAN)/final.txt || status=$$?; cat $(GATE_CONTROL_FLOORPLAN)/final.txt; exit $$status

gate_control_scan_trace: $(GATE_CONTROL_FINAL_DEF) $(SPARE_FINAL_NETLIST)
	@mkdir -p $(GATE_CONTROL_SCAN_TRACE)
	status=0; $(PYTHON) scripts/scan_chains.py $(GATE_CONTROL_FINAL_NETLIST) $(GATE_CONTROL_CHAIN_ARGS) $(SPARE_FINAL_NETLIST) \
		> $(GATE_CONTROL_SCAN_TRACE)/final.txt || status=$$?; cat $(GATE_CONTROL_SCAN_TRACE)/final.txt; exit $$status

# a copy with the used flop's SI still on its tie net, which both traces must fail
gate_control_scan_trace_bad: $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_NETLIST) $(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST)
	@out=$(GATE_CONTROL_TRACE_BAD); rm -rf $$out; mkdir -p $$out; \
	$(PYTHON) tests/cases/scan_spare_bad/tie_scan_in.py $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_FINAL_NETLIST) \
		$$out/$(DESIGN).def $$out/$(DESIGN).v --used $(GATE_CONTROL_USED) > $$out/copy.txt 2>&1 \
		|| { cat $$out/copy.txt; exit 1; }; \
	message="^MISS used flop spare_[^ ]* is on no chain"; \
	name=floorplan; status=0; $(PYTHON) scripts/check_floorplan.py --def $$out/$(DESIGN).def --netlist $(GATE_CONTROL_NETLIST) \
		--chains --flow-layer $(GATE_CONTROL_FLOW_LAYER) $(GATE_CONTROL_CHAIN_ARGS) $(SPARE_FINAL_DEF) \
		> $$out/floorplan.txt 2>&1 || status=$$?; \
	$(call gate_control_must_fail,$$out/floorplan.txt); \
	name=trace; status=0; $(PYTHON) scripts/scan_chains.py $$out/$(DESIGN).v $(GATE_CONTROL_CHAIN_ARGS) $(SPARE_FINAL_NETLIST) \
		> $$out/trace.txt 2>&1 || status=$$?; \
	$(call gate_control_must_fail,$$out/trace.txt)

# every chain shifted at its traced length with the memories held, then the chain of the used flop cut and caught
gate_control_scan_shift: $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL)/stamps/sources.done $(SPARE_FINAL_NETLIST)
	$(SCAN_SHIFT) --db $(GATE_CONTROL_FINAL_DB) --tb $(GATE_CONTROL)/tb/scan_shift_tb.sv --out $(GATE_CONTROL)/scan \
		--memory held $(GATE_CONTROL_CHAIN_ARGS) $(SPARE_FINAL_NETLIST)
	chain=$$(sed -n 's/^used flop [^ ]* on chain \([0-9]*\),.*/\1/p' $(GATE_CONTROL)/scan/memory_held/trace.log | head -1); \
	[ -n "$$chain" ] || { echo "$@: no used flop on a chain in the trace"; exit 1; }; \
	$(SCAN_SHIFT) --db $(GATE_CONTROL_FINAL_DB) --tb $(GATE_CONTROL)/tb/scan_shift_tb.sv --out $(GATE_CONTROL)/scan \
		--broken cut --chain $$chain $(GATE_CONTROL_CHAIN_ARGS) $(SPARE_FINAL_NETLIST)

# Clock report on extracted wires against release 1.4's, with the sinks of each leaf that gained a used flop listed
# in both. Those sinks move with the flop's load and are listed, not held, and the regfile clock pins are held to
# their floors. Every other line must stay within the tolerance of release 1.4's own comparison.
GATE_CONTROL_CLOCKS := $(GATE_CONTROL)/clocks
GATE_CONTROL_LEAVES = awk -F'\t' 'NR > 1 && $$3 ~ /(^| )spare_[^ ]*\/CLK( |$$)/ { print $$1 }' $(GATE_CONTROL_NETS)
GATE_CONTROL_CLOCK_ARGS = --tolerance $(SPARE_CLOCK_TOLERANCE) --used $(GATE_CONTROL_USED) --floor "$(LOW_POWER_LEAD_MIN)" \
	$$(for leaf in $$leaves; do printf -- '--leaf %s ' $$leaf; done)

define gate_control_clock_report
	SINK_NETS="$$leaves" MACRO_LEAD_MIN="$(LOW_POWER_LEAD_MIN)" CLOCK_DB=$(1)/$(DESIGN).odb CLOCK_SPEF=$(1)/$(DESIGN).spef \
	CLOCK_SDC=constraints/func.sdc REPORT=$(GATE_CONTROL_CLOCKS)/$(2).txt $(CORNER_LIBS) RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	$(PNR_EXE) -exit scripts/clock_report.tcl > $(GATE_CONTROL_CLOCKS)/$(2).log 2>&1 \
		|| { tail -20 $(GATE_CONTROL_CLOCKS)/$(2).log; exit 1; }
endef

.PHONY: gate_control_clocks gate_control_clocks_bad
gate_control_clocks: $(GATE_CONTROL_FINAL_DEF) $(SPARE_FINAL_DEF) scripts/clock_report.tcl scripts/clock_report_diff.py
	@mkdir -p $(GATE_CONTROL_CLOCKS)
	leaves=$$($(GATE_CONTROL_LEAVES)); \
	[ -n "$$leaves" ] || { echo "$@: no leaf gained a spare's CLK in $(GATE_CONTROL_NETS)"; exit 1; }; \
	$(call gate_control_clock_report,$(SPARE_FINAL),release); \
	$(call gate_control_clock_report,$(GATE_CONTROL_FINAL),level); \
	cat $(GATE_CONTROL_CLOCKS)/level.txt; \
	$(PYTHON) scripts/clock_report_diff.py $(GATE_CONTROL_CLOCKS)/release.txt $(GATE_CONTROL_CLOCKS)/level.txt \
		$(GATE_CONTROL_CLOCK_ARGS)

# release 1.3's report at the tree stage, on placement estimates, must differ from the level's
gate_control_clocks_bad: gate_control_clocks
	leaves=$$($(GATE_CONTROL_LEAVES)); name=estimate; message="^MISS "; status=0; \
	$(PYTHON) scripts/clock_report_diff.py $(LOW_POWER_BUILD)/cts/clocks.txt $(GATE_CONTROL_CLOCKS)/level.txt \
		$(GATE_CONTROL_CLOCK_ARGS) > $(GATE_CONTROL_CLOCKS)/bad.txt 2>&1 || status=$$?; \
	$(call gate_control_must_fail,$(GATE_CONTROL_CLOCKS)/bad.txt)

# dont_touch of the final database: release 1.4's and the used spares, nothing else; a copy with one gate's mark
# cleared must fail
GATE_CONTROL_DONT_TOUCH     := $(GATE_CONTROL)/dont_touch
GATE_CONTROL_DONT_TOUCH_BAD := $(GATE_CONTROL)/dont_touch_bad
GATE_CONTROL_UNMARKED       := u_buffers.g_bank\[5\].u_bank.u_write_gate.u_icg

.PHONY: gate_control_dont_touch gate_control_dont_touch_bad
gate_control_dont_touch: $(GATE_CONTROL_FINAL_DEF) $(SPARE_FINAL_DB)
	@mkdir -p $(GATE_CONTROL_DONT_TOUCH)
	$(call gate_control_marks,$(SPARE_FINAL_DB),$(GATE_CONTROL_DONT_TOUCH)/release.txt,)
	$(call gate_control_marks,$(GATE_CONTROL_FINAL_DB),$(GATE_CONTROL_DONT_TOUCH)/level.txt,)
	$(PYTHON) scripts/dont_touch_compare.py $(GATE_CONTROL_DONT_TOUCH)/release.txt $(GATE_CONTROL_DONT_TOUCH)/level.txt \
		--used $(GATE_CONTROL_USED)

gate_control_dont_touch_bad: gate_control_dont_touch
	@mkdir -p $(GATE_CONTROL_DONT_TOUCH_BAD)
	$(call gate_control_marks,$(GATE_CONTROL_FINAL_DB),$(GATE_CONTROL_DONT_TOUCH_BAD)/level.txt,\
		UNMARK='$(GATE_CONTROL_UNMARKED)')
	@name=unmarked_gate; message="^MISS u_buffers[^ ]*_gate.u_icg is dont_touch in the release but not in the level"; \
	status=0; $(PYTHON) scripts/dont_touch_compare.py $(GATE_CONTROL_DONT_TOUCH)/release.txt \
		$(GATE_CONTROL_DONT_TOUCH_BAD)/level.txt --used $(GATE_CONTROL_USED) > $(GATE_CONTROL_DONT_TOUCH_BAD)/compare.txt 2>&1 \
		|| status=$$?; \
	$(call gate_control_must_fail,$(GATE_CONTROL_DONT_TOUCH_BAD)/compare.txt)

# hand-off lists: the spare list with the used spares marked, and the change list
GATE_CONTROL_SPARES_VIEW  := $(GATE_CONTROL_VIEWS)/$(DESIGN)_spares.tsv
GATE_CONTROL_CHANGES_VIEW := $(GATE_CONTROL_VIEWS)/$(DESIGN)_changes.tsv

.PHONY: gate_control_spare_list gate_control_change_list
gate_control_spare_list: $(GATE_CONTROL_SPARES_VIEW)
gate_control_change_list: $(GATE_CONTROL_CHANGES_VIEW)

$(GATE_CONTROL_SPARES_VIEW): $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_USED) scripts/spare_list.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $(GATE_CONTROL_FINAL_DEF) --platform $(PLATFORM_DIR) --used $(GATE_CONTROL_USED) --out $@

$(GATE_CONTROL_CHANGES_VIEW): $(GATE_CONTROL_FINAL_DEF) $(GATE_CONTROL_USED) $(GATE_CONTROL_NETS) scripts/change_list.py \
		scripts/check_spares.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/change_list.py $(GATE_CONTROL_FINAL_DEF) --used $(GATE_CONTROL_USED) --nets $(GATE_CONTROL_NETS) \
		--platform $(PLATFORM_DIR) --out $@
