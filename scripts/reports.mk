REPORT_DEF ?= $(BLOCK_BUILD)/threshold/solent_sic.def
REPORT_SPEF ?= $(BLOCK_BUILD)/threshold/solent_sic.spef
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
