{
  "top": "solent_sic",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sram_sp_256x32.sv",
    "rtl/sic_rf_64x64.sv",
    "rtl/sic_rf_32x46.sv",
    "rtl/sic_cmul.sv",
    "rtl/sic_tap_update.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_adapt.sv",
    "rtl/sic_acc_tree.sv",
    "rtl/sic_residual.sv",
    "rtl/sic_align.sv",
    "rtl/sic_receive_buffer.sv",
    "rtl/sic_output_buffer.sv",
    "rtl/sic_readback.sv",
    "rtl/sic_sequencer.sv",
    "rtl/sic_regs.sv",
    "rtl/solent_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.808448,
      "target_ns": 1.808448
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
      "tb/sic_model.sv",
      "tb/sic_bench_pkg.sv",
      "tb/solent_sic_tb.sv"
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
  "model": "tb/sic_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
