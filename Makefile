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

.PHONY: FORCE grade synth lanes bench early equivalence ci signoff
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

# run-record reports of a routed layout
include scripts/reports.mk

# hand-off views of the routed block, read from its layout and its last sign-off run
VIEWS_LAYOUT := build/threshold/solent_sic
VIEWS_SIGNOFF := build/signoff/solent_sic
VIEWS_DIR := build/views
include flow/views.mk flow/handoff.mk

.PHONY: views
views: lef liberty netlists spef sdc pin-table spare-map reports

# sign-off constraints and taps before routing
EARLY_LAYOUT ?= build/synth/solent_sic.v

early: grade $(EARLY_LAYOUT)
	signoff run signoff/solent_sic.toml --early $(EARLY_LAYOUT)

ci: place equivalence early check-floorplan

# Whole sign-off and the project's own checks. The checks run even where the sign-off fails, and the target
# fails if either does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: grade layout
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/solent_sic.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
