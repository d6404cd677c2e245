# The views read the routed database by path and never start a stage, so a missing layout fails its stamp.
HANDOFF_DEF ?= $(VIEWS_LAYOUT).def
HANDOFF_RUN ?= $(VIEWS_SIGNOFF)
HANDOFF_MODES := func shift
STITCHED_CHAINS ?= $(BLOCK_BUILD)/place/scan_chains.txt
OPENROAD ?= openroad
VIEWS_KIT := $(GRADE_KIT) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
SPEF_VIEW := $(VIEWS_DIR)/spef/solent_sic.spef
SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/sdc/solent_sic.$(mode).sdc)
TIMING_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/reports/timing_$(mode).rpt)
IR_RUN_FILES := $(HANDOFF_RUN)/report.json $(HANDOFF_RUN)/power/instances.tsv \
  $(foreach net,VDD VSS,$(HANDOFF_RUN)/ir/$(net).log $(HANDOFF_RUN)/ir/$(net).voltage.csv) $(HANDOFF_RUN)/ir/VDD.tcl

# run an OpenROAD script, keeping its log and showing its verdict or its last lines on failure
define handoff_openroad
	@mkdir -p $(dir $(2))
	$(1) $(OPENROAD) -no_init -threads 4 -exit $(3) > $(2) 2>&1 || { grep -E "^(FAIL|Error)" $(2) || tail -20 $(2); exit 1; }
endef

.PHONY: netlists spef sdc pin-table spare-map reports handoff-bad

netlists: $(VIEWS_DIR)/netlist/scan_chains.txt $(VIEWS_DIR)/netlist/bad/scan_chains.txt
spef: $(SPEF_VIEW)
sdc: $(SDC_VIEWS)
pin-table: $(VIEWS_DIR)/pins/solent_sic.pins.txt
spare-map: $(VIEWS_DIR)/spares/solent_sic.spares.txt
reports: $(VIEWS_DIR)/reports/excerpts.rst
handoff-bad: $(VIEWS_DIR)/netlist/bad/scan_chains.txt $(VIEWS_DIR)/reports/bad/ir.txt $(VIEWS_DIR)/bad/spef.txt \
  $(VIEWS_DIR)/bad/sdc.txt $(VIEWS_DIR)/bad/pins.txt $(VIEWS_DIR)/bad/pin_assignment.txt $(VIEWS_DIR)/bad/spares.txt

# netlists as routed and the scan chains traced through them
$(VIEWS_DIR)/netlist/inputs.stamp: FORCE
	$(call content_stamp,flow/handoff_netlists.tcl scripts/scan_chains.tcl $(HANDOFF_DEF) $(STITCHED_CHAINS))

$(VIEWS_DIR)/netlist/solent_sic.v $(VIEWS_DIR)/netlist/solent_sic.physical.v $(VIEWS_DIR)/netlist/scan_chains.txt &: \
  $(VIEWS_DIR)/netlist/inputs.stamp
	$(call handoff_openroad,DEF=$(HANDOFF_DEF) OUT=$(VIEWS_DIR)/netlist,$(VIEWS_DIR)/netlist/netlists.log,flow/handoff_netlists.tcl)
	$(call handoff_openroad,DEF=$(HANDOFF_DEF) STITCHED=$(STITCHED_CHAINS) OUT=$(VIEWS_DIR)/netlist/scan_chains.txt,$(VIEWS_DIR)/netlist/scan_chains.log,scripts/scan_chains.tcl)
	@grep -h "^netlists:" $(VIEWS_DIR)/netlist/netlists.log
	@grep -h "^PASS" $(VIEWS_DIR)/netlist/scan_chains.log

# a chain list that the stitch reversed must fail the comparison
$(VIEWS_DIR)/netlist/bad/scan_chains.txt: scripts/scan_chains.tcl tests/cases/clock_tree_case.def tests/cases/scan_chains_reversed.txt
	@mkdir -p $(@D)
	! DEF=tests/cases/clock_tree_case.def STITCHED=tests/cases/scan_chains_reversed.txt OUT=$(@D)/traced.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/scan_chains.tcl > $@ 2>&1
	grep -q "^FAIL scan_chains: chain 1: first is flop24 in the trace and flop47" $@
	sed -n 's/^FAIL scan_chains/expected failure: scan_chains/p' $@

# parasitics of the one RC corner that the kit defines
$(VIEWS_DIR)/spef/inputs.stamp: FORCE
	$(call content_stamp,flow/handoff_spef.tcl $(HANDOFF_DEF) $(VIEWS_KIT))

$(SPEF_VIEW): $(VIEWS_DIR)/spef/inputs.stamp
	$(call handoff_openroad,DEF=$(HANDOFF_DEF) OUT=$@,$(VIEWS_DIR)/spef/spef.log,flow/handoff_spef.tcl)
	@grep -h "^PASS" $(VIEWS_DIR)/spef/spef.log

# extraction rules of two RC corners, and a layout without wires, must each stop the extraction
$(VIEWS_DIR)/bad/spef.txt: flow/handoff_spef.tcl tests/cases/handoff_two_rc_corners.rules tests/cases/clock_tree_case.def \
  tests/cases/abstract_case.def
	@mkdir -p $(@D)
	! RC_RULES=tests/cases/handoff_two_rc_corners.rules DEF=tests/cases/clock_tree_case.def OUT=$(@D)/two_rc_corners.spef \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_spef.tcl > $@ 2>&1
	grep -q "^FAIL spef: tests/cases/handoff_two_rc_corners.rules holds 2 RC corners" $@
	! DEF=tests/cases/abstract_case.def OUT=$(@D)/no_wires.spef \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_spef.tcl >> $@ 2>&1
	grep -q "^FAIL spef: no parasitics written" $@
	sed -n 's/^FAIL spef/expected failure: spef/p' $@

# each mode flat, as the timer holds it with the grade set-up
$(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/sdc/$(mode).stamp): $(VIEWS_DIR)/sdc/%.stamp: build/grade/grade.sdc $(SPEF_VIEW) FORCE
	$(call content_stamp,flow/handoff_sdc.tcl $(CONSTRAINTS_DIR)/$*.sdc build/grade/grade.sdc /opt/signoff/sdc.tcl $(HANDOFF_DEF) \
	  $(SPEF_VIEW) $(VIEWS_KIT))

$(SDC_VIEWS): $(VIEWS_DIR)/sdc/solent_sic.%.sdc: $(VIEWS_DIR)/sdc/%.stamp
	$(call handoff_openroad,MODE=$* DEF=$(HANDOFF_DEF) SPEF=$(SPEF_VIEW) OUT=$@,$(VIEWS_DIR)/sdc/$*.log,flow/handoff_sdc.tcl)
	@grep -h "^PASS" $(VIEWS_DIR)/sdc/$*.log

# clock groups, which the timer writes over three lines, must stop the regroup
$(VIEWS_DIR)/bad/clock_groups.spef: flow/handoff_spef.tcl tests/cases/handoff_clock_groups.def
	$(call handoff_openroad,DEF=tests/cases/handoff_clock_groups.def OUT=$@,$(@D)/clock_groups_spef.log,flow/handoff_spef.tcl)

$(VIEWS_DIR)/bad/sdc.txt: flow/handoff_sdc.tcl tests/cases/handoff_clock_groups.sdc tests/cases/handoff_clock_groups.def \
  $(VIEWS_DIR)/bad/clock_groups.spef
	@mkdir -p $(@D)
	! MODE=func SDC=tests/cases/handoff_clock_groups.sdc DEF=tests/cases/handoff_clock_groups.def \
	  SPEF=$(VIEWS_DIR)/bad/clock_groups.spef OUT=$(@D)/clock_groups.sdc \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_sdc.tcl > $@ 2>&1
	grep -q "^FAIL sdc: the arranged file lacks 'set_clock_groups -name unrelated -asynchronous " $@
	sed -n 's/^FAIL sdc/expected failure: sdc/p' $@

# every port's edge, offset and layer, with the notch pins held to the written order and every port to the assignment
$(VIEWS_DIR)/pins/inputs.stamp: FORCE
	$(call content_stamp,flow/handoff_pins.tcl scripts/check_floorplan.tcl $(BLOCK_DIR)/txref_pins.txt $(BLOCK_DIR)/pin_assignment.txt \
	  scripts/compare_pin_table.py $(HANDOFF_DEF))

$(VIEWS_DIR)/pins/solent_sic.pins.txt: $(VIEWS_DIR)/pins/inputs.stamp
	$(call handoff_openroad,DEF=$(HANDOFF_DEF) CHECKS="pins pin_order" TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt,$(VIEWS_DIR)/pins/check_floorplan.log,scripts/check_floorplan.tcl)
	@grep -h "^PASS" $(VIEWS_DIR)/pins/check_floorplan.log
	$(call handoff_openroad,DEF=$(HANDOFF_DEF) OUT=$@,$(VIEWS_DIR)/pins/pins.log,flow/handoff_pins.tcl)
	@grep -h "^PASS" $(VIEWS_DIR)/pins/pins.log
	python3 scripts/compare_pin_table.py $@ $(BLOCK_DIR)/pin_assignment.txt

# a port 48 nm inside the south edge must stop the pin table
$(VIEWS_DIR)/bad/pins.txt: flow/handoff_pins.tcl tests/cases/handoff_pin_off_edge.def
	@mkdir -p $(@D)
	! DEF=tests/cases/handoff_pin_off_edge.def OUT=$(@D)/pin_off_edge.pins.txt \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_pins.tcl > $@ 2>&1
	grep -q "^FAIL pin_table: s_axil_rdata\[0\] lies on no edge of the outline" $@
	sed -n 's/^FAIL pin_table/expected failure: pin_table/p' $@

# a table with one port 48 nm from its assigned offset must fail the comparison
$(VIEWS_DIR)/bad/pin_assignment.txt: scripts/compare_pin_table.py flow/solent_sic/pin_assignment.txt tests/cases/pin_table_moved.txt
	@mkdir -p $(@D)
	! python3 scripts/compare_pin_table.py tests/cases/pin_table_moved.txt flow/solent_sic/pin_assignment.txt > $@ 2>&1
	[ $$(grep -c "^FAIL" $@) -eq 1 ]
	grep -q "^FAIL pin_table_assignment: s_axil_wdata\[12\] offset 52.620 um assigned, 52.668 um in the table" $@
	sed -n 's/^FAIL pin_table_assignment/expected failure: pin_table_assignment/p' $@

# each spare module's place, domain and clock leaf, every module with the same cells
$(VIEWS_DIR)/spares/inputs.stamp: FORCE
	$(call content_stamp,scripts/spare_map.tcl $(HANDOFF_DEF))

$(VIEWS_DIR)/spares/solent_sic.spares.txt: $(VIEWS_DIR)/spares/inputs.stamp
	$(call handoff_openroad,DEF=$(HANDOFF_DEF) OUT=$@,$(VIEWS_DIR)/spares/spares.log,scripts/spare_map.tcl)
	@grep -h "^PASS" $(VIEWS_DIR)/spares/spares.log

# a layout without spares must stop the map
$(VIEWS_DIR)/bad/spares.txt: scripts/spare_map.tcl tests/cases/clock_tree_case.def
	@mkdir -p $(@D)
	! DEF=tests/cases/clock_tree_case.def OUT=$(@D)/spares_map.txt $(OPENROAD) -no_init -exit scripts/spare_map.tcl > $@ 2>&1
	grep -q "^FAIL spare_map: tests/cases/clock_tree_case.def holds no spare cell" $@
	sed -n 's/^FAIL spare_map/expected failure: spare_map/p' $@

# timing of each mode at every corner
$(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/reports/timing_$(mode).stamp): $(VIEWS_DIR)/reports/timing_%.stamp: \
  build/grade/grade.sdc $(SPEF_VIEW) FORCE
	$(call content_stamp,flow/handoff_timing.tcl $(CONSTRAINTS_DIR)/$*.sdc build/grade/grade.sdc /opt/signoff/sdc.tcl \
	  $(HANDOFF_DEF) $(SPEF_VIEW) $(VIEWS_KIT))

$(TIMING_REPORTS): $(VIEWS_DIR)/reports/timing_%.rpt: $(VIEWS_DIR)/reports/timing_%.stamp
	$(call handoff_openroad,MODE=$* DEF=$(HANDOFF_DEF) SPEF=$(SPEF_VIEW) OUT=$@,$(VIEWS_DIR)/reports/timing_$*.log,flow/handoff_timing.tcl)
	@grep -h "^timing" $(VIEWS_DIR)/reports/timing_$*.log

# Clock-pin transition at SS, TT and FF. The report keeps the check's verdict, and fails only where the
# check did not reach a verdict at every corner.
$(VIEWS_DIR)/reports/clock_slew.stamp: build/grade/grade.sdc $(SPEF_VIEW) FORCE
	$(call content_stamp,scripts/check_clock_slew.tcl $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS_DIR)/$(mode).sdc) \
	  build/grade/grade.sdc /opt/signoff/sdc.tcl $(HANDOFF_DEF) $(SPEF_VIEW) $(VIEWS_KIT))

$(VIEWS_DIR)/reports/clock_slew.rpt: $(VIEWS_DIR)/reports/clock_slew.stamp
	for mode in $(HANDOFF_MODES); do \
	  DEF=$(HANDOFF_DEF) SPEF=$(SPEF_VIEW) SDC=$(CONSTRAINTS_DIR)/$$mode.sdc MODE=$$mode OUT=$(@D) \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/check_clock_slew.tcl > $(@D)/clock_slew_$$mode.log 2>&1 || true; \
	  [ $$(grep -cE "^(PASS|FAIL) clock_slew: $$mode (ss|tt|ff)," $(@D)/clock_slew_$$mode.log) -eq 3 ] \
	    || { tail -20 $(@D)/clock_slew_$$mode.log; exit 1; }; \
	done
	{ echo "clock-pin transition at every pin of both trees of $(HANDOFF_DEF) with $(SPEF_VIEW)"; \
	  for mode in $(HANDOFF_MODES); do \
	    echo; grep -hE "^(check_clock_slew|PASS|FAIL)" $(@D)/clock_slew_$$mode.log; \
	    echo "pins over the limit:"; if [ -s $(@D)/clock_slew_$$mode.txt ]; then sed 's/^/  /' $(@D)/clock_slew_$$mode.txt; \
	    else echo "  none"; fi; \
	  done; } > $@
	@grep -hE "^(PASS|FAIL)" $@

# routed length of every trunk net by layer; where the share misses, the check stops first and the report keeps its verdict
$(VIEWS_DIR)/reports/clock_trunks.stamp: FORCE
	$(call content_stamp,scripts/trunk_report.tcl scripts/check_clock_trunk.tcl $(HANDOFF_DEF))

$(VIEWS_DIR)/reports/clock_trunks.rpt: $(VIEWS_DIR)/reports/clock_trunks.stamp
	DEF=$(HANDOFF_DEF) CLOCKS="clk s_axil_aclk" OUT=$@ $(OPENROAD) -no_init -threads 4 -exit scripts/trunk_report.tcl \
	  > $(@D)/clock_trunks.log 2>&1 || { grep -q "^FAIL clock_trunk: .* below" $(@D)/clock_trunks.log || { tail -20 $(@D)/clock_trunks.log; exit 1; }; \
	  grep -hE "^(check_clock_trunk|FAIL)" $(@D)/clock_trunks.log > $@; }
	@grep -hE "^(PASS|FAIL)" $(@D)/clock_trunks.log

# static IR drop of the sign-off run on this layout
$(VIEWS_DIR)/reports/ir.stamp: FORCE
	$(call content_stamp,scripts/ir_report.tcl signoff/$(BLOCK).limits.toml $(HANDOFF_DEF) $(IR_RUN_FILES))

$(VIEWS_DIR)/reports/ir.rpt: $(VIEWS_DIR)/reports/ir.stamp $(VIEWS_DIR)/reports/bad/ir.txt
	tclsh scripts/ir_report.tcl $(HANDOFF_RUN) signoff/$(BLOCK).limits.toml $(HANDOFF_DEF) $@

# a run that judged another layout must fail the report
$(VIEWS_DIR)/reports/bad/ir.txt: scripts/ir_report.tcl tests/cases/ir_run_other_layout/report.json tests/cases/clock_tree_case.def
	@mkdir -p $(@D)
	! tclsh scripts/ir_report.tcl tests/cases/ir_run_other_layout signoff/solent_sic.limits.toml tests/cases/clock_tree_case.def \
	  $(@D)/ir.rpt > $@ 2>&1
	grep -q "^FAIL ir_report: the sign-off run in tests/cases/ir_run_other_layout judged" $@
	sed -n 's/^FAIL ir_report/expected failure: ir_report/p' $@

# short excerpts for the documents
$(VIEWS_DIR)/reports/excerpts.rst: scripts/report_excerpts.tcl $(TIMING_REPORTS) $(VIEWS_DIR)/reports/clock_slew.rpt \
  $(VIEWS_DIR)/reports/clock_trunks.rpt $(VIEWS_DIR)/reports/ir.rpt
	tclsh scripts/report_excerpts.tcl $(HANDOFF_DEF) $(HANDOFF_RUN) $(@D) $@
