# Project checks beside the sign-off command

CHECK_FINAL_DB ?= build/flow/final.odb

# Placed instance count against the planned 48,000, and its run on an
# unplaced database, which must fail
check-size:
	CHECK_DB=$(CHECK_FINAL_DB) openroad -exit -no_init scripts/check_size.tcl

check-size-bad: build/flow/2_floorplan.odb
	@echo "check-size: the unplaced floorplan database must fail"
	@if CHECK_DB=build/flow/2_floorplan.odb openroad -exit -no_init scripts/check_size.tcl > build/flow/logs/check_size_bad.log 2>&1; then \
	   echo "check-size: FAIL, the unplaced database passed"; exit 1; \
	 else grep 'check_size: FAIL' build/flow/logs/check_size_bad.log; \
	   echo "check-size: the unplaced database failed, as it must"; fi

# Four-state check on a copy of the RTL whose eg_valid is unknown, which must fail
XCHECK_BAD_DIR := build/bench/xcheck_bad

xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	@rm -f $(XCHECK_BAD_DIR)/*.sv
	cp $(BENCH_RTL) $(XCHECK_BAD_DIR)/
	sed -i "s/assign eg_valid = valid_q & rst_n;/assign eg_valid = 1'bx;/" $(XCHECK_BAD_DIR)/mfe_egress.sv
	@grep -q "assign eg_valid = 1'bx;" $(XCHECK_BAD_DIR)/mfe_egress.sv || { echo "xcheck-bad: the planted fault did not apply"; exit 1; }
	iverilog -g2012 -o $(XCHECK_BAD_DIR)/mfe_x_tb.vvp -s mfe_x_tb tb/mfe_x_tb.sv $(BENCH_MODELS) \
	  $(addprefix $(XCHECK_BAD_DIR)/,$(notdir $(BENCH_RTL))) > $(XCHECK_BAD_DIR)/compile.log 2>&1
	vvp -n $(XCHECK_BAD_DIR)/mfe_x_tb.vvp > $(XCHECK_BAD_DIR)/run.log 2>&1 || true
	@if [ "$$(grep '^XCHECK' $(XCHECK_BAD_DIR)/run.log | tail -n 1)" = "XCHECK PASS" ]; then \
	   echo "xcheck-bad: FAIL, the unknown eg_valid passed"; exit 1; \
	 else grep '^XCHECK' $(XCHECK_BAD_DIR)/run.log | tail -n 3; \
	   echo "xcheck-bad: the unknown eg_valid failed, as it must"; fi

# Merge run on a copy of the RTL with a fault planted in the bank pick,
# which must fail on the check inside the design that the fault breaks
BENCH_BAD_DIR := $(BENCH_DIR)/bad

bench-bad-age: BAD_PATCH := tests/cases/old_age_rule.patch
bench-bad-age: BAD_FAILURE := BENCH FAIL: link [0-7]: head age
bench-bad-order: BAD_PATCH := tests/cases/rank_not_inverted.patch
bench-bad-order: BAD_FAILURE := BENCH FAIL: \(links [0-7] and [0-7]: ahead bits\|bank [0-9]*: [0-9]* winners\)

bench-bad-age bench-bad-order:
	@mkdir -p $(BENCH_BAD_DIR)/$@/obj
	@rm -f $(BENCH_BAD_DIR)/$@/*.sv
	cp $(BENCH_RTL) $(BENCH_BAD_DIR)/$@/
	patch -d $(BENCH_BAD_DIR)/$@ -p1 < $(BAD_PATCH)
	@echo "$@: building the bench on the patched RTL"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_BAD_DIR)/$@/obj -j $(BENCH_THREADS) -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(addprefix $(BENCH_BAD_DIR)/$@/,$(notdir $(BENCH_RTL))) $(BENCH_TB) $(BENCH_INSIDE) \
	  > $(BENCH_BAD_DIR)/$@/build.log 2>&1 || (tail -40 $(BENCH_BAD_DIR)/$@/build.log; exit 1)
	@echo "$@: running test=merge"
	$(BENCH_BAD_DIR)/$@/obj/$(BENCH_TOP) +test=merge +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD_DIR)/$@/merge.log 2>&1 < /dev/null || true
	@if grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/$@/merge.log; then \
	   echo "$@: FAIL, the merge run passed on $(BAD_PATCH)"; exit 1; fi
	@grep 'BENCH FAIL' $(BENCH_BAD_DIR)/$@/merge.log
	@grep -q '$(BAD_FAILURE)' $(BENCH_BAD_DIR)/$@/merge.log || \
	 { echo "$@: FAIL, the merge run failed for another reason"; exit 1; }
	@echo "$@: the merge run failed on $(BAD_PATCH), as it must"

# Floorplan check on a copy of the routed database without its M8 straps,
# which must fail on the supply strap line
BAD_GRID_DB = $(FLOW_BUILD)/no_m8_straps.odb

check-floorplan-bad-grid:
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "check-floorplan: $(CHECK_FINAL_DB) without one M8 strap must fail"
	IN_DB=$(CHECK_FINAL_DB) OUT_DB=$(BAD_GRID_DB) $(OPENROAD) tests/cases/remove_m8_straps.tcl > $(FLOW_BUILD)/logs/remove_m8_straps.log 2>&1
	@grep 'remove_m8_straps: removed' $(FLOW_BUILD)/logs/remove_m8_straps.log
	@if CHECK_DB=$(BAD_GRID_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_bad_grid.log 2>&1; then \
	   echo "check-floorplan: FAIL, the database without an M8 strap passed"; exit 1; fi
	@grep 'check_floorplan: FAIL' $(FLOW_BUILD)/logs/check_bad_grid.log
	@grep -q 'FAIL  VDD straps on M8' $(FLOW_BUILD)/logs/check_bad_grid.log || \
	 { echo "check-floorplan: FAIL, the database without an M8 strap failed for another reason"; exit 1; }
	@rm -f $(BAD_GRID_DB)
	@echo "check-floorplan: the database without an M8 strap failed, as it must"

own-checks: check-size check-size-bad xcheck xcheck-bad check-floorplan-bad-grid bench-bad-age bench-bad-order

.PHONY: check-size check-size-bad xcheck-bad bench-bad-age bench-bad-order check-floorplan-bad-grid own-checks
