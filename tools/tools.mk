SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
SYNTH_VERSION := $(shell $(SYNTH) --version)
EQCHECK_VERSION := $(shell $(EQCHECK) --version)
comma := ,
space := $(empty) $(empty)

SYNTH_INPUTS := tools/synth.tcl $(CONSTRAINTS_DIR)/func.sdc build/grade/grade.sdc /opt/signoff/sdc.tcl flow/liberty/SS.txt

# A block's design.mk may ask for synthesis for delay and for clock gates on register enables, name defines in
# its design JSON, and give a recipe that writes its sources before they are read. The stamp carries the
# settings that follow.
SYNTH_SOURCE ?=
SYNTH_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON))
SYNTH_GATING := $(if $(SYNTH_GATE_BITS),SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_UNGATED="$(SYNTH_UNGATED)")
SYNTH_SETTINGS := $(strip $(if $(SYNTH_FOR_DELAY),SYNTH_EFFORT=high) $(if $(SYNTH_DEFINES),SYNTH_DEFINES="$(SYNTH_DEFINES)") \
  $(SYNTH_GATING))
SYNTH_REF_DEFINES := $(addprefix -D ,$(SYNTH_DEFINES))

# The slow corner's Liberty list, cells and then macros, which synthesis and the reference read. The list's own
# check fails the recipe on a missing file or a cell defined twice.
SS_LIBERTY = libraries=$$(python3 scripts/liberty_list.py SS) || { echo "$$libraries"; exit 1; }

# the released copy, before the stream reset mend
$(RELEASED_DIR)/source.stamp: $(SYNTH_SOURCE) FORCE
	$(call content_stamp,$(MEND_PATCH) $(DESIGN_FILES))

$(RELEASED_DIR)/patch.log: $(RELEASED_DIR)/source.stamp
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(DESIGN_FILES) $(@D)/rtl/
	patch -p1 -R --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(MEND_PATCH) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# synthesis at the committed size, of the released copy for the layout and of the RTL as it stands for the
# reference
define synthesis
	$(SS_LIBERTY); \
	LIBERTY="$$libraries" $(SYNTH_SETTINGS) $(SYNTH) tools/synth.tcl $(1) $(CONSTRAINTS_DIR)/func.sdc $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-04[02]\]" $(1)/synth.log || true
	@cat $(1)/counts.txt
endef

$(SYNTH_DIR)/inputs.stamp: build/grade/grade.sdc $(RELEASED_DIR)/patch.log FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(LAYOUT_FILES),$(SYNTH_VERSION)$(if $(SYNTH_SETTINGS), $(SYNTH_SETTINGS)))

$(SYNTH_DIR)/solent_sic.v: $(SYNTH_DIR)/inputs.stamp
	$(call synthesis,$(SYNTH_DIR),$(LAYOUT_FILES))

$(REFERENCE_SYNTH_DIR)/inputs.stamp: build/grade/grade.sdc $(SYNTH_SOURCE) FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(DESIGN_FILES),$(SYNTH_VERSION)$(if $(SYNTH_SETTINGS), $(SYNTH_SETTINGS)))

$(REFERENCE_SYNTH_DIR)/solent_sic.v: $(REFERENCE_SYNTH_DIR)/inputs.stamp
	$(call synthesis,$(REFERENCE_SYNTH_DIR),$(DESIGN_FILES))

# synthesis of the patched copy of release 3.1, the reference of the change's equivalence, never laid out
CLIP_SYNTH_DIR := $(CLIP_BUILD)/synth

$(CLIP_SYNTH_DIR)/inputs.stamp: build/grade/grade.sdc $(CLIP_BUILD)/design.json FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(CLIP_BUILD)/source.stamp,$(SYNTH_VERSION))

$(CLIP_SYNTH_DIR)/solent_sic.v: $(CLIP_SYNTH_DIR)/inputs.stamp
	$(SS_LIBERTY); \
	LIBERTY="$$libraries" $(SYNTH) tools/synth.tcl $(CLIP_SYNTH_DIR) constraints/func.sdc \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLIP_BUILD)/design.json) \
	  > $(CLIP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(CLIP_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(CLIP_SYNTH_DIR)/counts.txt

.PHONY: clip-flag-synth
clip-flag-synth: $(CLIP_SYNTH_DIR)/solent_sic.v

# synthesis of the patched copy of release 4.2 with the level's settings, the reference of the change's
# equivalence, never laid out
HOLD_SYNTH_DIR := $(HOLD_BUILD)/synth

$(HOLD_SYNTH_DIR)/inputs.stamp: build/grade/grade.sdc $(HOLD_BUILD)/design.json FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(HOLD_BUILD)/source.stamp,$(SYNTH_VERSION)$(if $(SYNTH_SETTINGS), $(SYNTH_SETTINGS)))

$(HOLD_SYNTH_DIR)/solent_sic.v: $(HOLD_SYNTH_DIR)/inputs.stamp
	$(SS_LIBERTY); \
	LIBERTY="$$libraries" $(SYNTH_SETTINGS) $(SYNTH) tools/synth.tcl $(HOLD_SYNTH_DIR) $(CONSTRAINTS_DIR)/func.sdc \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HOLD_BUILD)/design.json) \
	  > $(HOLD_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(HOLD_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(HOLD_SYNTH_DIR)/counts.txt

.PHONY: clip-hold-synth
clip-hold-synth: $(HOLD_SYNTH_DIR)/solent_sic.v

# Trial sizes: sic_pkg is copied with another LANES, for the count alone.
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/sic_pkg.sv)
LANES_TRIALS := $(filter-out $(LANES),6 7 8 9 10)

build/synth/lanes_%/inputs.stamp: build/grade/grade.sdc FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(DESIGN_FILES),$(SYNTH_VERSION) LANES=$*)

build/synth/lanes_%/counts.txt: build/synth/lanes_%/inputs.stamp
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' rtl/sic_pkg.sv > $(@D)/sic_pkg.sv
	grep -q 'localparam int LANES = $*;' $(@D)/sic_pkg.sv
	$(SS_LIBERTY); \
	LIBERTY="$$libraries" $(SYNTH) tools/synth.tcl $(@D) constraints/func.sdc $(@D)/sic_pkg.sv \
	  $(filter-out rtl/sic_pkg.sv,$(DESIGN_FILES)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

build/synth/lanes.txt: build/synth/solent_sic.v $(foreach lanes,$(LANES_TRIALS),build/synth/lanes_$(lanes)/counts.txt)
	@{ printf '%-6s %8s %8s %10s %7s %9s\n' LANES cells unbuffered area_um2 SLVT slack_ps; \
	  for lanes in 6 7 8 9 10; do \
	    counts=build/synth/lanes_$$lanes/counts.txt; \
	    [ $$lanes = $(LANES) ] && counts=build/synth/counts.txt; \
	    awk -v lanes=$$lanes '{ value[$$1] = $$2; share[$$1] = $$3 } END { printf "%-6s %8s %8s %10s %7s %9s\n", lanes, value["cells"], value["cells_without_buffers"], value["area_um2"], share["vt_SL"], value["worst_slack_ps"] }' $$counts; \
	  done; } | tee $@

.NOTPARALLEL: build/synth/lanes.txt
.PRECIOUS: build/synth/lanes_%/inputs.stamp

lanes: build/synth/lanes.txt

# Equivalence of the last netlist before the stream reset stage against the released copy that it was
# synthesized from. The checker refuses links in its path and inputs in its
# own folder, so it runs in the real folder with its inputs one below, and the scan outputs leave both sides.
# Where synthesis inferred clock gates, its hints, a superset of the stages, guide the proof.
EQUIV_NETLIST ?= $(SYNTH_DIR)/solent_sic.v

# the reference, the job and the netlist $(2) in folder $(1)
define equivalence_inputs
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json
	mkdir -p $(1)/in
	$(SS_LIBERTY); \
	$(SYNTH) ref --top solent_sic $$(printf -- '--lib %s ' $$libraries) $(SYNTH_REF_DEFINES) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(LAYOUT_FILES) > $(1)/ref.log 2>&1; \
	sed "s|@LIBS@|$$(echo $$libraries | sed 's/ /, /g')|" tools/eqcheck.yaml > $(1)/job.yaml
	awk -f tools/eqcheck.awk -v port=scan_out $(2) > $(1)/in/net.v
	cp -r $(SYNTH_DIR)/$(if $(SYNTH_GATING),hints,stages) $(1)/in/stages
endef

$(BLOCK_BUILD)/ci/eqcheck/inputs.stamp: $(EQUIV_NETLIST) $(SYNTH_DIR)/solent_sic.v FORCE
	$(call content_stamp,tools/eqcheck.yaml $(EQUIV_NETLIST) $(LAYOUT_FILES),$(SYNTH_VERSION) $(EQCHECK_VERSION)$(if $(SYNTH_SETTINGS), $(SYNTH_SETTINGS)))

$(BLOCK_BUILD)/ci/eqcheck/passed: $(BLOCK_BUILD)/ci/eqcheck/inputs.stamp
	$(eval EQCHECK_DIR := $(realpath $(BLOCK_BUILD)/ci/eqcheck))
	$(call equivalence_inputs,$(EQCHECK_DIR),$(EQUIV_NETLIST))
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(EQCHECK_DIR)/eqcheck.log
	touch $@

# A copy of the netlist with one inferred gate held open must be proved different (exit 1), so the proof
# with the hints is seen to catch a gate that loads its registers on every cycle. It runs after the proof,
# to keep to one checker at a time.
$(BLOCK_BUILD)/ci/eqcheck_open_gate/failed: $(BLOCK_BUILD)/ci/eqcheck/passed tests/cases/clock_gate_open.awk
	mkdir -p $(@D)
	$(eval OPEN_GATE_DIR := $(realpath $(BLOCK_BUILD)/ci)/eqcheck_open_gate)
	awk -f tests/cases/clock_gate_open.awk $(EQUIV_NETLIST) > $(BLOCK_BUILD)/ci/open_gate.v
	$(call equivalence_inputs,$(OPEN_GATE_DIR),$(BLOCK_BUILD)/ci/open_gate.v)
	cd $(OPEN_GATE_DIR); status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -20 eqcheck.log; echo "FAIL: $$(tail -1 ../open_gate.v | cut -c4-) gave exit $$status, not 1"; exit 1; \
	fi
	echo "expected failure: $$(tail -1 $(BLOCK_BUILD)/ci/open_gate.v | cut -c4-), $$(grep -o 'Verdict: [A-Z-]*' $(OPEN_GATE_DIR)/eqcheck.log)"
	touch $@

equivalence: $(BLOCK_BUILD)/ci/eqcheck/passed $(if $(SYNTH_GATING),$(BLOCK_BUILD)/ci/eqcheck_open_gate/failed)


# the router's markers at the pins of a polygon notch, on a small case, against the kit's deck
.PHONY: notch-pins-case
notch-pins-case:
	PNR=$(PNR) tools/notch_pins_case.sh
