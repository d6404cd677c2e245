OWN_CHECKS := check-scan-shift check-xcheck check-clock-slew check-clock-trunk check-vt-mix check-grade check-latency \
  check-floorplan check-pin-assignment check-leakage check-liberty $(BLOCK_CHECKS)
OWN_CHECKS_BAD := $(addsuffix -bad,$(OWN_CHECKS)) worst-paths-bad reports-bad gating-report-bad threshold-case $(BLOCK_CHECKS_BAD)
CHECKS_DIR := $(BLOCK_BUILD)/checks
OPENROAD ?= openroad
STA ?= sta

# the last layout of the flow, routed where it exists; the checks only read it, so they never start a stage
CHECK_STAGE ?= $(firstword $(foreach stage,stream_reset threshold eco route place,$(if $(wildcard $(BLOCK_BUILD)/$(stage)/solent_sic.def),$(stage))) place)
CHECK_DEF ?= $(BLOCK_BUILD)/$(CHECK_STAGE)/solent_sic.def
CHECK_NETLIST ?= $(BLOCK_BUILD)/$(CHECK_STAGE)/solent_sic.v
CHECK_SPEF ?= $(wildcard $(BLOCK_BUILD)/$(CHECK_STAGE)/solent_sic.spef)
CHECK_MODES := func shift
BENCH_LOG ?= $(BENCH_DIR)/test=gaps.log
XCHECK_DESIGN ?= design.json
XCHECK_NETLIST ?=

.PHONY: own-checks own-checks-bad worst-paths check-placement $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# every check and every bad input, carrying on past a failure
own-checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS) $(OWN_CHECKS_BAD)

own-checks-bad:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS_BAD)

# scan shift through every chain, four-state
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	@echo "scan shift on $(CHECK_NETLIST)"
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift,solent_sic) | tee $(CHECKS_DIR)/scan_shift.txt

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! $(call scan_shift,tests/cases/clock_tree_case.v,$(CHECKS_DIR)/bad/scan_shift,clock_tree_case) \
	  > $(CHECKS_DIR)/bad/scan_shift.txt 2>&1
	grep -q "^chain 1: .* [1-9][0-9]* wrong" $(CHECKS_DIR)/bad/scan_shift.txt
	grep -m 1 "^chain 1: .* flops" $(CHECKS_DIR)/bad/scan_shift.txt | sed 's/^/expected failure: scan shift /'
	! $(call scan_shift,tests/cases/scan_enable_open.v,$(CHECKS_DIR)/bad/scan_shift_open,scan_enable_open) \
	  > $(CHECKS_DIR)/bad/scan_shift_open.txt 2>&1
	grep -q "^chain 1: .* [1-9][0-9]* unknown" $(CHECKS_DIR)/bad/scan_shift_open.txt
	grep -m 1 "^chain 1: bit .* as x" $(CHECKS_DIR)/bad/scan_shift_open.txt | sed 's/^/expected failure: scan shift /'
	grep -m 1 "^chain 1: .* flops" $(CHECKS_DIR)/bad/scan_shift_open.txt | sed 's/^/expected failure: scan shift /'

# no control output unknown after reset, four-state, on the RTL or on a netlist
check-xcheck:
	XCHECK_DIR=$(CHECKS_DIR)/xcheck XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_NETLIST=$(XCHECK_NETLIST) \
	  XCHECK_MODELS=$(BENCH_MODEL_DIR) tools/xcheck.sh

check-xcheck-bad:
	! XCHECK_DIR=$(CHECKS_DIR)/bad/xcheck tools/xcheck.sh $$(cat tests/cases/xcheck_no_register_reset.args) \
	  > $(CHECKS_DIR)/bad/xcheck.txt 2>&1
	grep -m 1 "^unknown control output" $(CHECKS_DIR)/bad/xcheck.txt | sed 's/^/expected failure: /'

# clock-path transition at every corner and mode
check-clock-slew: grade
	@mkdir -p $(CHECKS_DIR)
	status=0; for mode in $(CHECK_MODES); do \
	  DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=$(CONSTRAINTS_DIR)/$$mode.sdc MODE=$$mode OUT=$(CHECKS_DIR) \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/check_clock_slew.tcl > $(CHECKS_DIR)/clock_slew_$$mode.log 2>&1 || status=1; \
	  grep -E "^(check_clock_slew|PASS|FAIL|Error)" $(CHECKS_DIR)/clock_slew_$$mode.log; \
	done; exit $$status

check-clock-slew-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! DEF=tests/cases/clock_tree_case.def SDC=tests/cases/clock_tree_case.sdc MODE=case OUT=$(CHECKS_DIR)/bad \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/check_clock_slew.tcl > $(CHECKS_DIR)/bad/clock_slew.txt 2>&1
	grep "^FAIL clock_slew: case ss" $(CHECKS_DIR)/bad/clock_slew.txt | sed 's/^FAIL/expected failure:/'

# the placement checks on a later layout
check-placement:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(CHECK_DEF) CHECKS="$(PLACE_CHECKS)" TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/check_placement.log 2>&1 || { grep -E "^(check_floorplan|FAIL|Error)" $(CHECKS_DIR)/check_placement.log; exit 1; }
	grep -E "^(check_floorplan|PASS)" $(CHECKS_DIR)/check_placement.log

# clock trunks on M6 and M7
check-clock-trunk:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(CHECK_DEF) CLOCKS="clk s_axil_aclk" $(OPENROAD) -no_init -exit scripts/check_clock_trunk.tcl \
	  > $(CHECKS_DIR)/clock_trunk.log 2>&1 || { grep -E "^(check_clock_trunk|FAIL|Error)" $(CHECKS_DIR)/clock_trunk.log; exit 1; }
	grep -E "^(check_clock_trunk|PASS)" $(CHECKS_DIR)/clock_trunk.log

check-clock-trunk-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! DEF=tests/cases/clock_tree_case.def CLOCKS=clk $(OPENROAD) -no_init -exit scripts/check_clock_trunk.tcl \
	  > $(CHECKS_DIR)/bad/clock_trunk.txt 2>&1
	grep "^FAIL clock_trunk" $(CHECKS_DIR)/bad/clock_trunk.txt | sed 's/^FAIL/expected failure:/'

# every port at its place in the pin assignment
check-pin-assignment:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(CHECK_DEF) ASSIGNMENT=$(BLOCK_DIR)/pin_assignment.txt $(OPENROAD) -no_init -exit scripts/check_pin_assignment.tcl \
	  > $(CHECKS_DIR)/pin_assignment.log 2>&1 || { grep -E "^(check_pin_assignment|FAIL|Error)" $(CHECKS_DIR)/pin_assignment.log; exit 1; }
	grep -E "^(check_pin_assignment|PASS)" $(CHECKS_DIR)/pin_assignment.log

check-pin-assignment-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! DEF=tests/cases/pin_assignment_moved.def ASSIGNMENT=flow/solent_sic/pin_assignment.txt \
	  $(OPENROAD) -no_init -exit scripts/check_pin_assignment.tcl > $(CHECKS_DIR)/bad/pin_assignment.txt 2>&1
	[ $$(grep -c "^FAIL" $(CHECKS_DIR)/bad/pin_assignment.txt) -eq 3 ]
	grep "^FAIL pin_assignment: s_axil_wdata\[12\] offset 52.620 um assigned, 52.668 um found" \
	  $(CHECKS_DIR)/bad/pin_assignment.txt | sed 's/^FAIL/expected failure:/'
	[ $$(grep -c "^FAIL pin_assignment: M[45] has no track grid in tests/cases/pin_assignment_moved.def" \
	  $(CHECKS_DIR)/bad/pin_assignment.txt) -eq 2 ]
	grep "^FAIL pin_assignment: M[45] has no track grid" \
	  $(CHECKS_DIR)/bad/pin_assignment.txt | sed 's/^FAIL/expected failure:/'
	! DEF=tests/cases/pin_off_track.def ASSIGNMENT=tests/cases/pin_off_track_assignment.txt \
	  $(OPENROAD) -no_init -exit scripts/check_pin_assignment.tcl > $(CHECKS_DIR)/bad/pin_off_track.txt 2>&1
	[ $$(grep -c "^FAIL" $(CHECKS_DIR)/bad/pin_off_track.txt) -eq 1 ]
	grep "^FAIL pin_assignment: m_axis_rxout_tdata\[12\] on M4 off its track at y 59.448 um, nearest track at y 59.436 um" \
	  $(CHECKS_DIR)/bad/pin_off_track.txt | sed 's/^FAIL/expected failure:/'
	! DEF=tests/cases/clock_tree_case.def ASSIGNMENT=flow/solent_sic/pin_assignment.txt \
	  $(OPENROAD) -no_init -exit scripts/check_pin_assignment.tcl > $(CHECKS_DIR)/bad/pin_assignment_no_notch.txt 2>&1
	grep "^FAIL pin_assignment: the outline of tests/cases/clock_tree_case.def has no notch" \
	  $(CHECKS_DIR)/bad/pin_assignment_no_notch.txt | sed 's/^FAIL/expected failure:/'
	! DEF=tests/cases/pin_assignment_moved.def ASSIGNMENT=flow/solent_sic/txref_pins.txt \
	  $(OPENROAD) -no_init -exit scripts/check_pin_assignment.tcl > $(CHECKS_DIR)/bad/pin_assignment_unparsed.txt 2>&1
	grep -m 1 "^FAIL pin_assignment: line [0-9]* of flow/solent_sic/txref_pins.txt is not understood" \
	  $(CHECKS_DIR)/bad/pin_assignment_unparsed.txt | sed 's/^FAIL/expected failure:/'

# masks that a metal-only change cuts again, layer by layer against the released GDS
BASE_GDS ?= $(BLOCK_BUILD)/gds/solent_sic.gds
CHANGE_GDS ?= $(CLIP_BUILD)/gds/solent_sic.gds
ALLOWED_MASKS ?= M2 M3 M4 V1 V2 V3

.PHONY: check-masks check-masks-bad

check-masks:
	@mkdir -p $(CHECKS_DIR)
	klayout -zz -r scripts/compare_masks.py -rd base=$(BASE_GDS) -rd change=$(CHANGE_GDS) -rd allowed="$(ALLOWED_MASKS)" \
	  > $(CHECKS_DIR)/masks.log 2>&1 || { grep -E "^(compare_masks|masks|FAIL|ERROR)" $(CHECKS_DIR)/masks.log; exit 1; }
	grep -E "^(compare_masks|masks|PASS)" $(CHECKS_DIR)/masks.log

# The copy with a moved M5 shape is written at test time and deleted after use, since no GDS is kept.
check-masks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	klayout -zz -r tests/cases/gds_m5_moved.py -rd gds=$(BASE_GDS) -rd moved=$(CHECKS_DIR)/bad/m5_moved.gds \
	  > $(CHECKS_DIR)/bad/m5_moved.log 2>&1 || { cat $(CHECKS_DIR)/bad/m5_moved.log; exit 1; }
	! klayout -zz -r scripts/compare_masks.py -rd base=$(BASE_GDS) -rd change=$(CHECKS_DIR)/bad/m5_moved.gds \
	  -rd allowed="$(ALLOWED_MASKS)" > $(CHECKS_DIR)/bad/masks.txt 2>&1
	rm -f $(CHECKS_DIR)/bad/m5_moved.gds
	grep -q "^masks that differ: 1 (M5)$$" $(CHECKS_DIR)/bad/masks.txt
	[ $$(grep -c "^FAIL" $(CHECKS_DIR)/bad/masks.txt) -eq 1 ]
	grep "^FAIL compare_masks: M5 differs from the base and is not an allowed mask" \
	  $(CHECKS_DIR)/bad/masks.txt | sed 's/^FAIL/expected failure:/'
	! klayout -zz -r scripts/compare_masks.py -rd base=$(BASE_GDS) -rd change=$(CHECKS_DIR)/bad/missing.gds \
	  -rd allowed="$(ALLOWED_MASKS)" > $(CHECKS_DIR)/bad/masks_missing.txt 2>&1
	grep "^FAIL compare_masks: .*missing.gds cannot be read" \
	  $(CHECKS_DIR)/bad/masks_missing.txt | sed 's/^FAIL/expected failure:/'

# share of SLVT instances
check-vt-mix:
	python3 scripts/check_vt_mix.py $(CHECK_DEF)

check-vt-mix-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! python3 scripts/check_vt_mix.py tests/cases/clock_tree_case.def > $(CHECKS_DIR)/bad/vt_mix.txt 2>&1
	sed 's/^FAIL/expected failure:/' $(CHECKS_DIR)/bad/vt_mix.txt

# the grade set-up as the timer holds it, in each mode
check-grade: grade
	@mkdir -p $(CHECKS_DIR)
	status=0; for mode in $(CHECK_MODES); do \
	  mkdir -p $(CHECKS_DIR)/grade_$$mode; \
	  NETLIST=$(CHECK_NETLIST) TOP=solent_sic SDC=$(CONSTRAINTS_DIR)/$$mode.sdc MODE=$$mode OUT=$(CHECKS_DIR)/grade_$$mode \
	    $(STA) -no_init -exit scripts/check_grade.tcl > $(CHECKS_DIR)/grade_$$mode.log 2>&1 || status=1; \
	  grep -E "^(derate|transition|clock|PASS|FAIL|Error)" $(CHECKS_DIR)/grade_$$mode.log; \
	done; exit $$status

check-grade-bad:
	@mkdir -p $(CHECKS_DIR)/bad/grade
	! NETLIST=tests/cases/clock_tree_case.v TOP=clock_tree_case SDC=tests/cases/grade_loose.sdc MODE=loose \
	  OUT=$(CHECKS_DIR)/bad/grade $(STA) -no_init -exit scripts/check_grade.tcl > $(CHECKS_DIR)/bad/grade.txt 2>&1
	grep "^FAIL grade" $(CHECKS_DIR)/bad/grade.txt | sed 's/^FAIL/expected failure:/'

# idle latencies of the testbench against the interface's table
$(BENCH_LOG):
	$(MAKE) --no-print-directory bench

check-latency: $(BENCH_LOG)
	python3 scripts/check_latency.py "$(BENCH_LOG)" doc/interface.rst

check-latency-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! python3 scripts/check_latency.py tests/cases/latency_late.log doc/interface.rst > $(CHECKS_DIR)/bad/latency.txt 2>&1
	sed 's/^FAIL/expected failure:/' $(CHECKS_DIR)/bad/latency.txt

# worst paths of the last whole sign-off run, for the run record
SIGNOFF_RUN ?= build/signoff/$(BLOCK)

worst-paths:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/worst_paths.py $(SIGNOFF_RUN) > $(CHECKS_DIR)/worst_paths.rst
	@echo "wrote $(CHECKS_DIR)/worst_paths.rst from $(SIGNOFF_RUN)"

worst-paths-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! python3 scripts/worst_paths.py tests/cases/worst_paths_no_register_clock > $(CHECKS_DIR)/bad/worst_paths.txt 2>&1
	grep "^worst_paths: .*no path group s_axil_aclk" $(CHECKS_DIR)/bad/worst_paths.txt | sed 's/^/expected failure: /'
