THRESHOLD_INPUTS := flow/corners.tcl flow/threshold.tcl $(BLOCK_SETUP) $(EXTRACTION_INPUTS) $(BLOCK_DIR)/threshold.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) $(BLOCK_BUILD)/eco/inputs.sha256
THRESHOLD_CASE_DIR := $(BLOCK_BUILD)/threshold_case

.PHONY: threshold threshold-case

$(BLOCK_BUILD)/threshold/inputs.sha256: FORCE | $(BLOCK_BUILD)/eco/solent_sic.odb
	$(call layout_stamp,$(THRESHOLD_INPUTS))

$(BLOCK_BUILD)/threshold/solent_sic.odb: $(BLOCK_BUILD)/threshold/inputs.sha256
	$(call router_stage,flow/threshold.tcl)

$(BLOCK_BUILD)/threshold/solent_sic.def $(BLOCK_BUILD)/threshold/solent_sic.v $(BLOCK_BUILD)/threshold/solent_sic.spef: $(BLOCK_BUILD)/threshold/solent_sic.odb ;

threshold: $(BLOCK_BUILD)/threshold/solent_sic.odb

# The guard on a small routed case: the buffer's swap takes its transition past the limit, and the inverter's
# swap to R takes its path below a fixed floor, which L keeps, while the clock buffer is never tried. A floor
# above the slack and constraints that the case misses must then fail the stage.
threshold-case:
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	rm -rf $(THRESHOLD_CASE_DIR)
	mkdir -p $(THRESHOLD_CASE_DIR)
	OUT=$(THRESHOLD_CASE_DIR) $(PNR) -exit tests/cases/threshold_case.tcl > $(THRESHOLD_CASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(THRESHOLD_CASE_DIR)/build.log; exit 1; }
	BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) START_DB=$(THRESHOLD_CASE_DIR)/threshold_case.odb OUT=$(THRESHOLD_CASE_DIR)/guard SDC=tests/cases/threshold_case.sdc \
	  FLOOR=21 $(PNR) -exit flow/threshold.tcl > $(THRESHOLD_CASE_DIR)/guard.log 2>&1 \
	  || { tail -20 $(THRESHOLD_CASE_DIR)/guard.log; exit 1; }
	grep "^drive BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R .* undone transition" $(THRESHOLD_CASE_DIR)/guard/swaps.txt
	grep "^path_middle INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R .* undone floor" $(THRESHOLD_CASE_DIR)/guard/swaps.txt
	grep "^path_middle INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_L slack [0-9.]*$$" $(THRESHOLD_CASE_DIR)/guard/swaps.txt
	! grep "^clock_root " $(THRESHOLD_CASE_DIR)/guard/swaps.txt
	! BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) START_DB=$(THRESHOLD_CASE_DIR)/threshold_case.odb OUT=$(THRESHOLD_CASE_DIR)/bad SDC=tests/cases/threshold_case_bad.sdc \
	  FLOOR=40 $(PNR) -exit flow/threshold.tcl > $(THRESHOLD_CASE_DIR)/bad.log 2>&1
	grep -o "limits violated.*below the floor.*hold fails.*" $(THRESHOLD_CASE_DIR)/bad.log | sed 's/^/expected failure: /'
