# Testbench build and runs

BENCH_DIR := build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_THREADS ?= 4
BENCH_MODELS := models/fakeram7_64x256.sv models/fakeram7_64x21.sv models/ICGx2_ASAP7_75t_L.sv

# Read the file lists, the runs and the clock from design.json
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print($(1))'
BENCH_RTL := $(shell $(call BENCH_JSON," ".join(d["files"])))
BENCH_TB := $(shell $(call BENCH_JSON," ".join(d["bench"]["files"])))
BENCH_TOP := $(shell $(call BENCH_JSON,d["bench"]["top"]))
BENCH_PERIOD := $(shell $(call BENCH_JSON,d["clocks"][0]["period_ns"]))

# Checks that read signals inside the design. They are bound into the bench
# here and left out of design.json, because the sign-off command also runs
# the bench on netlists, which keep none of those signals.
BENCH_INSIDE := tb/mfe_tb_inside.sv

.PHONY: bench bench-build cases xcheck

bench-build: $(BENCH_OBJ)/$(BENCH_TOP)

$(BENCH_OBJ)/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB) $(BENCH_INSIDE) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_OBJ)
	@echo "bench: building $(BENCH_TOP) with Verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_OBJ) -j $(BENCH_THREADS) -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_INSIDE) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run every plusargs entry of design.json, as sign-off does, and sum up
bench: bench-build
	@mkdir -p $(BENCH_LOGS)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@total=0; failed=0; start_all=$$(date +%s.%N); \
	printf '%-28s %-6s %8s\n' run result seconds > $(BENCH_DIR)/summary.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  echo "bench: run $$name"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_OBJ)/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_LOGS)/$$name.log 2>&1 < /dev/null; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(BENCH_LOGS)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_LOGS)/$$name.log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); echo "  $$last"; \
	  fi; \
	  grep "^FIGURE" $(BENCH_LOGS)/$$name.log | sed 's/^/  /'; \
	  printf '%-28s %-6s %8.2f\n' "$$name" $$result $$seconds | tee -a $(BENCH_DIR)/summary.txt; \
	  total=$$((total + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start_all }"); \
	echo "bench: summary (logs in $(BENCH_LOGS))"; cat $(BENCH_DIR)/summary.txt; \
	printf 'all runs: %.2f s\n' $$seconds; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Regenerate the cases and fail if they differ from the checked-in ones
cases:
	@mkdir -p $(BENCH_DIR)/cases
	@rm -f $(BENCH_DIR)/cases/*.stim $(BENCH_DIR)/cases/*.exp
	python3 model/mfe_ref.py --out $(BENCH_DIR)/cases --check tests/cases; status=$$?; \
	cp $(BENCH_DIR)/cases/*.stim $(BENCH_DIR)/cases/*.exp tests/cases/; \
	exit $$status

# Four-state run in Icarus: no control output may be unknown once reset has acted.
# XCHECK_NETLIST=build/flow/1_synth.v runs it on a netlist instead, with the
# kit's cell models copied to build/ and renamed to the _L cells it uses.
XCHECK_NETLIST ?=
XCHECK_DIR := $(BENCH_DIR)/xcheck
XCHECK_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

xcheck:
	@mkdir -p $(XCHECK_DIR)/cells && rm -f $(XCHECK_DIR)/cells/*.v
	@if [ -n "$(XCHECK_NETLIST)" ]; then \
	  echo "xcheck: netlist $(XCHECK_NETLIST) with the kit's cell models"; \
	  for file in $(XCHECK_CELLS); do \
	    sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' $$file > $(XCHECK_DIR)/cells/$$(basename $$file); \
	  done; \
	  sources="models/fakeram7_64x256.sv models/fakeram7_64x21.sv $(XCHECK_DIR)/cells/*.v $(XCHECK_NETLIST)"; \
	else \
	  echo "xcheck: RTL"; \
	  sources="$(BENCH_MODELS) $(BENCH_RTL)"; \
	fi; \
	iverilog -g2012 -o $(XCHECK_DIR)/mfe_x_tb.vvp -s mfe_x_tb tb/mfe_x_tb.sv $$sources \
	  > $(XCHECK_DIR)/compile.log 2>&1 || (grep -v -i "warning" $(XCHECK_DIR)/compile.log | head -60; exit 1)
	@echo "xcheck: running"
	vvp -n $(XCHECK_DIR)/mfe_x_tb.vvp > $(XCHECK_DIR)/run.log 2>&1 || true
	@grep "^XCHECK" $(XCHECK_DIR)/run.log
	@test "$$(grep '^XCHECK' $(XCHECK_DIR)/run.log | tail -n 1)" = "XCHECK PASS"
