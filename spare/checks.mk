# spare groups: mix, tie nets, open outputs, off scan and clock, dont_touch, and the reach of every standard cell
SPARE_CHECK_OUT  := $(SPARE)/check_spares
SPARE_SPARES_BAD := $(SPARE)/spares_bad

# dont_touch instances of the final database, written to the file $(1)
define spare_dont_touch
	@rm -f $(1)
	@FINAL_DB=$(SPARE_FINAL_DB) REPORT=$(1) $(PNR_EXE) -exit scripts/spare_dont_touch.tcl > $(basename $(1)).log 2>&1 \
		|| { tail -20 $(basename $(1)).log; exit 1; }
endef

SPARE_CHECK_ARGS = --def $(1)/$(notdir $(SPARE_FINAL_DEF)) --netlist $(1)/$(notdir $(SPARE_FINAL_NETLIST)) \
	--dont-touch $(1)/dont_touch.txt --places $(1)/$(notdir $(SPARE_PLACES)) --platform $(PLATFORM_DIR)

.PHONY: spare_check_spares spare_check_spares_bad spare_reach_planned
spare_check_spares: $(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_DB) $(SPARE_PLACES)
	@mkdir -p $(SPARE_CHECK_OUT)
	$(call spare_dont_touch,$(SPARE_CHECK_OUT)/dont_touch.txt)
	status=0; $(PYTHON) scripts/check_spares.py --def $(SPARE_FINAL_DEF) --netlist $(SPARE_FINAL_NETLIST) \
		--dont-touch $(SPARE_CHECK_OUT)/dont_touch.txt --places $(SPARE_PLACES) --platform $(PLATFORM_DIR) \
		> $(SPARE_CHECK_OUT)/final.txt || status=$$?; cat $(SPARE_CHECK_OUT)/final.txt; exit $$status

# reach of release 1.3's standard cells from the planned places, before the ECO
spare_reach_planned: $(LOW_POWER_FINAL_DEF) $(SPARE_PLACES)
	@mkdir -p $(SPARE_CHECK_OUT)
	status=0; $(PYTHON) scripts/check_spares.py --planned --def $(LOW_POWER_FINAL_DEF) --places $(SPARE_PLACES) \
		--platform $(PLATFORM_DIR) > $(SPARE_CHECK_OUT)/planned.txt || status=$$?; \
	cat $(SPARE_CHECK_OUT)/planned.txt; exit $$status

# each case: its name, its generator under tests/cases/spares_bad and the fault it must fail with
SPARE_SPARES_BAD_CASES := \
	"output_wired|output_wired.py|^MISS open: spare_[^ ]*_INVx2_0 Y drives net" \
	"short_group|short_group.py|^MISS mix: group [^ ]* has 1 NAND2x1, not 2" \
	"chain_flop|chain_flop.py|^MISS chain: spare_[^ ]*_SDFHx1_0 SI is on net [^ ]*, on the scan chain from" \
	"east_edge|east_edge.py|^MISS reach: .* beyond 20 um"

# Copies of the final files, each checked like the final ones. The east edge case also runs on the planned
# places of release 1.3, so the mode before the ECO is seen to fail as well.
spare_check_spares_bad: $(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_DB) $(SPARE_PLACES) $(LOW_POWER_FINAL_DEF)
	@mkdir -p $(SPARE_SPARES_BAD)
	$(call spare_dont_touch,$(SPARE_SPARES_BAD)/dont_touch.txt)
	@for case in $(SPARE_SPARES_BAD_CASES); do \
		name=$${case%%|*}; rest=$${case#*|}; generator=$${rest%%|*}; message=$${rest#*|}; \
		out=$(SPARE_SPARES_BAD)/$$name; rm -rf $$out; mkdir -p $$out; \
		$(PYTHON) tests/cases/spares_bad/$$generator --def $(SPARE_FINAL_DEF) --netlist $(SPARE_FINAL_NETLIST) \
			--dont-touch $(SPARE_SPARES_BAD)/dont_touch.txt --places $(SPARE_PLACES) --platform $(PLATFORM_DIR) \
			--out $$out > $$out/copy.txt 2>&1 || { tail -5 $$out/copy.txt; echo "spare_check_spares_bad: $$name: no copy"; exit 1; }; \
		status=0; $(PYTHON) scripts/check_spares.py $(call SPARE_CHECK_ARGS,$$out) > $$out/check.txt 2>&1 || status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "$$message" $$out/check.txt; then \
			tail -5 $$out/check.txt; \
			echo "spare_check_spares_bad: $$name ended with exit $$status, without a fault '$$message'"; exit 1; \
		fi; \
		echo "spare_check_spares_bad: $$name fails as it must ($$(grep -c "^MISS" $$out/check.txt) MISS lines):" \
			"$$(grep -m1 "$$message" $$out/check.txt)"; \
	done
	@out=$(SPARE_SPARES_BAD)/east_edge; message="^MISS reach: .* beyond 20 um"; status=0; \
	$(PYTHON) scripts/check_spares.py --planned --def $(LOW_POWER_FINAL_DEF) --places $$out/$(notdir $(SPARE_PLACES)) \
		--platform $(PLATFORM_DIR) > $$out/planned.txt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "$$message" $$out/planned.txt; then \
		tail -5 $$out/planned.txt; \
		echo "spare_check_spares_bad: east_edge on the planned places ended with exit $$status, without a fault '$$message'"; \
		exit 1; \
	fi; \
	echo "spare_check_spares_bad: east_edge on the planned places fails as it must ($$(grep -c "^MISS" $$out/planned.txt) MISS lines):" \
		"$$(grep -m1 "$$message" $$out/planned.txt)"
