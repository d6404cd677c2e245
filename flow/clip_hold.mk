# Release 4.2: the patch of eco/clip_hold applied to a copy of the faster grade's patched sources, and a
# metal-only change of its routed release layout built from it, with release 3.1's method. HOLD_BUILD is the
# folder of the change.
HOLD_PATCH := eco/clip_hold/clip_hold.patch
HOLD_ECO_INPUTS := flow/block.tcl $(BLOCK_DIR)/setup.tcl flow/corners.tcl flow/clip_flag.tcl flow/route_held.tcl \
  flow/splice_routes.py flow/def_to_db.tcl flow/clip_flag_timing.tcl $(BLOCK_DIR)/clip_hold.tcl $(EXTRACTION_INPUTS) \
  eco/clip_hold/$(BLOCK).sha256 $(LAYOUT_SDC) $(LAYOUT_GRADE) $(BLOCK_BUILD)/stream_reset/inputs.sha256
HOLD_SOURCE := build/solent_sic_fast/src

.PHONY: clip-hold clip-hold-source clip-hold-synth clip-hold-eco clip-hold-gds clip-hold-bench clip-hold-checks \
  clip-hold-picture signoff-clip-hold

# patched copy of the faster grade's sources, with the level's design JSON pointed at it
$(HOLD_BUILD)/source.stamp: FORCE
	$(call content_stamp,$(HOLD_PATCH) $(FAST_PATCH) $(FAST_COPIED) $(DESIGN_JSON))

$(HOLD_BUILD)/design.json: $(HOLD_BUILD)/source.stamp $(SYNTH_SOURCE)
	rm -rf $(HOLD_BUILD)/src $@
	mkdir -p $(HOLD_BUILD)/src
	cp -r $(HOLD_SOURCE)/rtl $(HOLD_SOURCE)/tb $(HOLD_SOURCE)/models $(HOLD_BUILD)/src
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(HOLD_BUILD)/src < $(HOLD_PATCH) > $(HOLD_BUILD)/patch.log 2>&1 \
	  || { cat $(HOLD_BUILD)/patch.log; exit 1; }
	cat $(HOLD_BUILD)/patch.log
	sed 's|"$(HOLD_SOURCE)/|"$(HOLD_BUILD)/src/|' $(DESIGN_JSON) > $@
	! grep -q '"$(HOLD_SOURCE)/' $@

clip-hold-source: $(HOLD_BUILD)/design.json

# The change starts from the routed layout of the faster grade with the stream reset mend, whose DEF must have
# the released sum.
$(HOLD_BUILD)/eco/inputs.sha256: FORCE | $(BLOCK_BUILD)/stream_reset/solent_sic.odb
	$(call layout_stamp,$(HOLD_ECO_INPUTS))

$(HOLD_BUILD)/eco/solent_sic.def: $(HOLD_BUILD)/eco/inputs.sha256
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@mkdir -p $(@D)
	MAPPING=$(BLOCK_DIR)/clip_hold.tcl BASE_SUMS=eco/clip_hold/$(BLOCK).sha256 BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) \
	  SDC=$(LAYOUT_SDC) OUT=$(@D) $(PNR) -exit flow/clip_flag.tcl > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	grep "nets whose pins change" $(@D)/edit.log
	OUT=$(@D) $(PNR) -exit flow/route_held.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -E "nets held|Total wire length =" $(@D)/route.log
	python3 flow/splice_routes.py $(@D)/patched.def $(@D)/scratch.def $(@D)/changes.txt $(@D)/spliced.def > $(@D)/splice.log
	DEF=$(@D)/spliced.def DB=$(@D)/solent_sic.odb $(PNR) -exit flow/def_to_db.tcl > $(@D)/import.log 2>&1 \
	  || { tail -20 $(@D)/import.log; exit 1; }
	MAPPING=$(BLOCK_DIR)/clip_hold.tcl BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) SDC=$(LAYOUT_SDC) OUT=$(@D) \
	  $(PNR) -exit flow/clip_flag_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	grep -E "^(worst|tns)|setup at ss" $(@D)/timing.log
	mv $(@D)/spliced.def $@

$(HOLD_BUILD)/eco/solent_sic.v $(HOLD_BUILD)/eco/solent_sic.spef: $(HOLD_BUILD)/eco/solent_sic.def ;

clip-hold-eco: $(HOLD_BUILD)/eco/solent_sic.def

$(HOLD_BUILD)/gds/solent_sic.gds: $(HOLD_BUILD)/eco/solent_sic.def flow/gds.py
	@mkdir -p $(@D)
	$(call stream_gds,$<)

clip-hold-gds: $(HOLD_BUILD)/gds/solent_sic.gds

# a picture of the changed layout, and one of the changed nets over it, which the gui draws under a time limit
$(HOLD_BUILD)/gds/solent_sic.png: $(HOLD_BUILD)/eco/solent_sic.def flow/picture.tcl
	$(call layout_picture,$<)

$(HOLD_BUILD)/gds/changed_nets.png: $(HOLD_BUILD)/eco/solent_sic.def flow/change_picture.tcl
	DEF=$< CHANGES=$(HOLD_BUILD)/eco/changes.txt PICTURE=$@ WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -gui flow/change_picture.tcl < /dev/null > $(@D)/change_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/change_picture.log; exit 1; }
	@grep "^change_picture:" $(@D)/change_picture.log

clip-hold-picture: $(HOLD_BUILD)/gds/solent_sic.png $(HOLD_BUILD)/gds/changed_nets.png

# the patched testbench on the patched RTL
clip-hold-bench: $(HOLD_BUILD)/design.json
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) BENCH_DESIGN=$(HOLD_BUILD)/design.json BENCH_DIR=$(HOLD_BUILD)/bench bench

clip-hold: clip-hold-synth clip-hold-gds clip-hold-bench $(HOLD_BUILD)/gds/solent_sic.png

# The own checks that read a layout, on the changed one, the masks that it cuts again, and the idle state of
# the macro clocks on the patched RTL. The placement and clock checks are left to the base, whose cells and
# clock tree the change does not touch.
HOLD_CHECKS := check-scan-shift check-xcheck check-clock-slew check-clock-trunk check-vt-mix check-grade \
  check-latency check-pin-assignment check-leakage check-masks check-idle-clocks

clip-hold-checks: $(HOLD_BUILD)/gds/solent_sic.gds
	$(MAKE) --no-print-directory -k BLOCK=$(BLOCK) CHECKS_DIR=$(HOLD_BUILD)/checks \
	  CHECK_DEF=$(HOLD_BUILD)/eco/solent_sic.def CHECK_NETLIST=$(HOLD_BUILD)/eco/solent_sic.v \
	  CHECK_SPEF=$(HOLD_BUILD)/eco/solent_sic.spef BENCH_DIR=$(HOLD_BUILD)/bench BENCH_DESIGN=$(HOLD_BUILD)/design.json \
	  XCHECK_DESIGN=$(HOLD_BUILD)/design.json CHANGE_GDS=$(HOLD_BUILD)/gds/solent_sic.gds \
	  REPORT_DEF=$(HOLD_BUILD)/eco/solent_sic.def REPORT_SPEF=$(HOLD_BUILD)/eco/solent_sic.spef \
	  REPORT_DIR=$(HOLD_BUILD)/reports $(HOLD_CHECKS)

signoff-clip-hold: grade clip-hold
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(BLOCK)_clip_hold.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) clip-hold-checks || status=1; \
	exit $$status

# Readings of release 4.1's layout before mapping, on its sign-off's SS extraction: worst slack and the
# endpoints near it, the residual stage, and the driver, load, arrival and slack of every candidate tap and
# its neighbours, the clock arrival of the spare flops and the slack into the change's registers.
HOLD_TAP_NETS := _06173_ _43853_ _01350_ net98435 _01339_ net102152 _14218_ net95252 net92661 _06195_ _44402_ \
  net90621 net90630 net96880 net95786 _44384_ _00600_ net90409 net90411 _11716_ _11718_ net95432 net95434 _11395_ \
  _11377_ _11381_ _11424_ _11426_ _11439_
HOLD_TAP_FLOPS := spare_0_1_flop0 spare_0_1_flop1 spare_1_1_flop0 spare_3_1_flop0 spare_3_1_flop1 \
  u_residual.clip$$_DFF_P_ u_adapt.update$$_SDFF_PP0_ u_sequencer.frame_freeze$$_DFFE_PP_ u_regs.cfg_freeze$$_SDFFE_PP0P_
HOLD_TAP_ENDS := u_adapt.update$$_SDFF_PP0_/D u_residual.clip$$_DFF_P_/D {u_regs.s_axil_rdata[1]$$_DFFE_PP_/D} \
  u_sequencer.frame_freeze$$_DFFE_PP_/D
HOLD_TAP_SPEF ?= build/signoff/$(BLOCK)/parasitics/SS.spef

.PHONY: clip-hold-taps
clip-hold-taps: $(BLOCK_BUILD)/stream_reset/solent_sic.def
	@mkdir -p $(HOLD_BUILD)
	DEF=$< SPEF=$(HOLD_TAP_SPEF) SDC=$(LAYOUT_SDC) NETS='$(HOLD_TAP_NETS)' FLOPS='$(HOLD_TAP_FLOPS)' ENDS='$(HOLD_TAP_ENDS)' \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/clip_taps.tcl > $(HOLD_BUILD)/taps.log 2>&1 \
	  || { tail -20 $(HOLD_BUILD)/taps.log; exit 1; }
	grep -vE "^\[|^OpenROAD|^Features|^This program|^Components|^$$" $(HOLD_BUILD)/taps.log | tee $(HOLD_BUILD)/taps.txt
