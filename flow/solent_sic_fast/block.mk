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

# The faster grade takes the L's place in its chip, so its abstract must equal the L's but for the line that
# names the tool, and a copy of the L's abstract with one pin moved by a track must fail the comparison.
L_ABSTRACT := build/solent_sic/views/lef/solent_sic.lef
FAST_ABSTRACT := $(BLOCK_BUILD)/views/lef/solent_sic.lef
ABSTRACT_MATCH := $(BLOCK_BUILD)/views/lef/against_l.txt

.PHONY: abstract-against-l
abstract-against-l: $(ABSTRACT_MATCH)

$(ABSTRACT_MATCH): FORCE | $(FAST_ABSTRACT)
	$(MAKE) --no-print-directory BLOCK=solent_sic lef
	sed '0,/RECT  48.672 0 48.696 0.084 ;/s//RECT  48.72 0 48.744 0.084 ;/' $(L_ABSTRACT) > $(@D)/l_pin_moved.lef
	! cmp -s $(L_ABSTRACT) $(@D)/l_pin_moved.lef
	! diff <(sed 1d $(L_ABSTRACT)) <(sed 1d $(@D)/l_pin_moved.lef) > $(@D)/against_l_bad.txt
	echo "expected failure: the L's abstract with clk moved by one M5 track differs in $$(grep -c '^[<>]' $(@D)/against_l_bad.txt) lines"
	diff <(sed 1d $(L_ABSTRACT)) <(sed 1d $(FAST_ABSTRACT)) > $@.diff || { head -20 $@.diff; echo "FAIL abstract: $(FAST_ABSTRACT) differs from $(L_ABSTRACT)"; exit 1; }
	echo "PASS abstract: $(FAST_ABSTRACT) equals $(L_ABSTRACT) in outline, pins and obstructions, $$(grep -c '^  PIN' $(FAST_ABSTRACT)) pins" | tee $@

views: abstract-against-l

# The L's leakage target does not bind the faster grade, whose standard-cell leakage is reported beside release
# 4.0's release build.
LEAKAGE_LIMIT_UW :=
LEAKAGE_BESIDE := (release 4.0: 59.9 uW at TT, 477.4 uW at SS)

# checks of this level alone, each with its failing case
BLOCK_CHECKS := check-spare-clocks check-idle-clocks
BLOCK_CHECKS_BAD := power-groups-bad

# The clock stage fails where a spare flop is clocked over 10 ps from the flops around it, so its report line
# is the pass. Run again with every spare module left on the clock that placement gave it, the stage must fail.
SPARE_CASE := $(BLOCK_BUILD)/spare_case
.PHONY: check-spare-clocks check-spare-clocks-bad
check-spare-clocks: $(BLOCK_BUILD)/cts/solent_sic.odb
	@grep "^spare flop clock against" $(BLOCK_BUILD)/cts/solent_sic.log | sed 's/^/PASS spare clocks: /'

check-spare-clocks-bad: $(BLOCK_BUILD)/cts/solent_sic.odb
	rm -rf $(SPARE_CASE)
	mkdir -p $(SPARE_CASE)/cts
	ln -s $(abspath $(BLOCK_BUILD)/place) $(SPARE_CASE)/place
	! SPARE_LEAVES=ungated BLOCK=$(BLOCK) BUILD=$(SPARE_CASE) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
	  $(PNR) -exit flow/clock.tcl > $(SPARE_CASE)/cts/solent_sic.log 2>&1
	grep -o "spare flop .* is clocked .* over 10.0 ps" $(SPARE_CASE)/cts/solent_sic.log | sed 's/^/expected failure: /'

# power of release 4.1: duty over the workload, the sign-off's power by unit, and the idle state after a
# core reset
include scripts/power.mk
