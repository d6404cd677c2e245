# Release 3.1: the patch of eco/clip_flag applied to a copy of the sources, and a metal-only change of the
# block's routed release layout built from it. CLIP_BUILD is the block's folder of the change.
CLIP_PATCH := eco/clip_flag/clip_flag.patch
CLIP_COPIED := design.json $(sort $(wildcard rtl/* tb/* models/*))
CLIP_ECO_INPUTS := flow/block.tcl $(BLOCK_DIR)/setup.tcl flow/corners.tcl flow/clip_flag.tcl flow/route_held.tcl \
  flow/splice_routes.py flow/def_to_db.tcl flow/clip_flag_timing.tcl $(BLOCK_DIR)/clip_flag.tcl $(EXTRACTION_INPUTS) \
  eco/clip_flag/$(BLOCK).sha256 $(LAYOUT_SDC) $(LAYOUT_GRADE) $(BLOCK_BUILD)/stream_reset/inputs.sha256

.PHONY: clip-flag clip-flag-source clip-flag-synth clip-flag-eco clip-flag-gds clip-flag-bench clip-flag-checks \
  clip-flag-picture signoff-clip-flag

# patched copy, with a design JSON that names the copy's files
$(CLIP_BUILD)/source.stamp: FORCE
	$(call content_stamp,$(CLIP_PATCH) scripts/relocate_design.py $(CLIP_COPIED))

$(CLIP_BUILD)/design.json: $(CLIP_BUILD)/source.stamp
	rm -rf $(CLIP_BUILD)/src $@
	mkdir -p $(CLIP_BUILD)/src
	cp --parents $(CLIP_COPIED) $(CLIP_BUILD)/src
	patch -p1 --no-backup-if-mismatch -d $(CLIP_BUILD)/src < $(CLIP_PATCH) > $(CLIP_BUILD)/patch.log 2>&1 \
	  || { cat $(CLIP_BUILD)/patch.log; exit 1; }
	cat $(CLIP_BUILD)/patch.log
	python3 scripts/relocate_design.py $(CLIP_BUILD)/src/design.json $(CLIP_BUILD)/src $@

clip-flag-source: $(CLIP_BUILD)/design.json

# The change starts from the routed release layout, whose DEF must have the released sum. Its stage edits
# the connections, routes the changed nets in a scratch copy that holds every other wire, splices their
# wires into the patched layout and times it.
$(CLIP_BUILD)/eco/inputs.sha256: FORCE | $(BLOCK_BUILD)/stream_reset/solent_sic.odb
	$(call layout_stamp,$(CLIP_ECO_INPUTS))

$(CLIP_BUILD)/eco/solent_sic.def: $(CLIP_BUILD)/eco/inputs.sha256
	$(if $(PNR),,$(error PNR, the router's command, is not set))
	@mkdir -p $(@D)
	BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) SDC=$(LAYOUT_SDC) OUT=$(@D) $(PNR) -exit flow/clip_flag.tcl > $(@D)/edit.log 2>&1 \
	  || { tail -20 $(@D)/edit.log; exit 1; }
	grep "nets whose pins change" $(@D)/edit.log
	OUT=$(@D) $(PNR) -exit flow/route_held.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -E "nets held|Total wire length =" $(@D)/route.log
	python3 flow/splice_routes.py $(@D)/patched.def $(@D)/scratch.def $(@D)/changes.txt $(@D)/spliced.def > $(@D)/splice.log
	DEF=$(@D)/spliced.def DB=$(@D)/solent_sic.odb $(PNR) -exit flow/def_to_db.tcl > $(@D)/import.log 2>&1 \
	  || { tail -20 $(@D)/import.log; exit 1; }
	BLOCK=$(BLOCK) BUILD=$(BLOCK_BUILD) SDC=$(LAYOUT_SDC) OUT=$(@D) $(PNR) -exit flow/clip_flag_timing.tcl > $(@D)/timing.log 2>&1 \
	  || { tail -20 $(@D)/timing.log; exit 1; }
	grep -E "^(worst|tns)|setup at ss" $(@D)/timing.log
	mv $(@D)/spliced.def $@

$(CLIP_BUILD)/eco/solent_sic.v $(CLIP_BUILD)/eco/solent_sic.spef: $(CLIP_BUILD)/eco/solent_sic.def ;

clip-flag-eco: $(CLIP_BUILD)/eco/solent_sic.def

$(CLIP_BUILD)/gds/solent_sic.gds: $(CLIP_BUILD)/eco/solent_sic.def flow/gds.py
	@mkdir -p $(@D)
	$(call stream_gds,$<)

clip-flag-gds: $(CLIP_BUILD)/gds/solent_sic.gds

# a picture of the changed layout, and one of the changed nets over it
$(CLIP_BUILD)/gds/solent_sic.png: $(CLIP_BUILD)/eco/solent_sic.def flow/picture.tcl
	$(call layout_picture,$<)

# The highlight is drawn only by the gui, which waits for input after an error, so the run has a time limit,
# and the picture is left out of the change's build.
$(CLIP_BUILD)/gds/changed_nets.png: $(CLIP_BUILD)/eco/solent_sic.def flow/change_picture.tcl
	DEF=$< CHANGES=$(CLIP_BUILD)/eco/changes.txt PICTURE=$@ WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -gui flow/change_picture.tcl < /dev/null > $(@D)/change_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/change_picture.log; exit 1; }
	@grep "^change_picture:" $(@D)/change_picture.log

clip-flag-picture: $(CLIP_BUILD)/gds/solent_sic.png $(CLIP_BUILD)/gds/changed_nets.png

# the patched testbench on the patched RTL
clip-flag-bench: $(CLIP_BUILD)/design.json
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) BENCH_DESIGN=$(CLIP_BUILD)/design.json BENCH_DIR=$(CLIP_BUILD)/bench bench

clip-flag: clip-flag-synth clip-flag-gds clip-flag-bench $(CLIP_BUILD)/gds/solent_sic.png

# The own checks that read a layout, on the changed one, and the masks that it cuts again. The placement
# checks are left to the base, whose cells the change does not move, and its bad inputs are run by the
# base's own checks.
CLIP_CHECKS := check-scan-shift check-xcheck check-clock-slew check-clock-trunk check-vt-mix check-grade \
  check-latency check-pin-assignment check-leakage check-masks

clip-flag-checks: $(CLIP_BUILD)/gds/solent_sic.gds
	$(MAKE) --no-print-directory -k BLOCK=$(BLOCK) CHECKS_DIR=$(CLIP_BUILD)/checks \
	  CHECK_DEF=$(CLIP_BUILD)/eco/solent_sic.def CHECK_NETLIST=$(CLIP_BUILD)/eco/solent_sic.v \
	  CHECK_SPEF=$(CLIP_BUILD)/eco/solent_sic.spef BENCH_DIR=$(CLIP_BUILD)/bench BENCH_DESIGN=$(CLIP_BUILD)/design.json \
	  XCHECK_DESIGN=$(CLIP_BUILD)/design.json CHANGE_GDS=$(CLIP_BUILD)/gds/solent_sic.gds \
	  REPORT_DEF=$(CLIP_BUILD)/eco/solent_sic.def REPORT_SPEF=$(CLIP_BUILD)/eco/solent_sic.spef \
	  REPORT_DIR=$(CLIP_BUILD)/reports $(CLIP_CHECKS)

signoff-clip-flag: grade clip-flag
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(BLOCK)_clip_flag.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) clip-flag-checks || status=1; \
	exit $$status
