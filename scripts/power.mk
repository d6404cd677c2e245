POWER_DIR := $(BLOCK_BUILD)/power
POWER_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON))
POWER_DESIGN := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS)
POWER_DUTY_SOURCES := scripts/macro_clock_edges.sv scripts/register_duty.sv scripts/power_duty_tb.sv
IDLE_SOURCES := scripts/macro_clock_edges.sv scripts/idle_clocks_tb.sv
MACRO_CLOCK_PINS := $(shell echo $$((4 * $(LANES) + 2)))

.PHONY: power-duty power-groups power-groups-bad idle-clocks-4-0 check-idle-clocks check-idle-clocks-bad

# Macro clock edges and register duty over the workload, with the locked bench inside the monitor's top:
# release 4.0 is the patched copy without the design's defines, release 4.1 the copy with them.
power-duty: $(POWER_DIR)/duty_4_0.txt $(POWER_DIR)/duty_4_1.txt

$(POWER_DIR)/duty_4_0.txt: DUTY_DEFINES :=
$(POWER_DIR)/duty_4_1.txt: DUTY_DEFINES := $(POWER_DEFINES)

$(POWER_DIR)/duty_%.txt: $(SYNTH_SOURCE) FORCE
	SIM_DIR=$(POWER_DIR)/duty_$* SIM_TOP=power_duty_tb SIM_DEFINES="$(DUTY_DEFINES)" tools/power_sim.sh \
	  $(POWER_DESIGN) $(BENCH_TB) $(POWER_DUTY_SOURCES) -- +test=workload +period_ns=$(BENCH_PERIOD) \
	  || { tail -5 $(POWER_DIR)/duty_$*/run.log; exit 1; }
	grep -qx 'BENCH PASS' $(POWER_DIR)/duty_$*/run.log
	grep -E '^(cycles|pins?|group) ' $(POWER_DIR)/duty_$*/run.log > $@.new
	[ $$(grep -c '^pin ' $@.new) -eq $(MACRO_CLOCK_PINS) ] && [ $$(grep -c '^cycles ' $@.new) -eq 1 ] \
	  || { echo "FAIL power-duty: $(POWER_DIR)/duty_$*/run.log lacks the counts"; exit 1; }
	mv $@.new $@
	@echo "release $(subst _,.,$*), defines: $(or $(DUTY_DEFINES),none)"
	@grep -E '^(cycles|pins|group) ' $@ | sed 's/^\(pins\|group\) //'

# The sign-off's power by group, unit, macro kind and macro clock pin. POWER_RUN names the release whose RTL
# the layout was built from, and POWER_OTHER the release that the macro clock pins are estimated for.
POWER_SIGNOFF ?= build/signoff/$(BLOCK)
POWER_RUN ?= 4_1
POWER_OTHER ?= 4_0

power-groups: $(POWER_DIR)/duty_$(POWER_RUN).txt $(POWER_DIR)/duty_$(POWER_OTHER).txt
	python3 scripts/power_groups.py $(POWER_SIGNOFF) --edges $(POWER_DIR)/duty_$(POWER_RUN).txt \
	  --compare $(POWER_DIR)/duty_$(POWER_OTHER).txt | tee $(POWER_DIR)/groups.txt

# a stray instance name, a missing file and a cut line
power-groups-bad:
	@mkdir -p $(POWER_DIR)/bad/unparsed/power
	! python3 scripts/power_groups.py tests/cases/power_groups_stray_name --edges /dev/null \
	  > $(POWER_DIR)/bad/stray_name.txt 2>&1
	grep "^FAIL power_groups: u_stray.extra_flop\$$_DFF_P_ (line 4 of .*instances.tsv) belongs to no unit" \
	  $(POWER_DIR)/bad/stray_name.txt | sed 's/^FAIL/expected failure:/'
	! python3 scripts/power_groups.py tests/cases/power_groups_stray_name/power --edges /dev/null \
	  > $(POWER_DIR)/bad/missing.txt 2>&1
	grep "^FAIL power_groups: tests/cases/power_groups_stray_name/power/report.json is missing" \
	  $(POWER_DIR)/bad/missing.txt | sed 's/^FAIL/expected failure:/'
	cp tests/cases/power_groups_stray_name/report.json $(POWER_DIR)/bad/unparsed/
	sed '3s/\t[^\t]*$$//' tests/cases/power_groups_stray_name/power/instances.tsv > $(POWER_DIR)/bad/unparsed/power/instances.tsv
	! python3 scripts/power_groups.py $(POWER_DIR)/bad/unparsed --edges /dev/null \
	  > $(POWER_DIR)/bad/unparsed.txt 2>&1
	grep "^FAIL power_groups: line 3 of .*instances.tsv is not understood" $(POWER_DIR)/bad/unparsed.txt \
	  | sed 's/^FAIL/expected failure:/'

# No macro clock pin may see an edge while the block waits for input after a core reset.
IDLE_VERDICT = grep -E '^(ERROR|IDLE)|^pin .* rises [1-9]' $(1)/run.log || tail -5 $(1)/run.log

check-idle-clocks: $(SYNTH_SOURCE)
	status=0; \
	SIM_DIR=$(CHECKS_DIR)/idle_clocks SIM_TOP=idle_clocks_tb SIM_DEFINES="$(POWER_DEFINES)" tools/power_sim.sh \
	  $(POWER_DESIGN) $(IDLE_SOURCES) || status=$$?; \
	$(call IDLE_VERDICT,$(CHECKS_DIR)/idle_clocks); \
	[ $$status -eq 0 ] && grep -q '^IDLE PASS' $(CHECKS_DIR)/idle_clocks/run.log

# Port gates without the lane term clock every write port in the wait, as the bad case's patch shows on a copy.
IDLE_BAD_COPY = $(CHECKS_DIR)/bad/idle_clocks_copy
FAST_SOURCE_DIR := $(dir $(SYNTH_SOURCE))

check-idle-clocks-bad: $(SYNTH_SOURCE)
	rm -rf $(IDLE_BAD_COPY)
	mkdir -p $(IDLE_BAD_COPY)
	cp -r $(FAST_SOURCE_DIR)rtl $(IDLE_BAD_COPY)/
	patch -p1 --fuzz=0 -d $(IDLE_BAD_COPY) < tests/cases/idle_clocks_no_lane_term.patch > $(IDLE_BAD_COPY)/patch.log
	! SIM_DIR=$(CHECKS_DIR)/bad/idle_clocks SIM_TOP=idle_clocks_tb SIM_DEFINES="$(POWER_DEFINES)" tools/power_sim.sh \
	  $(patsubst $(FAST_SOURCE_DIR)%,$(IDLE_BAD_COPY)/%,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_CELLS) $(IDLE_SOURCES)
	grep -o "IDLE FAIL: $$((2 * $(LANES))) of $(MACRO_CLOCK_PINS) macro clock pins .*" $(CHECKS_DIR)/bad/idle_clocks/run.log \
	  | sed 's/^IDLE FAIL/expected failure: idle/'

# The same wait on release 4.0, a figure and no check: its alignment memories run ungated.
idle-clocks-4-0: $(SYNTH_SOURCE)
	SIM_DIR=$(POWER_DIR)/idle_4_0 SIM_TOP=idle_clocks_tb SIM_DEFINES= tools/power_sim.sh \
	  $(POWER_DESIGN) $(IDLE_SOURCES) || true
	grep -q '^pins ' $(POWER_DIR)/idle_4_0/run.log || { tail -5 $(POWER_DIR)/idle_4_0/run.log; exit 1; }
	$(call IDLE_VERDICT,$(POWER_DIR)/idle_4_0)
