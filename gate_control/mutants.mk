# mutants of the lines that eco/gates_open.patch adds, on copies of the level's RTL: each must fail a run of the
# level's extra bench or the locked bench's ring test, whose register writes reach CONTROL
GATE_CONTROL_MUTANTS     := $(GATE_CONTROL)/mutants
GATE_CONTROL_MUTANT_RUNS := --bench-run "+test=open_idle +seed=21" --bench-run "+test=close +seed=22" \
	--bench-run "+test=traffic +seed=23" --bench-run "+test=resets +seed=24" --bench-run "+test=counters +seed=25"

.PHONY: gate_control_mutants
gate_control_mutants: $(GATE_CONTROL)/stamps/sources.done
	$(PYTHON) scripts/patch_mutants.py --design $(GATE_CONTROL_DESIGN) --rtl $(GATE_CONTROL)/rtl \
		--patch eco/gates_open.patch --bench $(GATE_CONTROL)/tb/gates_open_tb.sv --bench-top gates_open_tb \
		$(GATE_CONTROL_MUTANT_RUNS) --locked-test ring --out $(GATE_CONTROL_MUTANTS)
