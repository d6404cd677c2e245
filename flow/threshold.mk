THRESHOLD_INPUTS := flow/corners.tcl flow/threshold.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) build/route/inputs.sha256

.PHONY: threshold

build/threshold/inputs.sha256: FORCE | build/route/solent_sic.odb
	$(call layout_stamp,$(THRESHOLD_INPUTS))

build/threshold/solent_sic.odb: build/threshold/inputs.sha256
	$(call router_stage,flow/threshold.tcl)

build/threshold/solent_sic.def: build/threshold/solent_sic.odb ;

threshold: build/threshold/solent_sic.odb
