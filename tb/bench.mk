BENCH_DIR ?= build/bench
BENCH_DESIGN ?= design.json
BENCH_MODEL_DIR ?= models
FLOW_HOME ?= /opt/orfs/flow

BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_TOP := $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_PERIOD := $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_RTL := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_TB := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_DEFINES := $(shell $(BENCH_JSON) '" ".join("+define+" + name for name in d.get("defines", []))')
BENCH_MODELS := $(sort $(wildcard $(BENCH_MODEL_DIR)/*.v))
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# sources in compile order, and every run of the design JSON on a line of its own
$(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt &: FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/files.f
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
