# edges at the regfile clock pins and idle power, each with the control bit clear and set by a ring write
.PHONY: gate_control_edges gate_control_edges_bad gate_control_idle_power gate_control_idle_power_bad

GATE_CONTROL_EDGES_ARGS = --design $(GATE_CONTROL_DESIGN) --def $(GATE_CONTROL_FINAL_DEF) \
	--netlist $(GATE_CONTROL_FINAL_NETLIST) --out $(GATE_CONTROL)/edges

# both runs go ahead, and either one failing fails the target
gate_control_edges: $(GATE_CONTROL_FINAL_DEF)
	status=0; \
	$(BANK_EDGES) $(GATE_CONTROL_EDGES_ARGS) --gates-open 0 || status=1; \
	$(BANK_EDGES) $(GATE_CONTROL_EDGES_ARGS) --gates-open 1 || status=1; \
	exit $$status

# one gate held open must fail the run with the bit clear, one channel's OR left out the run with the bit set
gate_control_edges_bad: $(GATE_CONTROL_FINAL_DEF)
	status=0; \
	$(BANK_EDGES) $(GATE_CONTROL_EDGES_ARGS) --gates-open 0 --bad || status=1; \
	$(BANK_EDGES) $(GATE_CONTROL_EDGES_ARGS) --gates-open 1 --bad || status=1; \
	exit $$status

GATE_CONTROL_POWER_ARGS = --def $(GATE_CONTROL_FINAL_DEF) --spef $(GATE_CONTROL_FINAL)/$(DESIGN).spef \
	--netlist $(GATE_CONTROL_FINAL_NETLIST) --sdc constraints/func.sdc --design $(GATE_CONTROL_DESIGN) \
	--out $(GATE_CONTROL)/power

gate_control_idle_power: $(GATE_CONTROL_FINAL_DEF)
	status=0; \
	$(IDLE_POWER) $(GATE_CONTROL_POWER_ARGS) --gates-open 0 || status=1; \
	$(IDLE_POWER) $(GATE_CONTROL_POWER_ARGS) --gates-open 1 || status=1; \
	exit $$status

# the root clock gate held open, with the bit clear
gate_control_idle_power_bad: $(GATE_CONTROL_FINAL_DEF)
	$(IDLE_POWER) $(GATE_CONTROL_POWER_ARGS) --gates-open 0 --bad
