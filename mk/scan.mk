# Scan shift simulation

NETLIST ?= build/flow/final.v
CHAINS ?= build/flow/scan_chains.txt
SCAN_DIR := build/scan
SCAN_BAD_CHAIN ?= 3

# Shift a pattern through every chain of the netlist
scan-sim:
	python3 scripts/scan_shift_sim.py $(NETLIST) $(CHAINS) --work $(SCAN_DIR)/$(basename $(notdir $(NETLIST)))

# Swap two scan inputs of one chain in a copy of the netlist, which must fail
# The broken chain itself must show mismatches in simulation, so that the
# structural trace alone cannot make this target pass.
scan-sim-bad:
	@mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_shift_sim.py $(NETLIST) $(CHAINS) --swap-scan-inputs $(SCAN_BAD_CHAIN) --out $(SCAN_DIR)/bad/mfe_bad.v
	@{ python3 scripts/scan_shift_sim.py $(SCAN_DIR)/bad/mfe_bad.v $(CHAINS) --work $(SCAN_DIR)/bad; \
	   echo $$? > $(SCAN_DIR)/bad/status; } | tee $(SCAN_DIR)/bad/run.log
	@if [ "$$(cat $(SCAN_DIR)/bad/status)" -ne 0 ] \
	   && tail -n 1 $(SCAN_DIR)/bad/run.log | grep -q '^SCAN FAIL' \
	   && grep -q '^scan_shift_sim: chain $(SCAN_BAD_CHAIN) FAIL, [1-9][0-9]* of' $(SCAN_DIR)/bad/run.log; then \
	   echo "scan-sim-bad: chain $(SCAN_BAD_CHAIN) with swapped scan inputs failed, as it must"; \
	 else \
	   echo "scan-sim-bad: FAIL, the broken chain $(SCAN_BAD_CHAIN) was not caught in simulation"; exit 1; \
	 fi

own-checks: scan-sim scan-sim-bad

.PHONY: scan-sim scan-sim-bad
