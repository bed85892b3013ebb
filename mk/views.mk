# Views of mfe for integration

VIEWS ?= build/views
VIEW_CONSTRAINTS ?= constraints
export VIEWS

VIEW_LIBS := $(VIEWS)/mfe_SS.lib $(VIEWS)/mfe_TT.lib $(VIEWS)/mfe_FF.lib
VIEW_INPUTS := flow/views.tcl flow/cut_rc.tcl flow/load.tcl $(FLOW_BUILD)/final.odb $(VIEW_CONSTRAINTS)/mfe_func.sdc

$(VIEWS)/views.hash: $(FLOW_BUILD)/final.gds FORCE
	$(call input_hash,$(VIEW_INPUTS),)

# Functional constraints without the input drivers
# write_timing_model would count the driving cell into every arc.
$(VIEWS)/mfe_views.sdc: $(VIEWS)/views.hash
	grep -v '^set_driving_cell' $(VIEW_CONSTRAINTS)/mfe_func.sdc > $@

# Parasitics and timing model of each corner, each in a session that reads
# only that corner's libraries, and the LEF abstract with the slow one
$(VIEWS)/mfe_SS.lib: $(VIEWS)/mfe_views.sdc
	$(call run_stage,views_slow,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)

$(VIEWS)/mfe_TT.lib: $(VIEWS)/mfe_views.sdc
	$(call run_stage,views_typical,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)

$(VIEWS)/mfe_FF.lib: $(VIEWS)/mfe_views.sdc
	$(call run_stage,views_fast,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)

$(VIEWS)/mfe.lef: $(VIEWS)/mfe_SS.lib
	@test -f $@

$(VIEWS)/mfe_SS.spef $(VIEWS)/mfe_TT.spef $(VIEWS)/mfe_FF.spef: $(VIEWS)/mfe_%.spef: $(VIEWS)/mfe_%.lib
	@test -f $@

# Layout and netlist
$(VIEWS)/mfe.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/mfe.v: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final.v $@

# Constraints of each mode and corner with that corner's mean clock arrival
INTEGRATION_SDC := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS)/mfe_$(mode)_integration_$(corner).sdc))

$(VIEWS)/mfe_func_integration_%.sdc: $(VIEW_CONSTRAINTS)/mfe_func.sdc scripts/integration_sdc.py $(VIEWS)/mfe.v $(VIEWS)/mfe_%.spef
	$(call run_stage,integration_func_$*,python3 scripts/integration_sdc.py --sdc $< --corner $* \
	  --netlist $(VIEWS)/mfe.v --spef $(VIEWS)/mfe_$*.spef --out $@)

$(VIEWS)/mfe_shift_integration_%.sdc: $(VIEW_CONSTRAINTS)/mfe_shift.sdc scripts/integration_sdc.py $(VIEWS)/mfe.v $(VIEWS)/mfe_%.spef
	$(call run_stage,integration_shift_$*,python3 scripts/integration_sdc.py --sdc $< --corner $* \
	  --netlist $(VIEWS)/mfe.v --spef $(VIEWS)/mfe_$*.spef --out $@)

# Build the abstract, layout, netlist and per-corner constraints
views: $(VIEWS)/mfe.lef $(VIEW_LIBS) $(VIEWS)/mfe.gds $(VIEWS)/mfe.v $(INTEGRATION_SDC)
	@ls -l $(VIEWS)

# Copy the abstract of a signed-off layout into the repository
views-commit: $(VIEWS)/mfe.lef $(VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# Abstract against flat timing at each corner
ABSTRACT ?= $(VIEWS)
CHECK_ABSTRACT_DIR := $(VIEWS)/check_abstract

check-abstract: views
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; for corner in slow typical fast; do \
	  echo "check-abstract: $$corner corner"; \
	  log=$(FLOW_BUILD)/logs/check_abstract_$$corner.log; \
	  VIEW_CORNER=$$corner ABSTRACT=$(ABSTRACT) CHECK_DIR=$(CHECK_ABSTRACT_DIR) \
	    $(OPENROAD) scripts/check_abstract.tcl > $$log 2>&1 || status=1; \
	  grep -q '^check_abstract: PASS' $$log || status=1; \
	  grep '^\(check_abstract: \(FAIL\|PASS\|SS\|TT\|FF\)\|Error\)' $$log | head -n 20; \
	done; exit $$status

# Clock arrival at the port registers, per corner, for the integration notes
port-clock-arrival: views
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; for pair in slow:SS typical:TT fast:FF; do \
	  log=$(FLOW_BUILD)/logs/port_clock_arrival_$${pair#*:}.log; \
	  VIEW_CORNER=$${pair%%:*} ARRIVAL_CORNER=$${pair#*:} \
	    $(OPENROAD) scripts/port_clock_arrival.tcl > $$log 2>&1 || status=1; \
	  grep '^\(port_clock_arrival\|Error\)' $$log; \
	done; exit $$status

# The slow abstract with one setup arc moved by 10 ps, which must fail
ABSTRACT_BAD_DIR := $(VIEWS)/abstract_bad

check-abstract-bad: views
	@mkdir -p $(ABSTRACT_BAD_DIR) $(FLOW_BUILD)/logs
	python3 tests/cases/abstract_moved_arc.py $(VIEWS)/mfe_SS.lib $(ABSTRACT_BAD_DIR)/mfe_SS.lib
	@echo "check-abstract: the moved arc must fail"
	@if VIEW_CORNER=slow ABSTRACT=$(ABSTRACT_BAD_DIR) CHECK_DIR=$(ABSTRACT_BAD_DIR) $(OPENROAD) scripts/check_abstract.tcl \
	     > $(FLOW_BUILD)/logs/check_abstract_bad.log 2>&1; then \
	   echo "check-abstract: FAIL, the moved arc passed"; exit 1; fi
	@grep '^check_abstract: FAIL in_last' $(FLOW_BUILD)/logs/check_abstract_bad.log
	@grep -q '^check_abstract: FAIL in_last setup rise from clk: ' $(FLOW_BUILD)/logs/check_abstract_bad.log || \
	 { echo "check-abstract: FAIL, the moved arc failed for another reason"; exit 1; }
	@echo "check-abstract: the moved arc failed, as it must"

own-checks: check-abstract
own-checks: check-abstract-bad

.PHONY: views views-commit check-abstract check-abstract-bad port-clock-arrival
