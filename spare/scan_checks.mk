# the spare mark in both chain traces: two copies of the level, each with a scan flop on no chain that lacks it
SPARE_SCAN_MARK_BAD := $(SPARE)/scan_mark_bad

# name, generator and the fault that both checks must report
SPARE_SCAN_BAD_CASES := \
	"unstitched|unstitch_flop.py|1 scan flops are on no chain" \
	"clocked_spare|clock_spare.py|1 scan flops are on no chain"

.PHONY: spare_scan_mark_bad
spare_scan_mark_bad: $(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST) $(SPARE_NETLIST)
	@for case in $(SPARE_SCAN_BAD_CASES); do \
		name=$${case%%|*}; rest=$${case#*|}; generator=$${rest%%|*}; message=$${rest#*|}; \
		out=$(SPARE_SCAN_MARK_BAD)/$$name; rm -rf $$out; mkdir -p $$out; \
		$(PYTHON) tests/cases/scan_spare_bad/$$generator $(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST) \
			$$out/$(DESIGN).def $$out/$(DESIGN).v > $$out/copy.txt 2>&1 || { cat $$out/copy.txt; exit 1; }; \
		floorplan=0; $(PYTHON) scripts/check_floorplan.py --def $$out/$(DESIGN).def --netlist $(SPARE_NETLIST) \
			--chains --flow-layer "$(call flow_var,MAX_ROUTING_LAYER)" > $$out/floorplan.txt 2>&1 || floorplan=$$?; \
		trace=0; $(PYTHON) scripts/scan_chains.py $$out/$(DESIGN).v > $$out/trace.txt 2>&1 || trace=$$?; \
		for run in floorplan:$$floorplan trace:$$trace; do \
			check=$${run%%:*}; status=$${run#*:}; \
			if [ $$status -ne 1 ] || ! grep -q "^MISS $$message" $$out/$$check.txt; then \
				tail -5 $$out/$$check.txt; \
				echo "spare_scan_mark_bad: $$name: the $$check check ended with exit $$status, without a fault '$$message'"; \
				exit 1; \
			fi; \
		done; \
		echo "spare_scan_mark_bad: $$name fails both checks as it must ($$(cat $$out/copy.txt)):" \
			"floorplan '$$(grep -m1 "^MISS $$message" $$out/floorplan.txt)'," \
			"trace '$$(grep -m1 "^MISS $$message" $$out/trace.txt)'"; \
	done
