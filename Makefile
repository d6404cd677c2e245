SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The block built and checked: the L, the derivative on its rectangle, or the L's faster grade. The first two
# take the one synthesized netlist of the released RTL, the faster grade a netlist of its own from the patched
# copy of release 3.1, and each has its own settings in flow/BLOCK/ and its own build folder.
BLOCKS := solent_sic solent_sic_r solent_sic_fast
CHANGED_BLOCKS := solent_sic solent_sic_r
BLOCK ?= solent_sic
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS))
endif
BLOCK_DIR := flow/$(BLOCK)
BLOCK_BUILD := build/$(BLOCK)
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
CLIP_BUILD := $(BLOCK_BUILD)/clip_flag
HOLD_BUILD := $(BLOCK_BUILD)/clip_hold

# A block may name its own design JSON, constraints and synthesis folder in its design.mk.
ifneq ($(wildcard $(BLOCK_DIR)/design.mk),)
include $(BLOCK_DIR)/design.mk
endif
DESIGN_JSON ?= design.json
CONSTRAINTS_DIR ?= constraints
export CONSTRAINTS_DIR
SYNTH_DIR ?= build/synth
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The layouts start from the netlist of the RTL as released before the stream reset mend, which a copy
# recovers by taking the mend's patch back out with no fuzz, and the stream reset stage makes the mend on the
# routed layout. The netlist of the RTL as it stands, synthesized apart, is the reference of the sign-off.
MEND_PATCH := eco/stream_reset/stream_reset.patch
RELEASED_DIR ?= build/released
RELEASED_FROM ?= rtl
LAYOUT_FILES := $(patsubst $(RELEASED_FROM)/%,$(RELEASED_DIR)/rtl/%,$(DESIGN_FILES))
REFERENCE_SYNTH_DIR ?= build/stream_reset/synth

# build output goes through the build link, or into a plain folder on a clean clone
$(shell if [ ! -d build/ ]; then if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir build; fi; fi)

# A stage's stamp is rewritten only when the content of its inputs or its settings change,
# so dates alone never redo a stage. The new stamp has a name of its own in each shell, since the two
# blocks can build side by side and share the grade and synthesis stamps.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE grade synth lanes bench early equivalence ci signoff
FORCE:

# grade set-up
LIBERTY_LISTS := flow/liberty.tcl $(wildcard flow/liberty/*.txt)
GRADE_KIT := $(LIBERTY_LISTS) $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(sort $(shell grep -hv '^\#' flow/liberty/*.txt))) \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/config.mk

build/grade/inputs.stamp: FORCE
	$(call content_stamp,scripts/grade_setup.tcl design.json $(GRADE_KIT))

build/grade/grade.sdc build/grade/clock_trunk.tcl &: build/grade/inputs.stamp
	tclsh scripts/grade_setup.tcl $(PLATFORM_DIR) build/grade

grade: build/grade/grade.sdc build/grade/clock_trunk.tcl

# The last netlist and layout are those of global placement where the flow is present, else synthesis.
ifneq ($(wildcard flow/flow.mk),)
EQUIV_NETLIST ?= $(BLOCK_BUILD)/place/solent_sic.v
EARLY_LAYOUT ?= $(BLOCK_BUILD)/place/solent_sic.def
endif

# synthesis, trial sizes, equivalence
include tools/tools.mk

synth: $(SYNTH_DIR)/solent_sic.v $(REFERENCE_SYNTH_DIR)/solent_sic.v

# testbench and the simulator's runs
include tb/bench.mk tools/sim.mk

# floorplan and placement
ifneq ($(wildcard flow/flow.mk),)
include $(BLOCK_DIR)/block.mk flow/flow.mk

$(BLOCK_BUILD)/place/solent_sic.def $(BLOCK_BUILD)/place/solent_sic.v: $(BLOCK_BUILD)/place/solent_sic.odb ;

# the output clip flag of release 3.1, a metal-only change of the block's released layout
include flow/clip_flag.mk
endif

# the project's own sign-off checks
include scripts/checks.mk scripts/liberty.mk

# run-record reports of a routed layout
include scripts/reports.mk

# hand-off views of the routed block, read from its layout and its last sign-off run
VIEWS_LAYOUT := $(BLOCK_BUILD)/stream_reset/solent_sic
VIEWS_SIGNOFF := build/signoff/$(BLOCK)
VIEWS_DIR := $(BLOCK_BUILD)/views
include flow/views.mk flow/handoff.mk

# the views of the block's metal-only change follow those of its base
.PHONY: views
VIEW_TARGETS := lef liberty netlists spef sdc pin-table spare-map reports
views: $(VIEW_TARGETS)
ifneq ($(filter $(BLOCK),$(CHANGED_BLOCKS)),)
views: clip-flag-views
include flow/change_views.mk
endif

# sign-off constraints and taps before routing
EARLY_LAYOUT ?= $(SYNTH_DIR)/solent_sic.v

early: grade $(EARLY_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_LAYOUT)

ci: place equivalence early check-floorplan

# Whole sign-off of every block and of its metal-only changes, and the project's own checks on each of the
# layouts. The checks run even where the sign-off fails, and the target fails if either does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. signoff-block and signoff-changes take the block that BLOCK
# names, and signoff-block builds every file that the block's sign-off reads: the block's own synthesis, which
# holds the reference netlist of the RTL as it stands, and its layout through GDS.
SIGNOFF_ARGS ?=

.PHONY: signoff-block
signoff: grade
	status=0; \
	for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory BLOCK=$$block signoff-block || status=1; \
	  $(MAKE) --no-print-directory BLOCK=$$block signoff-changes || status=1; \
	done; \
	exit $$status

# the metal-only changes made on each block's released layout
.PHONY: signoff-changes
signoff-changes:
ifneq ($(filter $(BLOCK),$(CHANGED_BLOCKS)),)
signoff-changes: signoff-clip-flag
endif
-include $(BLOCK_DIR)/changes.mk

signoff-block: grade synth layout
	@mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) own-checks || status=1; \
	exit $$status

# Every file under build/ that a block's sign-off configuration names (netlist, DEF, GDS, the frozen check's
# start, the design and the faults' needs) must be built by signoff-block, and every file that a change's
# configuration names by signoff-changes, read from make's database of each block. The bad input is a copy of
# this file whose signoff-block leaves out the block's synthesis, which must fail on the faster grade's
# reference netlist.
SIGNOFF_INPUTS_DIR := build/signoff_inputs
SIGNOFF_INPUTS_BAD := $(SIGNOFF_INPUTS_DIR)/bad

# the database of make's reading of the file $(1) for block $(2), written to $(3); question mode runs no recipe,
# and exit status 2 is an error of make
define signoff_database
	$(MAKE) --no-print-directory -f $(1) -pq BLOCK=$(2) FORCE > $(3) 2>&1 || [ $$? -eq 1 ]
endef

.PHONY: check-signoff-inputs check-signoff-inputs-bad
check-signoff-inputs:
	@mkdir -p $(SIGNOFF_INPUTS_DIR)
	status=0; \
	for block in $(BLOCKS); do \
	  $(call signoff_database,Makefile,$$block,$(SIGNOFF_INPUTS_DIR)/$$block.db) || status=1; \
	  python3 scripts/check_signoff_inputs.py $(SIGNOFF_INPUTS_DIR)/$$block.db signoff-block signoff/$$block.toml \
	    $$(for change in signoff/$${block}_clip_*.toml; do echo signoff-changes $$change; done) || status=1; \
	done; \
	exit $$status

check-signoff-inputs-bad:
	@mkdir -p $(SIGNOFF_INPUTS_BAD)
	sed 's/^signoff-block: grade synth layout$$/signoff-block: grade layout/' Makefile > $(SIGNOFF_INPUTS_BAD)/Makefile
	! cmp -s Makefile $(SIGNOFF_INPUTS_BAD)/Makefile
	$(call signoff_database,$(SIGNOFF_INPUTS_BAD)/Makefile,solent_sic_fast,$(SIGNOFF_INPUTS_BAD)/solent_sic_fast.db)
	! python3 scripts/check_signoff_inputs.py $(SIGNOFF_INPUTS_BAD)/solent_sic_fast.db signoff-block \
	  signoff/solent_sic_fast.toml > $(SIGNOFF_INPUTS_BAD)/check.txt
	grep "^FAIL signoff_inputs: signoff-block does not build build/solent_sic_fast/stream_reset/synth/solent_sic.v" \
	  $(SIGNOFF_INPUTS_BAD)/check.txt | sed 's/^FAIL/expected failure:/'
