LAYOUT_NETLIST ?= build/synth/solent_sic.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_GRADE ?= build/grade/grade.sdc
ROUTE_HOOK ?= tools/trunk_routing.tcl
OPENROAD ?= openroad

FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/pin_assignment.txt flow/scan_swap.tcl flow/pdn.tcl \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GRADE)
PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/spares.tcl flow/spare_rules.tcl flow/scan_stitch.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) build/floorplan/inputs.sha256
CTS_INPUTS := flow/corners.tcl flow/clock.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) build/grade/clock_trunk.tcl build/place/inputs.sha256
ROUTE_INPUTS := flow/corners.tcl flow/route.tcl $(ROUTE_HOOK) $(LAYOUT_SDC) $(LAYOUT_GRADE) build/cts/inputs.sha256
ECO_INPUTS := flow/corners.tcl flow/eco.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) build/route/inputs.sha256
GDS_INPUTS := flow/gds.py build/threshold/inputs.sha256
CHECK_INPUTS := scripts/check_floorplan.tcl $(wildcard flow/*.tcl) flow/txref_pins.txt \
  build/floorplan/inputs.sha256 build/place/inputs.sha256

FLOORPLAN_CHECKS := outline utilization notch strips pins macros layers
GLOBAL_CHECKS := density
PLACE_CHECKS := outline notch halos pins pin_order macros chains spares layers

# a stage runs again only when the content of its inputs changes
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage script in the router, with any further settings in $(2), keeping its log and dropping a
# half-written database
define router_stage
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@echo "$(PNR) -exit $(1)"
	@$(2) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) $(PNR) -exit $(1) > $(basename $@).log 2>&1 \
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

.PHONY: floorplan place picture check-floorplan check-floorplan-bad cts route eco gds layout routed-picture FORCE

floorplan: build/floorplan/solent_sic.odb
place: build/place/solent_sic.odb
picture: build/place/solent_sic.png
check-floorplan: build/place/check_floorplan_bad.txt build/place/check_floorplan.txt
check-floorplan-bad: build/place/check_floorplan_bad.txt

build/floorplan/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GRADE) FORCE
	$(call layout_stamp,$(FLOORPLAN_INPUTS))

build/floorplan/solent_sic.odb: build/floorplan/inputs.sha256
	$(call router_stage,flow/floorplan.tcl)

build/place/inputs.sha256: FORCE | build/floorplan/solent_sic.odb
	$(call layout_stamp,$(PLACE_INPUTS))

build/place/solent_sic.odb: build/place/inputs.sha256
	$(call router_stage,flow/place.tcl)

build/cts/inputs.sha256: FORCE | build/place/solent_sic.odb
	$(call layout_stamp,$(CTS_INPUTS))

build/cts/solent_sic.odb: build/cts/inputs.sha256
	$(call router_stage,flow/clock.tcl)

build/route/inputs.sha256: FORCE | build/cts/solent_sic.odb
	$(call layout_stamp,$(ROUTE_INPUTS))

build/route/solent_sic.odb: export PRE_GLOBAL_ROUTE_TCL := $(ROUTE_HOOK)
build/route/solent_sic.odb: build/route/inputs.sha256
	$(call router_stage,flow/route.tcl)

build/eco/inputs.sha256: FORCE | build/route/solent_sic.odb
	$(call layout_stamp,$(ECO_INPUTS))

build/eco/solent_sic.odb: build/eco/inputs.sha256
	$(call router_stage,flow/eco.tcl)

build/eco/solent_sic.def build/eco/solent_sic.v: build/eco/solent_sic.odb ;

# threshold by slack on the routed and repaired layout, the last layout stage
include flow/threshold.mk

build/gds/inputs.sha256: FORCE | build/threshold/solent_sic.odb
	$(call layout_stamp,$(GDS_INPUTS))

build/gds/solent_sic.gds: build/gds/inputs.sha256
	$(call stream_gds,build/threshold/solent_sic.def)

cts: build/cts/solent_sic.odb
route: build/route/solent_sic.odb
eco: build/eco/solent_sic.odb
gds: build/gds/solent_sic.gds
layout: gds
routed-picture: build/gds/solent_sic.png

build/gds/solent_sic.png: build/threshold/solent_sic.odb flow/picture.tcl
	$(call layout_picture,build/threshold/solent_sic.def)

build/place/solent_sic.png: build/place/solent_sic.odb flow/picture.tcl
	$(call layout_picture,build/place/solent_sic.def)

build/place/check_inputs.sha256: FORCE | build/place/solent_sic.odb
	$(call layout_stamp,$(CHECK_INPUTS))

build/place/check_floorplan.txt: build/place/check_inputs.sha256
	DEF=build/floorplan/solent_sic.def CHECKS="$(FLOORPLAN_CHECKS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > build/floorplan/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL|Error)" build/floorplan/check_floorplan.log; exit 1)
	DEF=build/place/global.def CHECKS="$(GLOBAL_CHECKS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > build/place/check_global.log 2>&1 || (grep -E "^(PASS|FAIL|Error)" build/place/check_global.log; exit 1)
	DEF=build/place/solent_sic.def CHECKS="$(PLACE_CHECKS)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > build/place/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL|Error)" build/place/check_floorplan.log; exit 1)
	grep -hE "^(PASS|FAIL|check_floorplan)" build/floorplan/check_floorplan.log build/place/check_global.log \
	  build/place/check_floorplan.log | tee $@

# A transmit reference pin on the west edge must fail the pin check, two swapped ones the pin order, and a lane
# with one spare module near its logic the spare rules.
build/place/check_floorplan_bad.txt: scripts/check_floorplan.tcl flow/txref_pins.txt flow/spare_rules.tcl \
  tests/cases/txref_on_west_edge.def tests/cases/txref_pins_swapped.def tests/cases/spares_one_near_lane.def
	@mkdir -p $(@D)
	! DEF=tests/cases/txref_on_west_edge.def CHECKS=pins $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $@ 2>&1
	grep -q "^FAIL pins: s_axis_txref" $@
	! DEF=tests/cases/txref_pins_swapped.def CHECKS=pin_order $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >> $@ 2>&1
	grep -q "^FAIL pin_order: notch_west: s_axis_txref_tdata\[6\] stands where" $@
	! DEF=tests/cases/spares_one_near_lane.def CHECKS=spares $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >> $@ 2>&1
	grep -q "^FAIL spares: lane 0: 1 module on its gate within 21.6 um" $@
	sed -n 's/^FAIL \(pins\|pin_order\|spares\)/expected failure: \1/p' $@
