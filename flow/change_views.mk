# A second make builds the views of a block's metal-only change with the rules of the base's views, pointed at
# the changed layout and its sign-off run. It goes on past a failed comparison, so that every result is shown,
# and fails at the end. The change is release 3.1's clip flag unless the block's changes name another.
CHANGE_BUILD ?= $(CLIP_BUILD)
CHANGE_MAPPING ?= $(BLOCK_DIR)/clip_flag.tcl
CHANGE_SIGNOFF ?= build/signoff/$(BLOCK)_clip_flag
CHANGE_VIEWS ?= clip-flag-views
BASE_LAYOUT := $(BLOCK_BUILD)/stream_reset/solent_sic
BASE_VIEWS := $(BLOCK_BUILD)/views
CLIP_LAYOUT := $(CHANGE_BUILD)/eco/solent_sic
CLIP_VIEWS := $(CHANGE_BUILD)/views
CLIP_COMPARE := $(CLIP_VIEWS)/compare
SAME_NAMES := --same $(BASE_LAYOUT) $(CLIP_LAYOUT) --same $(BASE_VIEWS) $(CLIP_VIEWS)

# comparisons with the base's views, and their bad copies
SAME_VIEWS := lef pins sdc_func sdc_shift chains
CLIP_COMPARISONS := $(foreach view,$(SAME_VIEWS),$(CLIP_COMPARE)/$(view).txt) \
  $(foreach view,$(LIB_VIEWS),$(CLIP_COMPARE)/liberty_$(view).txt) $(CLIP_COMPARE)/spares.txt \
  $(CLIP_COMPARE)/reference_func.txt $(CLIP_COMPARE)/reference_shift.txt
CLIP_BAD := $(foreach view,$(SAME_VIEWS),$(CLIP_COMPARE)/bad/$(view).txt) $(CLIP_COMPARE)/bad/liberty.txt \
  $(CLIP_COMPARE)/bad/spares.txt $(CLIP_COMPARE)/bad/reference.txt

.PHONY: $(CHANGE_VIEWS) $(CHANGE_VIEWS)-compare

$(CHANGE_VIEWS): $(VIEW_TARGETS)
	$(MAKE) --no-print-directory -k BLOCK=$(BLOCK) VIEWS_LAYOUT=$(CLIP_LAYOUT) VIEWS_SIGNOFF=$(CHANGE_SIGNOFF) \
	  VIEWS_DIR=$(CLIP_VIEWS) $(VIEW_TARGETS) $(CHANGE_VIEWS)-compare

$(CHANGE_VIEWS)-compare: $(CLIP_BAD) $(CLIP_COMPARISONS)
	@cat $(CLIP_BAD)
	@grep -h "^PASS" $(CLIP_COMPARISONS)

# The abstract, pin table, constraints and chain list must be those of the base. The spare flops that the
# change takes keep their places in their chains, so the chain list is the base's too. A copy of the base's
# view with one item moved must fail the comparison, and show that item. The abstract's pins are compared
# in any order, since the changed layout, read back from DEF, holds its supply pins first.
define same_view
$(CLIP_COMPARE)/$(1).txt: scripts/compare_views.py $(BASE_VIEWS)/$(2) $(CLIP_VIEWS)/$(2)
	@mkdir -p $$(@D)
	python3 scripts/compare_views.py --check same_$(1) $(4) $(SAME_NAMES) $(BASE_VIEWS)/$(2) $(CLIP_VIEWS)/$(2) | tee $$@

$(CLIP_COMPARE)/bad/$(1).txt: scripts/compare_views.py tests/cases/view_moved.py $(BASE_VIEWS)/$(2)
	@mkdir -p $$(@D)
	python3 tests/cases/view_moved.py $(3) $(BASE_VIEWS)/$(2) $$(@D)/$(1).moved > $$(@D)/$(1).log
	! python3 scripts/compare_views.py --check same_$(1) $(4) $(BASE_VIEWS)/$(2) $$(@D)/$(1).moved > $$(@D)/$(1).compare.log
	[ $$$$(grep -c "^FAIL" $$(@D)/$(1).compare.log) -eq 1 ]
	grep -qF -- "$$$$(tail -1 $$(@D)/$(1).log)" $$(@D)/$(1).compare.log
	sed -n 's/^FAIL/expected failure:/p' $$(@D)/$(1).compare.log | tee $$@
endef
$(eval $(call same_view,lef,lef/solent_sic.lef,lef,--lef))
$(eval $(call same_view,pins,pins/solent_sic.pins.txt,pins))
$(eval $(call same_view,sdc_func,sdc/solent_sic.func.sdc,sdc,--commands --reference-free))
$(eval $(call same_view,sdc_shift,sdc/solent_sic.shift.sdc,sdc,--commands --reference-free))
$(eval $(call same_view,chains,netlist/scan_chains.txt,chains))

# the port timing of each view against the base's, with every arc that moves
$(CLIP_COMPARE)/liberty_%.txt: scripts/compare_liberty.py $(BASE_VIEWS)/lib/%/model.tsv $(CLIP_VIEWS)/lib/%/model.tsv
	@mkdir -p $(@D)
	python3 scripts/compare_liberty.py --view $* --against base --moved --block $(BASE_VIEWS)/lib/$*/model.tsv \
	  --model $(CLIP_VIEWS)/lib/$*/model.tsv | tee $@

# one arc of a lone cell moved by 30 ps must fail, and be listed
$(CLIP_COMPARE)/bad/liberty.txt: scripts/compare_liberty.py tests/cases/liberty_arc_case.tsv tests/cases/liberty_arc_moved.tsv
	@mkdir -p $(@D)
	! python3 scripts/compare_liberty.py --view case --against base --moved --block tests/cases/liberty_arc_case.tsv \
	  --model tests/cases/liberty_arc_moved.tsv > $(@D)/liberty.log
	[ $$(grep -c "^FAIL" $(@D)/liberty.log) -eq 1 ]
	grep -q "^moved rst_n .* setup .* -30.00$$" $(@D)/liberty.log
	sed -n 's/^FAIL/expected failure:/p' $(@D)/liberty.log | tee $@

# the modules and cells that the change's mapping connects, and no other
$(CLIP_COMPARE)/spares.txt: scripts/compare_spare_maps.py $(BASE_VIEWS)/spares/solent_sic.spares.txt \
  $(CLIP_VIEWS)/spares/solent_sic.spares.txt $(CHANGE_MAPPING)
	@mkdir -p $(@D)
	python3 $^ | tee $@

# the change's map with one more cell taken must fail
$(CLIP_COMPARE)/bad/spares.txt: scripts/compare_spare_maps.py tests/cases/view_moved.py \
  $(BASE_VIEWS)/spares/solent_sic.spares.txt $(CLIP_VIEWS)/spares/solent_sic.spares.txt $(CHANGE_MAPPING)
	@mkdir -p $(@D)
	python3 tests/cases/view_moved.py spares $(CLIP_VIEWS)/spares/solent_sic.spares.txt $(@D)/spares.moved > $(@D)/spares.log
	! python3 scripts/compare_spare_maps.py $(BASE_VIEWS)/spares/solent_sic.spares.txt $(@D)/spares.moved \
	  $(CHANGE_MAPPING) > $(@D)/spares.compare.log
	[ $$(grep -c "^FAIL" $(@D)/spares.compare.log) -eq 1 ]
	grep -q "^FAIL spare_map_change: $$(tail -1 $(@D)/spares.log) is taken in the change" $(@D)/spares.compare.log
	sed -n 's/^FAIL/expected failure:/p' $(@D)/spares.compare.log | tee $@

# The change is handed the base's constraints. Their reference register of each clock must serve on the
# changed layout, standing within 0.5 ps of the distance from the mean at which the changed layout's own
# choice stands, at every corner. A margin below zero must fail.
REFERENCE_RUN = DEF=$(CLIP_LAYOUT).def SPEF=$(CLIP_VIEWS)/spef/solent_sic.spef SDC=$(CONSTRAINTS_DIR)/$(1).sdc \
  BASE_SDC=$(BASE_VIEWS)/sdc/solent_sic.$(1).sdc $(OPENROAD) -no_init -threads 4 -exit scripts/reference_arrival.tcl

$(CLIP_COMPARE)/reference_%.txt: scripts/reference_arrival.tcl $(BASE_VIEWS)/sdc/solent_sic.%.sdc $(CLIP_VIEWS)/spef/solent_sic.spef
	@mkdir -p $(@D)
	$(call REFERENCE_RUN,$*) > $(@D)/reference_$*.log 2>&1 || { grep -E "^(FAIL|Error)" $(@D)/reference_$*.log; exit 1; }
	grep "^PASS reference_arrival" $(@D)/reference_$*.log | tee $@

$(CLIP_COMPARE)/bad/reference.txt: scripts/reference_arrival.tcl $(BASE_VIEWS)/sdc/solent_sic.shift.sdc $(CLIP_VIEWS)/spef/solent_sic.spef
	@mkdir -p $(@D)
	! MARGIN=-0.01 $(call REFERENCE_RUN,shift) > $(@D)/reference.log 2>&1
	grep -q "^FAIL reference_arrival: clk at " $(@D)/reference.log
	sed -n 's/^FAIL/expected failure:/p' $(@D)/reference.log | tee $@
