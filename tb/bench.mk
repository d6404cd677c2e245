BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow

BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_TB := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_TOP := $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_MODELS := $(sort $(wildcard models/*.v))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

$(BENCH_DIR)/obj/$(BENCH_TOP): design.json tb/bench.mk $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -o $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# every run of design.json; a run passes when its last line is BENCH PASS and nothing failed
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' | { \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    printf 'pass  %-40s %6d ms\n' "$$name" "$$ms"; \
	  else \
	    printf 'FAIL  %-40s %6d ms  %s\n' "$$name" "$$ms" "$$log"; \
	    grep -m 5 'BENCH FAIL\|%Error' $$log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0; }
