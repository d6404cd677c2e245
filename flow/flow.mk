LAYOUT_NETLIST ?= build/synth/solent_sic.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_GRADE ?= build/grade/grade.sdc
ROUTE_HOOK ?= tools/trunk_routing.tcl
ECO_HOOK ?= tools/eco_repair.tcl
OPENROAD ?= openroad

# every stage reads the block's own settings beside the shared stage scripts
BLOCK_SETUP := flow/block.tcl $(BLOCK_DIR)/setup.tcl
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/place_pins.tcl $(BLOCK_SETUP) $(BLOCK_DIR)/floorplan.tcl \
  $(wildcard $(BLOCK_DIR)/*.txt) flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GRADE)
PLACE_INPUTS := flow/setup.tcl flow/place.tcl $(BLOCK_SETUP) flow/spares.tcl flow/spare_rules.tcl flow/scan_stitch.tcl \
  $(LAYOUT_SDC) $(LAYOUT_GRADE) $(BLOCK_BUILD)/floorplan/inputs.sha256
CTS_INPUTS := flow/corners.tcl flow/clock.tcl $(BLOCK_SETUP) $(BLOCK_DIR)/clock.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) \
  build/grade/clock_trunk.tcl $(BLOCK_BUILD)/place/inputs.sha256
ROUTE_INPUTS := flow/corners.tcl flow/route.tcl $(BLOCK_SETUP) $(EXTRACTION_INPUTS) $(ROUTE_HOOK) $(LAYOUT_SDC) \
  $(LAYOUT_GRADE) $(BLOCK_BUILD)/cts/inputs.sha256
ECO_INPUTS := flow/corners.tcl flow/eco.tcl $(BLOCK_SETUP) $(EXTRACTION_INPUTS) $(ECO_HOOK) $(BLOCK_DIR)/eco.tcl \
  $(BLOCK_DIR)/threshold.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) $(BLOCK_BUILD)/route/inputs.sha256
MEND_INPUTS := flow/corners.tcl flow/stream_reset.tcl $(BLOCK_SETUP) $(EXTRACTION_INPUTS) $(LAYOUT_SDC) $(LAYOUT_GRADE) \
  $(BLOCK_BUILD)/threshold/inputs.sha256
GDS_INPUTS := flow/gds.py $(BLOCK_BUILD)/stream_reset/inputs.sha256
CHECK_INPUTS := scripts/check_floorplan.tcl $(wildcard flow/*.tcl $(BLOCK_DIR)/*) \
  $(BLOCK_BUILD)/floorplan/inputs.sha256 $(BLOCK_BUILD)/place/inputs.sha256


# a stage runs again only when the content of its inputs changes
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# run a stage script in the router, with any further settings in $(2), keeping its log and dropping a
# half-written database
define router_stage
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@echo "$(PNR) -exit $(1)"
	@$(2) BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) $(PNR) -exit $(1) \
	  > $(basename $@).log 2>&1 \
	  || (rm -f $@; tail -20 $(basename $@).log; exit 1)
endef

# stream a routed DEF, keeping the kit's cells as instances and the fake macros empty
define stream_gds
	DESIGN=solent_sic DEF=$(1) GDS=$@ klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 \
	  || (rm -f $@; tail -20 $(@D)/gds.log; exit 1)
endef

# a picture of a layout without its supply grid
define layout_picture
	@mkdir -p $(@D)
	DEF=$(1) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
endef

.PHONY: floorplan place picture check-floorplan check-floorplan-bad cts route eco stream-reset gds layout routed-picture FORCE

floorplan: $(BLOCK_BUILD)/floorplan/solent_sic.odb
place: $(BLOCK_BUILD)/place/solent_sic.odb
picture: $(BLOCK_BUILD)/place/solent_sic.png
check-floorplan: $(BLOCK_BUILD)/place/check_floorplan_bad.txt $(BLOCK_BUILD)/place/check_floorplan.txt
check-floorplan-bad: $(BLOCK_BUILD)/place/check_floorplan_bad.txt

$(BLOCK_BUILD)/floorplan/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GRADE) FORCE
	$(call layout_stamp,$(FLOORPLAN_INPUTS))

$(BLOCK_BUILD)/floorplan/solent_sic.odb: $(BLOCK_BUILD)/floorplan/inputs.sha256
	$(call router_stage,flow/floorplan.tcl)

$(BLOCK_BUILD)/place/inputs.sha256: FORCE | $(BLOCK_BUILD)/floorplan/solent_sic.odb
	$(call layout_stamp,$(PLACE_INPUTS))

$(BLOCK_BUILD)/place/solent_sic.odb: $(BLOCK_BUILD)/place/inputs.sha256
	$(call router_stage,flow/place.tcl)

$(BLOCK_BUILD)/cts/inputs.sha256: FORCE | $(BLOCK_BUILD)/place/solent_sic.odb
	$(call layout_stamp,$(CTS_INPUTS))

$(BLOCK_BUILD)/cts/solent_sic.odb: $(BLOCK_BUILD)/cts/inputs.sha256
	$(call router_stage,flow/clock.tcl)

$(BLOCK_BUILD)/route/inputs.sha256: FORCE | $(BLOCK_BUILD)/cts/solent_sic.odb
	$(call layout_stamp,$(ROUTE_INPUTS))

$(BLOCK_BUILD)/route/solent_sic.odb: export PRE_GLOBAL_ROUTE_TCL := $(ROUTE_HOOK)
$(BLOCK_BUILD)/route/solent_sic.odb: $(BLOCK_BUILD)/route/inputs.sha256
	$(call router_stage,flow/route.tcl)

$(BLOCK_BUILD)/eco/inputs.sha256: FORCE | $(BLOCK_BUILD)/route/solent_sic.odb
	$(call layout_stamp,$(ECO_INPUTS))

$(BLOCK_BUILD)/eco/solent_sic.odb: $(BLOCK_BUILD)/eco/inputs.sha256
	$(call router_stage,flow/eco.tcl,ECO_HOOK=$(ECO_HOOK))

$(BLOCK_BUILD)/eco/solent_sic.def $(BLOCK_BUILD)/eco/solent_sic.v: $(BLOCK_BUILD)/eco/solent_sic.odb ;

# threshold by slack on the routed and repaired layout
include flow/threshold.mk

# the stream reset mend on the routed layout, the last layout stage
$(BLOCK_BUILD)/stream_reset/inputs.sha256: FORCE | $(BLOCK_BUILD)/threshold/solent_sic.odb
	$(call layout_stamp,$(MEND_INPUTS))

$(BLOCK_BUILD)/stream_reset/solent_sic.odb: $(BLOCK_BUILD)/stream_reset/inputs.sha256
	$(call router_stage,flow/stream_reset.tcl)

$(BLOCK_BUILD)/stream_reset/solent_sic.def $(BLOCK_BUILD)/stream_reset/solent_sic.v $(BLOCK_BUILD)/stream_reset/solent_sic.spef: \
  $(BLOCK_BUILD)/stream_reset/solent_sic.odb ;

$(BLOCK_BUILD)/gds/inputs.sha256: FORCE | $(BLOCK_BUILD)/stream_reset/solent_sic.odb
	$(call layout_stamp,$(GDS_INPUTS))

$(BLOCK_BUILD)/gds/solent_sic.gds: $(BLOCK_BUILD)/gds/inputs.sha256
	$(call stream_gds,$(BLOCK_BUILD)/stream_reset/solent_sic.def)

cts: $(BLOCK_BUILD)/cts/solent_sic.odb
route: $(BLOCK_BUILD)/route/solent_sic.odb
eco: $(BLOCK_BUILD)/eco/solent_sic.odb
stream-reset: $(BLOCK_BUILD)/stream_reset/solent_sic.odb
gds: $(BLOCK_BUILD)/gds/solent_sic.gds
layout: gds
routed-picture: $(BLOCK_BUILD)/gds/solent_sic.png

$(BLOCK_BUILD)/gds/solent_sic.png: $(BLOCK_BUILD)/stream_reset/solent_sic.odb flow/picture.tcl
	$(call layout_picture,$(BLOCK_BUILD)/stream_reset/solent_sic.def)

$(BLOCK_BUILD)/place/solent_sic.png: $(BLOCK_BUILD)/place/solent_sic.odb flow/picture.tcl
	$(call layout_picture,$(BLOCK_BUILD)/place/solent_sic.def)

$(BLOCK_BUILD)/place/check_inputs.sha256: FORCE | $(BLOCK_BUILD)/place/solent_sic.odb
	$(call layout_stamp,$(CHECK_INPUTS))

$(BLOCK_BUILD)/place/check_floorplan.txt: $(BLOCK_BUILD)/place/check_inputs.sha256
	DEF=$(BLOCK_BUILD)/floorplan/solent_sic.def CHECKS="$(FLOORPLAN_CHECKS)" TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(BLOCK_BUILD)/floorplan/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL|Error)" $(BLOCK_BUILD)/floorplan/check_floorplan.log; exit 1)
	DEF=$(BLOCK_BUILD)/place/global.def CHECKS="$(GLOBAL_CHECKS)" TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(BLOCK_BUILD)/place/check_global.log 2>&1 || (grep -E "^(PASS|FAIL|Error)" $(BLOCK_BUILD)/place/check_global.log; exit 1)
	DEF=$(BLOCK_BUILD)/place/solent_sic.def CHECKS="$(PLACE_CHECKS)" TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(BLOCK_BUILD)/place/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL|Error)" $(BLOCK_BUILD)/place/check_floorplan.log; exit 1)
	grep -hE "^(PASS|FAIL|check_floorplan)" $(BLOCK_BUILD)/floorplan/check_floorplan.log $(BLOCK_BUILD)/place/check_global.log \
	  $(BLOCK_BUILD)/place/check_floorplan.log | tee $@
