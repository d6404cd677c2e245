VIEWS_LAYOUT ?= $(BLOCK_BUILD)/stream_reset/solent_sic
VIEWS_SIGNOFF ?= build/signoff/$(BLOCK)
VIEWS_DIR ?= $(BLOCK_BUILD)/views
LEF_DIR := $(VIEWS_DIR)/lef
LIB_DIR := $(VIEWS_DIR)/lib
LEF_SCRATCH := $(VIEWS_DIR)/tmp_lef
OPENROAD ?= openroad
STA ?= sta

KIT_LEF := $(PLATFORM_DIR)/lef
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46,$(KIT_LEF)/$(macro).lef)

.PHONY: lef liberty FORCE
FORCE:

# the routed database is read by path and never made from here, so that no layout stage can start
define routed_layout
	@for file in $(addprefix $(VIEWS_LAYOUT),$(1)); do \
	  [ -f $$file ] || { echo "no routed layout: $$file is missing" >&2; exit 1; }; \
	done
endef

lef: $(LEF_DIR)/compare_bad.txt $(LEF_DIR)/compare.txt
	@cat $(LEF_DIR)/compare_bad.txt
	@grep -h "^compare_lef" $(LEF_DIR)/compare.txt

# abstract
$(LEF_DIR)/inputs.stamp: FORCE
	$(call routed_layout,.odb)
	$(call content_stamp,flow/abstract.tcl $(VIEWS_LAYOUT).odb)

$(LEF_DIR)/solent_sic.lef: $(LEF_DIR)/inputs.stamp
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@mkdir -p $(LEF_SCRATCH)
	LAYOUT=$(VIEWS_LAYOUT).odb RAW_LEF=$(LEF_SCRATCH)/raw.lef LEF=$@ $(PNR) -exit flow/abstract.tcl \
	  > $(LEF_DIR)/abstract.log 2>&1 || { rm -f $@; tail -20 $(LEF_DIR)/abstract.log; exit 1; }
	@grep "^abstract:" $(LEF_DIR)/abstract.log

# the kit's technology LEF has its OVERLAP layer commented out, so a second pass reads a run-time copy with
# that layer in, to see the outline as well
$(LEF_SCRATCH)/tech_overlap.lef: $(TECH_LEF)
	@mkdir -p $(@D)
	sed 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)$$/\1/' $< > $@
	grep -q "^  TYPE OVERLAP ;" $@

# read back with every pin against the routed DEF
$(LEF_DIR)/compare.stamp: FORCE | $(LEF_DIR)/solent_sic.lef
	$(call routed_layout,.def)
	$(call content_stamp,scripts/compare_lef.tcl $(LEF_DIR)/solent_sic.lef $(VIEWS_LAYOUT).def $(TECH_LEF))

$(LEF_DIR)/compare.txt: $(LEF_DIR)/compare.stamp $(LEF_SCRATCH)/tech_overlap.lef
	LEFS="$(TECH_LEF) $(CELL_LEFS)" ABSTRACT=$(LEF_DIR)/solent_sic.lef DEF=$(VIEWS_LAYOUT).def \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/compare_lef.tcl > $(LEF_DIR)/compare_kit.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|Error|compare_lef)" $(LEF_DIR)/compare_kit.log; exit 1; }
	LEFS="$(LEF_SCRATCH)/tech_overlap.lef $(CELL_LEFS)" ABSTRACT=$(LEF_DIR)/solent_sic.lef DEF=$(VIEWS_LAYOUT).def \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/compare_lef.tcl > $(LEF_DIR)/compare_overlap.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|Error|compare_lef)" $(LEF_DIR)/compare_overlap.log; exit 1; }
	grep -hE "^(PASS|outline|compare_lef)" $(LEF_DIR)/compare_kit.log $(LEF_DIR)/compare_overlap.log | tee $@

# a pin moved by one pitch, and a pin on the wrong layer, must each fail the comparison alone
LEF_CASES := tests/cases/abstract_case.def tests/cases/abstract_pin_moved.lef tests/cases/abstract_pin_layer.lef

$(LEF_DIR)/compare_bad.txt: scripts/compare_lef.tcl $(LEF_CASES)
	@mkdir -p $(@D)
	! LEFS=$(TECH_LEF) ABSTRACT=tests/cases/abstract_pin_moved.lef DEF=tests/cases/abstract_case.def \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/compare_lef.tcl > $(LEF_DIR)/bad_moved.log 2>&1
	! LEFS=$(TECH_LEF) ABSTRACT=tests/cases/abstract_pin_layer.lef DEF=tests/cases/abstract_case.def \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/compare_lef.tcl > $(LEF_DIR)/bad_layer.log 2>&1
	grep -q '^FAIL pins: s_axis_txref_tdata\[0\] is M4 at (8.016 10.680)' $(LEF_DIR)/bad_moved.log
	grep -q '^FAIL pins: m_axis_rxout_tdata\[0\] is M5 at' $(LEF_DIR)/bad_layer.log
	[ $$(cat $(LEF_DIR)/bad_moved.log $(LEF_DIR)/bad_layer.log | grep -c "^FAIL") -eq 2 ]
	sed -n 's/^FAIL/expected failure:/p' $(LEF_DIR)/bad_moved.log $(LEF_DIR)/bad_layer.log | tee $@

# timing views
LIB_VIEWS := func_ss func_tt func_ff shift_ss
LIB_CELLS := $(LIB_DIR)/cells
SEQ_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)
LIB_CELL_COPIES := $(addprefix $(LIB_CELLS)/,$(notdir $(SEQ_LIBS)))
SDC_HELPER := /opt/signoff/sdc.tcl
MODEL_INPUTS = flow/timing_model.tcl build/grade/grade.sdc $(SDC_HELPER) $(LIB_CELL_COPIES) $(VIEWS_LAYOUT).odb \
  $(VIEWS_LAYOUT).spef
BLOCK_INPUTS = scripts/compare_liberty.tcl flow/timing_model.tcl build/grade/grade.sdc $(SDC_HELPER) $(LIB_CELL_COPIES) \
  $(VIEWS_LAYOUT).def $(VIEWS_LAYOUT).spef

liberty: $(LIB_DIR)/bad/compare.txt $(foreach view,$(LIB_VIEWS),$(LIB_DIR)/$(view)/compare.txt)
	@cat $(LIB_DIR)/bad/compare.txt
	@grep -h "^PASS liberty" $(foreach view,$(LIB_VIEWS),$(LIB_DIR)/$(view)/compare.txt)

# the clock gate's CLK to GCLK arc without its condition
$(LIB_CELLS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	! cmp -s $< $@

# a view's constraints are those of its mode without the port drivers, since a driver on the clock port
# would count its delay into every arc of the view
$(LIB_DIR)/%.sdc: $(CONSTRAINTS_DIR)/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q "set_driving_cell" $@

# view name, mode, corner
define liberty_view
$(LIB_DIR)/$(1)/model.stamp: FORCE | $(LIB_DIR)/$(2).sdc $(LIB_CELL_COPIES)
	$$(call routed_layout,.odb .spef)
	$$(call content_stamp,$(LIB_DIR)/$(2).sdc $(MODEL_INPUTS),$(1))

$(LIB_DIR)/solent_sic_$(1).lib: $(LIB_DIR)/$(1)/model.stamp
	$$(if $(PNR),,$$(error PNR, the router's command, is not set))
	CORNER=$(3) CELL_LIBS=$(LIB_CELLS) LAYOUT=$(VIEWS_LAYOUT).odb SPEF=$(VIEWS_LAYOUT).spef SDC=$(LIB_DIR)/$(2).sdc \
	  LIBRARY=solent_sic_$(1) LIBERTY=$$@ $(PNR) -exit flow/timing_model.tcl > $(LIB_DIR)/solent_sic_$(1).log 2>&1 \
	  || { rm -f $$@; tail -20 $(LIB_DIR)/solent_sic_$(1).log; exit 1; }

# the block's own port paths, under its sign-off constraints and on the bare clocks
$(LIB_DIR)/$(1)/block.stamp: FORCE | $(LIB_CELL_COPIES)
	$$(call routed_layout,.def .spef)
	$$(call content_stamp,$(CONSTRAINTS_DIR)/$(2).sdc $(BLOCK_INPUTS),$(1))

$(LIB_DIR)/$(1)/signoff.tsv $(LIB_DIR)/$(1)/signoff.sdc $(LIB_DIR)/$(1)/arcs.tsv &: $(LIB_DIR)/$(1)/block.stamp
	STEP=signoff OUT=$(LIB_DIR)/$(1) CORNER=$(3) CELL_LIBS=$(LIB_CELLS) LAYOUT=$(VIEWS_LAYOUT).def \
	  SPEF=$(VIEWS_LAYOUT).spef SDC=$(CONSTRAINTS_DIR)/$(2).sdc $(OPENROAD) -no_init -threads 4 -exit scripts/compare_liberty.tcl \
	  > $(LIB_DIR)/$(1)/signoff.log 2>&1 || { tail -20 $(LIB_DIR)/$(1)/signoff.log; exit 1; }
	STEP=arcs OUT=$(LIB_DIR)/$(1) CORNER=$(3) CELL_LIBS=$(LIB_CELLS) LAYOUT=$(VIEWS_LAYOUT).def \
	  SPEF=$(VIEWS_LAYOUT).spef $(OPENROAD) -no_init -threads 4 -exit scripts/compare_liberty.tcl \
	  > $(LIB_DIR)/$(1)/arcs.log 2>&1 || { tail -20 $(LIB_DIR)/$(1)/arcs.log; exit 1; }

# the view read back as a lone cell
$(LIB_DIR)/$(1)/replay.stamp: FORCE | $(LIB_DIR)/solent_sic_$(1).lib $(LIB_DIR)/$(1)/arcs.tsv
	$$(call content_stamp,scripts/compare_liberty.tcl $(LIB_DIR)/solent_sic_$(1).lib $$(@D)/signoff.sdc $$(@D)/signoff.tsv,$(1))

$(LIB_DIR)/$(1)/model.tsv: $(LIB_DIR)/$(1)/replay.stamp
	STEP=model OUT=$(LIB_DIR)/$(1) CORNER=$(3) CELL=solent_sic LIBERTY=$(LIB_DIR)/solent_sic_$(1).lib \
	  SETTINGS=$(LIB_DIR)/$(1)/signoff.sdc PORTS=$(LIB_DIR)/$(1)/signoff.tsv \
	  $(STA) -no_init -threads 4 -exit scripts/compare_liberty.tcl > $(LIB_DIR)/$(1)/model.log 2>&1 \
	  || { tail -20 $(LIB_DIR)/$(1)/model.log; exit 1; }

# agreement with the block and with the sign-off run of the same layout
$(LIB_DIR)/$(1)/compare.stamp: FORCE | $(LIB_DIR)/$(1)/model.tsv
	$$(call content_stamp,scripts/compare_liberty.py $$(@D)/*.tsv $$(wildcard $(VIEWS_SIGNOFF)/report.json $$(SIGNOFF_TIMING)/sta.tsv),$(1))

$(LIB_DIR)/$(1)/compare.stamp $(LIB_DIR)/$(1)/compare.txt: SIGNOFF_TIMING := $(VIEWS_SIGNOFF)/timing/$(2)/$(3)
$(LIB_DIR)/$(1)/compare.txt: $(LIB_DIR)/$(1)/compare.stamp
	python3 scripts/compare_liberty.py --view $(1) --block $(LIB_DIR)/$(1)/arcs.tsv --model $(LIB_DIR)/$(1)/model.tsv \
	  --signoff-block $(LIB_DIR)/$(1)/signoff.tsv --signoff $$(SIGNOFF_TIMING) \
	  --signoff-report $(VIEWS_SIGNOFF)/report.json --layout $(VIEWS_LAYOUT).def | tee $$@
endef

corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(lastword $(subst _, ,$(1))))))
$(foreach view,$(LIB_VIEWS),$(eval $(call liberty_view,$(view),$(firstword $(subst _, ,$(view))),$(call corner_name,$(view)))))

# one setup arc changed by 25 ps in a lone cell must fail against the paths that it was taken from
LIB_CASES := tests/cases/liberty_arc_changed.lib tests/cases/liberty_arc_case.tsv tests/cases/liberty_arc_case.sdc

$(LIB_DIR)/bad/compare.txt: scripts/compare_liberty.tcl scripts/compare_liberty.py $(LIB_CASES)
	@mkdir -p $(@D)
	STEP=model OUT=$(@D) CORNER=SS CELL=arc_case LIBERTY=tests/cases/liberty_arc_changed.lib \
	  SETTINGS=tests/cases/liberty_arc_case.sdc PORTS=tests/cases/liberty_arc_case.tsv \
	  $(STA) -no_init -threads 4 -exit scripts/compare_liberty.tcl > $(@D)/model.log 2>&1 \
	  || { tail -20 $(@D)/model.log; exit 1; }
	! python3 scripts/compare_liberty.py --view case --block tests/cases/liberty_arc_case.tsv \
	  --model $(@D)/model.tsv > $(@D)/compare.log
	grep -q "^FAIL liberty case: reset, scan setup promises 2[0-9.]* ps more" $(@D)/compare.log
	[ $$(grep -c "^FAIL" $(@D)/compare.log) -eq 1 ]
	sed -n 's/^FAIL/expected failure:/p' $(@D)/compare.log | tee $@
