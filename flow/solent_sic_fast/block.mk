# the routed layout is timed on the extraction of the hand-off SPEF
EXTRACTION_INPUTS := flow/handoff_spef.tcl

# the L's floorplan checks, which the faster grade keeps, at the floorplan, at global placement and on the placed layout
FLOORPLAN_CHECKS := outline utilization notch strips pins macros layers
GLOBAL_CHECKS := density
PLACE_CHECKS := outline notch halos pins pin_order macros chains spares layers

# A transmit reference pin on the west edge must fail the pin check, two swapped ones the pin order, and a lane
# with one spare module near its logic the spare rules.
$(BLOCK_BUILD)/place/check_floorplan_bad.txt: scripts/check_floorplan.tcl $(BLOCK_DIR)/txref_pins.txt flow/spare_rules.tcl \
  tests/cases/txref_on_west_edge.def tests/cases/txref_pins_swapped.def tests/cases/spares_one_near_lane.def
	@mkdir -p $(@D)
	! DEF=tests/cases/txref_on_west_edge.def CHECKS=pins TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $@ 2>&1
	grep -q "^FAIL pins: s_axis_txref" $@
	! DEF=tests/cases/txref_pins_swapped.def CHECKS=pin_order TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >> $@ 2>&1
	grep -q "^FAIL pin_order: notch_west: s_axis_txref_tdata\[6\] stands where" $@
	! DEF=tests/cases/spares_one_near_lane.def CHECKS=spares TXREF_PINS=$(BLOCK_DIR)/txref_pins.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl >> $@ 2>&1
	grep -q "^FAIL spares: lane 0: 1 module on its gate within 21.6 um" $@
	sed -n 's/^FAIL \(pins\|pin_order\|spares\)/expected failure: \1/p' $@
