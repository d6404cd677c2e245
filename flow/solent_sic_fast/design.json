{
  "top": "solent_sic",
  "files": [
    "build/solent_sic_fast/src/rtl/sic_pkg.sv",
    "build/solent_sic_fast/src/rtl/sic_clock_gate.sv",
    "build/solent_sic_fast/src/rtl/sic_sram_sp_256x32.sv",
    "build/solent_sic_fast/src/rtl/sic_rf_64x64.sv",
    "build/solent_sic_fast/src/rtl/sic_rf_32x46.sv",
    "build/solent_sic_fast/src/rtl/sic_cmul.sv",
    "build/solent_sic_fast/src/rtl/sic_tap_update.sv",
    "build/solent_sic_fast/src/rtl/sic_lane.sv",
    "build/solent_sic_fast/src/rtl/sic_adapt.sv",
    "build/solent_sic_fast/src/rtl/sic_acc_tree.sv",
    "build/solent_sic_fast/src/rtl/sic_residual.sv",
    "build/solent_sic_fast/src/rtl/sic_align.sv",
    "build/solent_sic_fast/src/rtl/sic_receive_buffer.sv",
    "build/solent_sic_fast/src/rtl/sic_output_buffer.sv",
    "build/solent_sic_fast/src/rtl/sic_readback.sv",
    "build/solent_sic_fast/src/rtl/sic_sequencer.sv",
    "build/solent_sic_fast/src/rtl/sic_regs.sv",
    "build/solent_sic_fast/src/rtl/solent_sic.sv"
  ],
  "inc": [],
  "defines": [
    "SIC_LOW_POWER"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.627604,
      "target_ns": 1.627604
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "solent_sic_tb",
    "files": [
      "build/solent_sic_fast/src/tb/sic_model.sv",
      "build/solent_sic_fast/src/tb/sic_bench_pkg.sv",
      "build/solent_sic_fast/src/tb/solent_sic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=regs",
      "+test=readback",
      "+test=delay",
      "+test=freeze",
      "+test=saturation",
      "+test=conj"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/solent_sic_fast/src/tb/sic_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/solent_sic_fast/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 36
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
