LAYOUT_NETLIST ?= build/synth/solent_sic.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_GRADE ?= build/grade/grade.sdc
OPENROAD ?= openroad

FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/txref_pins.txt flow/scan_swap.tcl flow/pdn.tcl \
  $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GRADE)
PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) build/floorplan/inputs.sha256
CHECK_INPUTS := scripts/check_floorplan.tcl $(wildcard flow/*.tcl) flow/txref_pins.txt \
  build/floorplan/inputs.sha256 build/place/inputs.sha256

FLOORPLAN_CHECKS := outline utilization notch strips pins macros layers
GLOBAL_CHECKS := density
PLACE_CHECKS := outline notch halos pins macros chains layers

# a stage runs again only when the content of its inputs changes
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage script in the router, keeping its log and dropping a half-written database
define router_stage
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@echo "$(PNR) -exit $(1)"
	@NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) $(PNR) -exit $(1) > $(basename $@).log 2>&1 \
	  || (rm -f $@; tail -20 $(basename $@).log; exit 1)
endef

.PHONY: floorplan place picture check-floorplan check-floorplan-bad FORCE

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

build/place/solent_sic.png: build/place/solent_sic.odb flow/picture.tcl
	DEF=build/place/solent_sic.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > build/place/picture.log 2>&1 || (tail -20 build/place/picture.log; exit 1)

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

# a transmit reference pin on the west edge must fail the pin check
build/place/check_floorplan_bad.txt: scripts/check_floorplan.tcl tests/cases/txref_on_west_edge.def
	@mkdir -p $(@D)
	! DEF=tests/cases/txref_on_west_edge.def CHECKS=pins $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $@ 2>&1
	grep -q "^FAIL pins: s_axis_txref" $@
	sed -n 's/^FAIL pins/expected failure: pins/p' $@
