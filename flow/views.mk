# hand-off views of the routed block: abstract, netlist, parasitics, GDS, timing models and constraints
VIEWS        ?= build/views
VIEW_THREADS := 4
VIEW_INPUTS  := $(foreach suffix,odb spef gds,$(BUILD)/final/$(DESIGN).$(suffix))
VIEW_FILES   := tools/views.sh scripts/views_abstract.tcl scripts/physical_masters.tcl scripts/views_model.tcl scripts/views_sdc.tcl \
	scripts/model_sdc.py $(CONSTRAINTS) tools/tools.mk
VIEW_OUTPUTS := $(foreach suffix,.lef .v .spef .gds _ss.lib _ff.lib _func.sdc _shift.sdc,$(VIEWS)/$(DESIGN)$(suffix))

.PHONY: views check_views check_views_bad
views: $(VIEW_OUTPUTS) $(VIEWS)/$(DESIGN)_clones.tsv

# the clone list: each register copy that placement made, with its register and loads
$(VIEWS)/$(DESIGN)_clones.tsv: $(PLACE_DEF)
	@mkdir -p $(@D)
	cp $(BUILD)/place/clones.tsv $@

$(VIEWS)/stamps/views: $(FINAL_DEF) FORCE
	$(call stamp,$(VIEW_INPUTS) $(VIEW_FILES),$(VIEW_THREADS))

# every view of the final folder $(1), written into $(2) from the constraints of suffix $(3); the ECO's views too
define hand_off_views
	$(CORNER_LIBS) PNR_EXE=$(PNR_EXE) PYTHON=$(PYTHON) /usr/bin/time -f "views %e s" -a -o $(2)/times.txt \
		tools/views.sh --final $(1) --out $(2) --threads $(VIEW_THREADS) --sdc-suffix "$(3)" > $(2)/views.log 2>&1 \
		|| { tail -30 $(2)/views.log; exit 1; }
	@grep -E '^views: (the whole run|.. session)' $(2)/views.log
endef

$(VIEW_OUTPUTS) &: $(VIEWS)/stamps/views
	$(call hand_off_views,$(BUILD)/final,$(VIEWS),$(SDC_SUFFIX))

# the views against each other, and a hand-written bad case that must fail on every kind of fault in it
VIEWS_BAD_ITEMS := lef/missing lef/extra lef/direction lib/ss/clock lib/ss/hold lib/ff/pins/missing \
	lib/ff/clock_to_output lib/corners/missing lib/arcs lib/fast_not_faster

check_views: $(VIEW_OUTPUTS)
	$(PYTHON) scripts/check_views.py --dir $(VIEWS)

check_views_bad:
	@mkdir -p $(VIEWS)
	! $(PYTHON) scripts/check_views.py --dir tests/cases/views_bad > $(VIEWS)/check_views_bad.txt
	@for item in $(VIEWS_BAD_ITEMS); do \
		grep -q "^FAIL  $(DESIGN):$$item " $(VIEWS)/check_views_bad.txt \
			|| { echo "check_views_bad: $$item was not found"; exit 1; }; \
	done
