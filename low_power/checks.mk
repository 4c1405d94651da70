# bank clock gates: a gate of its own on every regfile clock pin of the layout, and an edge at each pin for every access
BANK_GATES_OUT   := build/low_power/check_gates
BANK_EDGES_OUT   := build/low_power/edges

# release 1.1 and the hand-written cases, each with the message that it must fail with
BANK_GATES_BAD := \
	"release_1_1|$(ECO_FINAL_DEF)|with no clock gate output" \
	"gate_both_pins|tests/cases/bank_gates_bad/gate_both_pins.def|drives 2 regfile clock pins" \
	"buffer_pin|tests/cases/bank_gates_bad/buffer_pin.def|with no clock gate output" \
	"second_sink|tests/cases/bank_gates_bad/second_sink.def|has a second sink"

.PHONY: low_power_check_gates low_power_check_gates_bad low_power_edges low_power_edges_bad low_power_edges_rtl
low_power_check_gates: low_power_final
	@mkdir -p $(BANK_GATES_OUT)
	status=0; $(PYTHON) scripts/check_bank_gates.py $(LOW_POWER_BUILD)/final/$(DESIGN).def > $(BANK_GATES_OUT)/final.txt \
		|| status=$$?; cat $(BANK_GATES_OUT)/final.txt; exit $$status

low_power_check_gates_bad: $(ECO_FINAL_DEF)
	@mkdir -p $(BANK_GATES_OUT)
	@for case in $(BANK_GATES_BAD); do \
		name=$${case%%|*}; rest=$${case#*|}; def=$${rest%%|*}; message=$${rest#*|}; \
		status=0; $(PYTHON) scripts/check_bank_gates.py $$def > $(BANK_GATES_OUT)/$$name.txt 2>&1 || status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "$$message" $(BANK_GATES_OUT)/$$name.txt; then \
			tail -5 $(BANK_GATES_OUT)/$$name.txt; \
			echo "low_power_check_gates_bad: $$name ended with exit $$status, without a fault '$$message'"; exit 1; \
		fi; \
		echo "low_power_check_gates_bad: $$name fails as it must: $$(grep -m1 "$$message" $(BANK_GATES_OUT)/$$name.txt)"; \
	done

# gate level on the final netlist, with one gate held open in a copy for the bad case
BANK_EDGES_ARGS = --design $(LOW_POWER_DESIGN) --def $(LOW_POWER_BUILD)/final/$(DESIGN).def \
	--netlist $(LOW_POWER_BUILD)/final/$(DESIGN).v --out $(BANK_EDGES_OUT)

low_power_edges: low_power_final
	$(BANK_EDGES) $(BANK_EDGES_ARGS)

low_power_edges_bad: low_power_final
	$(BANK_EDGES) $(BANK_EDGES_ARGS) --bad

# access counts of the workload on the level's RTL copy
low_power_edges_rtl: low_power_sources
	$(BANK_EDGES) --design $(LOW_POWER_DESIGN) --rtl --out $(BANK_EDGES_OUT)/rtl
