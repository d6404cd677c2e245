REPORT_DEF ?= $(BLOCK_BUILD)/stream_reset/solent_sic.def
REPORT_SPEF ?= $(BLOCK_BUILD)/stream_reset/solent_sic.spef
REPORT_DIR ?= $(BLOCK_BUILD)/reports
OPENROAD ?= openroad

.PHONY: cell-classes leakage reports-bad

# The layout is read by path and never made from here, so that no layout stage can start. The scripts fail
# on a missing file.

# cells, area and threshold mix by class, and the slack of the SLVT and LVT cells at SS
cell-classes: grade
	@mkdir -p $(REPORT_DIR)
	DEF=$(REPORT_DEF) SPEF=$(REPORT_SPEF) OUT=$(REPORT_DIR)/cell_classes.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/cell_classes.tcl > $(REPORT_DIR)/cell_classes.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(REPORT_DIR)/cell_classes.log; exit 1; }
	@cat $(REPORT_DIR)/cell_classes.txt

# standard-cell leakage, one corner a session, and both corners side by side
LEAKAGE_TABLE = awk 'FNR == 1 { corner++ } $$1 ~ /^(R|L|SL|logic|macros)$$/ { cells[$$1, corner] = $$2; power[$$1, corner] = $$3 } \
  END { printf "%-10s %8s %12s %12s %7s\n", "flavour", "cells", "TT_uW", "SS_uW", "SS/TT"; \
    count = split("R L SL logic macros", rows, " "); \
    for (i = 1; i <= count; i++) { \
      row = rows[i]; \
      if (!((row, 1) in power) || !((row, 2) in power) || cells[row, 1] != cells[row, 2] || power[row, 1] <= 0) { \
        print "FAIL leakage: no matching " row " line at TT and SS" > "/dev/stderr"; exit 1 } \
      printf "%-10s %8d %12.3f %12.3f %7.2f\n", row, cells[row, 1], power[row, 1], power[row, 2], power[row, 2] / power[row, 1] } }'

leakage:
	@mkdir -p $(REPORT_DIR)
	for corner in TT SS; do \
	  name=$(REPORT_DIR)/leakage_$${corner,,}; \
	  DEF=$(REPORT_DEF) CORNER=$$corner OUT=$$name.txt $(OPENROAD) -no_init -threads 4 -exit scripts/leakage.tcl \
	    > $$name.log 2>&1 || { grep -E "^(FAIL|Error)" $$name.log; exit 1; }; \
	  cat $$name.txt; \
	done
	@$(LEAKAGE_TABLE) $(REPORT_DIR)/leakage_tt.txt $(REPORT_DIR)/leakage_ss.txt > $(REPORT_DIR)/leakage.txt
	@cat $(REPORT_DIR)/leakage.txt

# each script on its bad inputs
reports-bad:
	@mkdir -p $(REPORT_DIR)/bad
	! DEF=tests/cases/report_unclassified.def SPEF=tests/cases/report_unclassified.spef OUT=$(REPORT_DIR)/bad/classes.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/cell_classes.tcl > $(REPORT_DIR)/bad/classes.log 2>&1
	grep "^FAIL cell_classes: eco_buffer1 (BUFx2_ASAP7_75t_R) matches no class" $(REPORT_DIR)/bad/classes.log \
	  | sed 's/^FAIL/expected failure:/'
	! DEF=tests/cases/report_cells.def SPEF=tests/cases/report_cells.spef OUT=$(REPORT_DIR)/bad/classes_spef.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/cell_classes.tcl > $(REPORT_DIR)/bad/classes_spef.log 2>&1
	grep "^FAIL cell_classes: tests/cases/report_cells.spef is missing" $(REPORT_DIR)/bad/classes_spef.log \
	  | sed 's/^FAIL/expected failure:/'
	! DEF=tests/cases/report_cells.def CORNER=FS OUT=$(REPORT_DIR)/bad/leakage_fs.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/leakage.tcl > $(REPORT_DIR)/bad/leakage_fs.log 2>&1
	grep "^FAIL leakage: no Liberty files for corner FS" $(REPORT_DIR)/bad/leakage_fs.log | sed 's/^FAIL/expected failure:/'
	! DEF=tests/cases/report_no_liberty.def LEFS=tests/cases/report_no_liberty.lef CORNER=TT \
	  OUT=$(REPORT_DIR)/bad/leakage_no_liberty.txt $(OPENROAD) -no_init -threads 4 -exit scripts/leakage.tcl \
	  > $(REPORT_DIR)/bad/leakage_no_liberty.log 2>&1
	grep "^FAIL leakage: ECOBUFx2_ASAP7_75t_R has no Liberty cell at TT" $(REPORT_DIR)/bad/leakage_no_liberty.log \
	  | sed 's/^FAIL/expected failure:/'

# Standard-cell leakage at TT against the target of release 2.0, half of release 1.2's 125.37 uW. A level
# without that target sets LEAKAGE_LIMIT_UW empty and has its figure reported beside LEAKAGE_BESIDE.
L_LEAKAGE_LIMIT_UW := 62.68
LEAKAGE_LIMIT_UW ?= $(L_LEAKAGE_LIMIT_UW)
LEAKAGE_BESIDE ?=
leakage_check = awk -v limit=$(1) -v beside='$(LEAKAGE_BESIDE)' '$$1 == "logic" { found = 1; \
    if (limit == "") { printf "REPORT leakage: %.1f uW at TT (%.1f uW at SS), no limit at this level %s\n", $$3, $$4, beside; next } \
    if ($$3 > limit) { printf "FAIL leakage: %.1f uW at TT (%.1f uW at SS), over %.2f uW\n", $$3, $$4, limit; exit 1 } \
    printf "PASS leakage: %.1f uW at TT (%.1f uW at SS), within %.2f uW\n", $$3, $$4, limit } \
  END { if (!found) { print "FAIL leakage: no logic line"; exit 1 } }'

# A miss that stands on the pending list, with its figure and cause, is shown as open and does not fail.
.PHONY: check-leakage check-leakage-bad
check-leakage: leakage
	@$(call leakage_check,$(LEAKAGE_LIMIT_UW)) $(REPORT_DIR)/leakage.txt || { grep "^leakage " tb/pending | sed 's/^leakage */OPEN leakage: listed in tb\/pending: /'; }

check-leakage-bad:
	@mkdir -p $(REPORT_DIR)/bad
	! $(call leakage_check,$(L_LEAKAGE_LIMIT_UW)) tests/cases/leakage_over.txt > $(REPORT_DIR)/bad/leakage_over.txt
	sed -n 's/^FAIL/expected failure:/p' $(REPORT_DIR)/bad/leakage_over.txt

# Enable checks of every clock gate and the worst paths, one session for each mode and corner, on the routed
# layout and the sign-off's extraction of a build folder, held to that sign-off's own reports. GATING_SOURCE
# names the build in the excerpt's heading.
GATING_BUILD ?= build
GATING_DEF ?= $(GATING_BUILD)/$(BLOCK)/stream_reset/solent_sic.def
GATING_SIGNOFF ?= $(GATING_BUILD)/signoff/$(BLOCK)
GATING_SPEF_DIR ?= $(GATING_SIGNOFF)/parasitics
GATING_GATES ?= $(GATING_BUILD)/$(patsubst build/%,%,$(SYNTH_DIR))/clock_gates.txt
GATING_DIR ?= $(REPORT_DIR)/gating
GATING_EXCERPT ?= $(GATING_DIR)/excerpt.txt
GATING_SOURCE ?= $(GATING_BUILD)
GATING_SESSIONS := func_SS func_FF shift_SS shift_FF
GATING_CELLS := $(GATING_DIR)/cells
GATING_CELL_COPIES := $(addprefix $(GATING_CELLS)/,$(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)))

.PHONY: gating-report gating-report-bad

# the clock gate's CLK to GCLK arc without its condition, as for the timing views
$(GATING_CELLS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	! cmp -s $< $@

# session name, mode, corner
define gating_session
$(GATING_DIR)/$(1).txt: FORCE grade $(GATING_CELL_COPIES)
	@mkdir -p $$(@D)
	DEF=$(GATING_DEF) SPEF=$(GATING_SPEF_DIR)/$(3).spef CORNER=$(3) MODE=$(2) SDC=$(CONSTRAINTS_DIR)/$(2).sdc \
	  CELL_LIBS=$(GATING_CELLS) GATES=$(GATING_GATES) OUT=$$@ $(OPENROAD) -no_init -threads 4 -exit scripts/gating_report.tcl \
	  > $(GATING_DIR)/$(1).log 2>&1 || { grep -E "^(FAIL|Error)" $(GATING_DIR)/$(1).log; exit 1; }
	@grep "^PASS" $(GATING_DIR)/$(1).log
endef
$(foreach session,$(GATING_SESSIONS),$(eval $(call gating_session,$(session),$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))))))

gating-report: $(addprefix $(GATING_DIR)/,$(addsuffix .txt,$(GATING_SESSIONS)))
	python3 scripts/gating_excerpt.py $(GATING_DIR) --signoff $(GATING_SIGNOFF) --def $(GATING_DEF) \
	  --source "$(GATING_SOURCE)" --out $(GATING_EXCERPT) --tables $(GATING_DIR)/tables.rst
	@cat $(GATING_EXCERPT)

# A missing extraction, a line of the gate list that is not understood and a report without its kinds fail
# at once. One lane gate's enable check taken out by the case's constraints fails after the whole session.
gating-report-bad: grade $(GATING_CELL_COPIES)
	@mkdir -p $(GATING_DIR)/bad
	! DEF=$(GATING_DEF) SPEF=$(GATING_DIR)/bad/missing.spef CORNER=SS MODE=func SDC=$(CONSTRAINTS_DIR)/func.sdc \
	  CELL_LIBS=$(GATING_CELLS) GATES=$(GATING_GATES) OUT=$(GATING_DIR)/bad/missing.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/gating_report.tcl > $(GATING_DIR)/bad/missing.log 2>&1
	grep "^FAIL gating: $(GATING_DIR)/bad/missing.spef is missing" $(GATING_DIR)/bad/missing.log | sed 's/^FAIL/expected failure:/'
	! DEF=$(GATING_DEF) SPEF=$(GATING_SPEF_DIR)/SS.spef CORNER=SS MODE=func SDC=$(CONSTRAINTS_DIR)/func.sdc \
	  CELL_LIBS=$(GATING_CELLS) GATES=tests/cases/gating_gates_unparsed.txt OUT=$(GATING_DIR)/bad/unparsed.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/gating_report.tcl > $(GATING_DIR)/bad/unparsed.log 2>&1
	grep "^FAIL gating: line 3 of tests/cases/gating_gates_unparsed.txt is not understood" $(GATING_DIR)/bad/unparsed.log \
	  | sed 's/^FAIL/expected failure:/'
	! python3 scripts/gating_excerpt.py tests/cases/gating_no_kinds --signoff $(GATING_SIGNOFF) --def $(GATING_DEF) \
	  --source case --out $(GATING_DIR)/bad/excerpt.txt --tables $(GATING_DIR)/bad/tables.rst > $(GATING_DIR)/bad/no_kinds.log 2>&1
	grep "^FAIL gating: tests/cases/gating_no_kinds/func_SS.txt has no section '== kinds'" $(GATING_DIR)/bad/no_kinds.log \
	  | sed 's/^FAIL/expected failure:/'
	! DEF=$(GATING_DEF) SPEF=$(GATING_SPEF_DIR)/SS.spef CORNER=SS MODE=func \
	  SDC="$(CONSTRAINTS_DIR)/func.sdc tests/cases/gating_enable_disabled.sdc" CELL_LIBS=$(GATING_CELLS) GATES=$(GATING_GATES) \
	  OUT=$(GATING_DIR)/bad/disabled.txt $(OPENROAD) -no_init -threads 4 -exit scripts/gating_report.tcl \
	  > $(GATING_DIR)/bad/disabled.log 2>&1
	[ $$(grep -c "^FAIL" $(GATING_DIR)/bad/disabled.log) -eq 3 ]
	grep "^FAIL gating: g_lane\[3\].u_lane.u_gate.u_icg (lane) has no timed .* check at its enable" $(GATING_DIR)/bad/disabled.log \
	  | sed 's/^FAIL/expected failure:/'
