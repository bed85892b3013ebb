# Implementation flow

include flow/flow.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD FLOW_CELLS NUM_BANKS PERIOD_PS CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT PLACE_DENSITY MAX_SIGNAL_LAYER

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

KIT_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*)
PLACED ?= $(FLOW_BUILD)/7_place.odb

# Rewrite a stage's hash file only when the hash of its inputs changes
# Make then redoes a stage when the content of an input changes, not its date.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a stage with its log and its run time
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1) started"
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 echo "$(1) $$seconds" >> $(FLOW_BUILD)/times.txt; \
	 echo "flow: $(1) took $$seconds s, log in $(FLOW_BUILD)/logs/$(1).log"; \
	 if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/logs/$(1).log; exit $$status; fi
endef

OPENROAD := openroad -exit -no_init

# Inputs that every OpenROAD stage reads
STAGE_INPUTS := flow/load.tcl constraints/mfe_func.sdc $(FLOW_CELLS)/dont_use.txt
STAGE_SETTINGS := $(MAX_SIGNAL_LAYER)

# Approved cell list
$(FLOW_CELLS)/cells.hash: FORCE
	$(call input_hash,scripts/approved_cells.py $(KIT_LIBERTY),)

$(FLOW_CELLS)/approved.txt: $(FLOW_CELLS)/cells.hash
	python3 scripts/approved_cells.py --macro fakeram7_64x256 --macro fakeram7_64x21 --out $(FLOW_CELLS)

cells: $(FLOW_CELLS)/approved.txt

# Synthesis
$(FLOW_BUILD)/synth.hash: $(FLOW_CELLS)/approved.txt FORCE
	$(call input_hash,$(RTL_FILES) flow/synth.tcl $(FLOW_CELLS)/dont_use.txt,NUM_BANKS=$(NUM_BANKS) PERIOD_PS=$(PERIOD_PS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	cp $(FLOW_BUILD)/synth/mfe.v $@
	@grep -E 'Chip area|cells$$' $(FLOW_BUILD)/synth/stat.txt

synth: $(FLOW_BUILD)/1_synth.v

# Floorplan
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call input_hash,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT) $(PLACE_DENSITY) $(STAGE_SETTINGS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# Power grid
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(FLOW_BUILD)/3_pdn.odb

# Scan replacement
$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/3_pdn.odb flow/scan.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/scan.hash
	$(call run_stage,4_scan,$(OPENROAD) flow/scan.tcl)

scan: $(FLOW_BUILD)/4_scan.odb

# Global placement
$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/4_scan.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/4_scan.odb flow/global_place.tcl $(STAGE_INPUTS),$(PLACE_DENSITY) $(STAGE_SETTINGS))

$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/global_place.hash
	$(call run_stage,5_global_place,$(OPENROAD) flow/global_place.tcl)

global-place: $(FLOW_BUILD)/5_global_place.odb

# Scan stitching
$(FLOW_BUILD)/stitch.hash: $(FLOW_BUILD)/5_global_place.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/5_global_place.odb flow/stitch.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/6_stitch.odb: $(FLOW_BUILD)/stitch.hash
	$(call run_stage,6_stitch,$(OPENROAD) flow/stitch.tcl)

stitch: $(FLOW_BUILD)/6_stitch.odb

# Detailed placement with repair
$(FLOW_BUILD)/detail_place.hash: $(FLOW_BUILD)/6_stitch.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/6_stitch.odb flow/detail_place.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/7_place.odb: $(FLOW_BUILD)/detail_place.hash
	$(call run_stage,7_place,$(OPENROAD) flow/detail_place.tcl)

place: $(FLOW_BUILD)/7_place.odb

# Clock tree with setup and hold repair
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/7_place.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/7_place.odb flow/cts.tcl flow/report.tcl flow/reset_hold.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/cts.hash
	$(call run_stage,8_cts,$(OPENROAD) flow/cts.tcl)

cts: $(FLOW_BUILD)/8_cts.odb

# Global route with repair on its estimates
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/8_cts.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/8_cts.odb flow/global_route.tcl flow/report.tcl flow/reset_hold.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/9_global_route.odb: $(FLOW_BUILD)/global_route.hash
	$(call run_stage,9_global_route,$(OPENROAD) flow/global_route.tcl)

global-route: $(FLOW_BUILD)/9_global_route.odb

# Detailed route
$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/9_global_route.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/9_global_route.odb flow/detail_route.tcl flow/report.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/10_route.odb: $(FLOW_BUILD)/detail_route.hash
	$(call run_stage,10_route,$(OPENROAD) flow/detail_route.tcl)

route: $(FLOW_BUILD)/10_route.odb

# ECO rounds on the routed database
ECO_INPUTS := flow/eco.tcl flow/eco_slew.tcl flow/eco_ports.tcl flow/cut_rc.tcl flow/report.tcl flow/reset_hold.tcl $(STAGE_INPUTS)

$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/10_route.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/10_route.odb $(ECO_INPUTS), $(STAGE_SETTINGS))

# A stop on DRT-1231 (exit 3) names the nets in the round's reroute file, and
# the round runs again in a new session, at most six times. The first round
# on the layout of 44026eb stopped three times, each on another pin.
define eco_round
	@rm -f $(FLOW_BUILD)/$(2)_reroute.txt
	$(call run_stage,$(3),(for attempt in 1 2 3 4 5 6; do \
	  ECO_ROUND=$(1) $(OPENROAD) flow/eco.tcl; status=$$?; [ $$status -eq 3 ] || exit $$status; \
	  echo "flow: attempt $$attempt stopped on DRT-1231"; done; exit 3))
endef

$(FLOW_BUILD)/11_eco.odb: $(FLOW_BUILD)/eco.hash
	$(call eco_round,1,eco,11_eco)

# The second and third rounds repair what the round before left, and copy
# their input when nothing misses.
$(FLOW_BUILD)/eco2.hash: $(FLOW_BUILD)/11_eco.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/11_eco.odb $(ECO_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/12_eco.odb: $(FLOW_BUILD)/eco2.hash
	$(call eco_round,2,eco2,12_eco)

$(FLOW_BUILD)/eco3.hash: $(FLOW_BUILD)/12_eco.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/12_eco.odb $(ECO_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/13_eco.odb: $(FLOW_BUILD)/eco3.hash
	$(call eco_round,3,eco3,13_eco)

# Port timing ECO after the third round: clock pins move between leaves where
# the routed tree puts a port register too far from the mean or a clock
# pin's slew too high, outputs with slow wires to their pins get buffers,
# and the hold that the moves cost is repaired. The first session chooses
# the moves, the second makes them and routes.
ECO_PORT_INPUTS := flow/eco_port_timing.tcl flow/eco_ports.tcl flow/eco_slew.tcl flow/cut_rc.tcl flow/report.tcl $(STAGE_INPUTS)

$(FLOW_BUILD)/eco_port.hash: $(FLOW_BUILD)/13_eco.odb FORCE
	$(call input_hash,$(FLOW_BUILD)/13_eco.odb $(ECO_PORT_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/14_port.odb: $(FLOW_BUILD)/eco_port.hash
	@rm -f $(FLOW_BUILD)/eco_port_reroute.txt
	$(call run_stage,14_port,(ECO_PORT_STEP=choose $(OPENROAD) flow/eco_port_timing.tcl || exit $$?; \
	  for attempt in 1 2 3 4 5 6; do \
	  ECO_PORT_STEP=apply $(OPENROAD) flow/eco_port_timing.tcl; status=$$?; [ $$status -eq 3 ] || exit $$status; \
	  echo "flow: attempt $$attempt stopped on DRT-1231"; done; exit 3))

eco: $(FLOW_BUILD)/14_port.odb

# Final database, DEF and netlist, from the ECO's database when it runs
ROUTED_DB := $(if $(filter 1,$(ECO)),$(FLOW_BUILD)/14_port.odb,$(FLOW_BUILD)/10_route.odb)
export ROUTED_DB

$(FLOW_BUILD)/final.hash: $(ROUTED_DB) FORCE
	$(call input_hash,$(ROUTED_DB) flow/final.tcl $(STAGE_INPUTS), $(STAGE_SETTINGS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

# Stream the GDS with the platform's layer map
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there. A GDS streamed from elsewhere loses its vias.
KLAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_64x21.lef)
KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FLOW_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mfe \
	  -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

final: $(FLOW_BUILD)/final.gds

# Picture of the routed layout for the run records
picture: $(FLOW_BUILD)/final.gds
	klayout -zz -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd out=runs/mfe_routed.png -r flow/picture.py

# Cell list check, and its run on a netlist with a banned cell
check-cells: $(FLOW_CELLS)/approved.txt $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(FLOW_BUILD)/logs
	python3 scripts/check_cells.py --cells $(FLOW_CELLS) $(FLOW_BUILD)/1_synth.v
	@if [ -f $(FLOW_BUILD)/7_place.v ]; then python3 scripts/check_cells.py --cells $(FLOW_CELLS) $(FLOW_BUILD)/7_place.v; fi
	@echo "check-cells: the banned-cell case must fail"
	@if python3 scripts/check_cells.py --cells $(FLOW_CELLS) tests/cases/banned_cell.v > $(FLOW_BUILD)/logs/check_banned.log 2>&1; then \
	   echo "check-cells: FAIL, the banned-cell case passed"; exit 1; fi
	@grep 'not approved: NAND2xp5_ASAP7_75t_L' $(FLOW_BUILD)/logs/check_banned.log || \
	 { echo "check-cells: FAIL, the banned-cell case failed for another reason"; exit 1; }
	@echo "check-cells: the banned-cell case failed, as it must"

# Floorplan and scan check, and its run on a rotated macro
check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-floorplan: the rotated-macro case must fail"
	IN_DB=$(PLACED) OUT_DB=$(FLOW_BUILD)/rotated_macro.odb $(OPENROAD) tests/cases/rotate_macro.tcl > $(FLOW_BUILD)/logs/rotate_macro.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_rotated.log 2>&1; then \
	   echo "check-floorplan: FAIL, the rotated-macro case passed"; exit 1; fi
	@grep 'FAIL .* is R90, not rotated' $(FLOW_BUILD)/logs/check_rotated.log || \
	 { echo "check-floorplan: FAIL, the rotated-macro case failed for another reason"; exit 1; }
	@echo "check-floorplan: the rotated-macro case failed, as it must"

# Cell list and floorplan checks on the routed results
check-cells-final: $(FLOW_CELLS)/approved.txt $(FLOW_BUILD)/final.gds
	python3 scripts/check_cells.py --cells $(FLOW_CELLS) $(FLOW_BUILD)/final.v

check-floorplan-final: $(FLOW_BUILD)/final.gds
	CHECK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The project's own checks of the final results
# Other checks join with 'own-checks: TARGET' lines in their own files.
own-checks: check-cells-final check-floorplan-final

# Every result from a clean checkout and the views, ahead of the sign-off run
signoff: final views

# Constraints and taps before routing
early: $(PLACED)
	signoff run signoff/mfe.toml --early $(PLACED)

# The part of the flow that runs on every landing
flow-ci:
	$(MAKE) check-cells
	$(MAKE) stitch
	$(MAKE) check-floorplan PLACED=$(FLOW_BUILD)/6_stitch.odb
	$(MAKE) early PLACED=$(FLOW_BUILD)/6_stitch.odb

.PHONY: cells synth floorplan pdn scan global-place stitch place cts global-route route eco final views picture \
  check-cells check-floorplan check-cells-final check-floorplan-final own-checks early flow-ci FORCE
FORCE:
