CHECKS_DIR ?= build/checks
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LIBERTY_CORNERS := SS FF TT

.PHONY: check-liberty check-liberty-bad

# each corner's list, then a session that reads it
check-liberty:
	@mkdir -p $(CHECKS_DIR)
	for corner in $(LIBERTY_CORNERS); do \
	  python3 scripts/liberty_list.py --check $$corner || exit 1; \
	  CASE=listed CORNER=$$corner $(OPENROAD) -no_init -threads 4 -exit tests/cases/liberty_session_case.tcl \
	    > $(CHECKS_DIR)/liberty_$$corner.log 2>&1 || { grep -E "^(liberty|Error)" $(CHECKS_DIR)/liberty_$$corner.log; exit 1; }; \
	  grep "^liberty: " $(CHECKS_DIR)/liberty_$$corner.log; \
	done

check-liberty-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! python3 scripts/liberty_list.py --check tests/cases/liberty_two_versions.txt > $(CHECKS_DIR)/bad/liberty_two_versions.txt
	grep -q "^FAIL liberty: [A-Za-z0-9_]* is defined in asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz and in asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz" \
	  $(CHECKS_DIR)/bad/liberty_two_versions.txt
	sed -n 's/^FAIL/expected failure:/p' $(CHECKS_DIR)/bad/liberty_two_versions.txt
	! python3 scripts/liberty_list.py --check tests/cases/liberty_missing_file.txt > $(CHECKS_DIR)/bad/liberty_missing_file.txt
	grep -q "^FAIL liberty: asap7sc7p5t_SIMPLE_RVT_SS_nldm_250407.lib.gz of tests/cases/liberty_missing_file.txt is missing" \
	  $(CHECKS_DIR)/bad/liberty_missing_file.txt
	sed -n 's/^FAIL/expected failure:/p' $(CHECKS_DIR)/bad/liberty_missing_file.txt
	! python3 scripts/liberty_list.py --check tests/cases/liberty_unparsed.txt > $(CHECKS_DIR)/bad/liberty_unparsed.txt
	grep -q "^FAIL liberty: line 5 of tests/cases/liberty_unparsed.txt is not understood" $(CHECKS_DIR)/bad/liberty_unparsed.txt
	sed -n 's/^FAIL/expected failure:/p' $(CHECKS_DIR)/bad/liberty_unparsed.txt
	! CASE=missing CORNER=SS tclsh tests/cases/liberty_session_case.tcl > $(CHECKS_DIR)/bad/liberty_missing_file_tcl.txt 2>&1
	grep -q "^liberty: asap7sc7p5t_SIMPLE_RVT_SS_nldm_250407.lib.gz of tests/cases/liberty_missing_file.txt is missing" \
	  $(CHECKS_DIR)/bad/liberty_missing_file_tcl.txt
	sed -n '1s/^liberty:/expected failure: liberty:/p' $(CHECKS_DIR)/bad/liberty_missing_file_tcl.txt
	! CASE=extra CORNER=SS $(OPENROAD) -no_init -threads 4 -exit tests/cases/liberty_session_case.tcl \
	  > $(CHECKS_DIR)/bad/liberty_extra.txt 2>&1
	grep -q "liberty: .*/asap7sc7p5t_DFFHQNV2X_RVT_SS_nldm_FAKE.lib is loaded, and the list of SS does not name it" \
	  $(CHECKS_DIR)/bad/liberty_extra.txt
	sed -n 's/^Error: .* liberty:/expected failure: liberty:/p' $(CHECKS_DIR)/bad/liberty_extra.txt
	! CASE=lacking CORNER=SS $(OPENROAD) -no_init -threads 4 -exit tests/cases/liberty_session_case.tcl \
	  > $(CHECKS_DIR)/bad/liberty_lacking.txt 2>&1
	grep -q "liberty: asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz of the list of SS is not loaded" $(CHECKS_DIR)/bad/liberty_lacking.txt
	sed -n 's/^Error: .* liberty:/expected failure: liberty:/p' $(CHECKS_DIR)/bad/liberty_lacking.txt
	! CASE=twice CORNER=FF $(OPENROAD) -no_init -threads 4 -exit tests/cases/liberty_session_case.tcl \
	  > $(CHECKS_DIR)/bad/liberty_twice.txt 2>&1
	grep -q "^liberty: SS for STA corner ss, 18 files as listed" $(CHECKS_DIR)/bad/liberty_twice.txt
	grep -q "liberty: [A-Za-z0-9_]* is defined in asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz and in .*_250407.lib.gz for STA corner ff" \
	  $(CHECKS_DIR)/bad/liberty_twice.txt
	sed -n 's/^Error: .* liberty:/expected failure: liberty:/p' $(CHECKS_DIR)/bad/liberty_twice.txt
