SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# build output goes through the build link, or into a plain folder on a clean clone
$(shell if [ ! -d build/ ]; then if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir build; fi; fi)

# A stage's stamp is rewritten only when the content of its inputs or its settings change,
# so dates alone never redo a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE grade synth lanes bench early equivalence ci signoff stall-flag stall-flag-source
FORCE:

# grade set-up
GRADE_KIT := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*.lib*)) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/config.mk

build/grade/inputs.stamp: FORCE
	$(call content_stamp,scripts/grade_setup.tcl design.json $(GRADE_KIT))

build/grade/grade.sdc build/grade/clock_trunk.tcl &: build/grade/inputs.stamp
	tclsh scripts/grade_setup.tcl $(PLATFORM_DIR) build/grade

grade: build/grade/grade.sdc build/grade/clock_trunk.tcl

# The last netlist and layout are those of global placement where the flow is present, else synthesis.
ifneq ($(wildcard flow/flow.mk),)
EQUIV_NETLIST ?= build/place/solent_sic.v
EARLY_LAYOUT ?= build/place/solent_sic.def
endif

# Release 1.2 is the patch of eco/stall_flag applied to a copy of the sources, and a metal-only change of the
# routed layout of release 1.1.
STALL_FLAG_BUILD := build/stall_flag
STALL_FLAG_PATCH := eco/stall_flag/stall_flag.patch
STALL_FLAG_COPIED := design.json $(sort $(wildcard rtl/* tb/* models/*))

# design files of a design JSON that the build writes, read when the recipe runs
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(STALL_FLAG_BUILD)/source.stamp: FORCE
	$(call content_stamp,$(STALL_FLAG_PATCH) scripts/relocate_design.py $(STALL_FLAG_COPIED))

$(STALL_FLAG_BUILD)/design.json: $(STALL_FLAG_BUILD)/source.stamp
	rm -rf $(STALL_FLAG_BUILD)/src $@
	mkdir -p $(STALL_FLAG_BUILD)/src
	cp --parents $(STALL_FLAG_COPIED) $(STALL_FLAG_BUILD)/src
	patch -p1 --no-backup-if-mismatch -d $(STALL_FLAG_BUILD)/src < $(STALL_FLAG_PATCH) > $(STALL_FLAG_BUILD)/patch.log 2>&1 \
	  || { cat $(STALL_FLAG_BUILD)/patch.log; exit 1; }
	cat $(STALL_FLAG_BUILD)/patch.log
	python3 scripts/relocate_design.py $(STALL_FLAG_BUILD)/src/design.json $(STALL_FLAG_BUILD)/src $@

stall-flag-source: $(STALL_FLAG_BUILD)/design.json

# synthesis, trial sizes, equivalence
include tools/tools.mk

synth: build/synth/solent_sic.v

# testbench and the simulator's runs
include tb/bench.mk tools/sim.mk

# floorplan and placement
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk

build/place/solent_sic.def build/place/solent_sic.v: build/place/solent_sic.odb ;
endif

# the project's own sign-off checks
include scripts/checks.mk

# Hand-off views of the routed block, read from its layout and its last sign-off run: those of release 1.2 by
# default, and those of the base with VIEWS_RELEASE=1.1.
VIEWS_RELEASE ?= 1.2
ifeq ($(VIEWS_RELEASE),1.2)
VIEWS_LAYOUT := $(STALL_FLAG_BUILD)/eco/solent_sic
VIEWS_SIGNOFF := build/signoff/solent_sic_stall_flag
VIEWS_DIR := $(STALL_FLAG_BUILD)/views
else ifeq ($(VIEWS_RELEASE),1.1)
VIEWS_LAYOUT := build/eco/solent_sic
VIEWS_SIGNOFF := build/signoff/solent_sic
VIEWS_DIR := build/views
else
$(error VIEWS_RELEASE is 1.2 or 1.1, not $(VIEWS_RELEASE))
endif
include flow/views.mk flow/handoff.mk

.PHONY: views
views: lef liberty netlists spef sdc pin-table spare-map reports

# sign-off constraints and taps before routing
EARLY_LAYOUT ?= build/synth/solent_sic.v

early: grade $(EARLY_LAYOUT)
	signoff run signoff/solent_sic.toml --early $(EARLY_LAYOUT)

ci: place equivalence early check-floorplan

# the change of release 1.2, built for its sign-off
stall-flag: stall-flag-synth stall-flag-gds stall-flag-bench

# Whole sign-off of the base and its own checks, then of the change of release 1.2 and its own checks on the
# changed layout. Each runs even where an earlier one fails, and the target fails if any does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: grade layout
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/solent_sic.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -k stall-flag || status=1; \
	signoff run signoff/solent_sic_stall_flag.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory stall-flag-checks || status=1; \
	exit $$status
