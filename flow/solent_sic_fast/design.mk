# The faster grade is built from the patched copy of release 3.1, which its own design JSON names, at the
# periods of its own constraints.
DESIGN_JSON := flow/solent_sic_fast/design.json
CONSTRAINTS_DIR := constraints/solent_sic_fast
SYNTH_DIR := build/solent_sic_fast/synth
SYNTH_SOURCE := build/solent_sic_fast/src/patch.log
RELEASED_DIR := build/solent_sic_fast/released
RELEASED_FROM := build/solent_sic_fast/src/rtl
REFERENCE_SYNTH_DIR := build/solent_sic_fast/stream_reset/synth
SYNTH_FOR_DELAY := 1

# Clock gates on register enables of 8 bits or more. The residual and result stage stay ungated under the
# rule for the residual. The output port register and the register port's address, data and read snapshot
# registers load in every cycle in which their port is idle, so a gate on them would stay open.
SYNTH_GATE_BITS := 8
SYNTH_UNGATED := u_residual u_sequencer.u_output.m_axis_rxout_tdata u_regs.write_address u_regs.write_data \
  u_regs.write_strobe u_regs.read_address u_regs.snapshot_*
LAYOUT_NETLIST := $(SYNTH_DIR)/solent_sic.v
LAYOUT_SDC := $(CONSTRAINTS_DIR)/func.sdc
BENCH_DESIGN := $(DESIGN_JSON)
BENCH_DIR := build/solent_sic_fast/bench
XCHECK_DESIGN := $(DESIGN_JSON)

# the patched copy, applied with no fuzz
FAST_PATCH := eco/clip_flag/clip_flag.patch
FAST_COPIED := $(sort $(wildcard rtl/* tb/* models/*))

build/solent_sic_fast/src/source.stamp: FORCE
	$(call content_stamp,$(FAST_PATCH) $(FAST_COPIED))

build/solent_sic_fast/src/patch.log: build/solent_sic_fast/src/source.stamp
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/models
	cp --parents $(FAST_COPIED) $(@D)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(FAST_PATCH) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: fast-source
fast-source: build/solent_sic_fast/src/patch.log
