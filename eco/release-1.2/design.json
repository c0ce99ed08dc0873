{
  "top": "patna_sfe",
  "files": [
    "build/eco/src/rtl/sfe_sync.v",
    "build/eco/src/rtl/sfe_clock_mux.v",
    "build/eco/src/rtl/sfe_clock_gate.v",
    "build/eco/src/rtl/sfe_clock_buffer.v",
    "build/eco/src/rtl/sfe_sram_256x128.v",
    "build/eco/src/rtl/sfe_sram_256x64.v",
    "build/eco/src/rtl/sfe_sram_64x28.v",
    "build/eco/src/rtl/sfe_clocks.v",
    "build/eco/src/rtl/sfe_resets.v",
    "build/eco/src/rtl/sfe_ingress.v",
    "build/eco/src/rtl/sfe_sinr.v",
    "build/eco/src/rtl/sfe_exponent.v",
    "build/eco/src/rtl/sfe_decision.v",
    "build/eco/src/rtl/sfe_prb_buffer.v",
    "build/eco/src/rtl/sfe_llr_ingress.v",
    "build/eco/src/rtl/sfe_compressor_lane.v",
    "build/eco/src/rtl/sfe_compressor.v",
    "build/eco/src/rtl/sfe_packer.v",
    "build/eco/src/rtl/sfe_apb.v",
    "build/eco/src/rtl/sfe_regs.v",
    "build/eco/src/rtl/patna_sfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfe_tb",
    "files": [
      "build/eco/src/tb/sfe_model.sv",
      "build/eco/src/tb/sfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=modes +seed=2",
      "+test=mac_stall +seed=3",
      "+test=malformed +seed=4",
      "+test=gaps +seed=5",
      "+test=symbols +seed=6",
      "+test=llr +seed=7",
      "+test=llr_rate +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_random +seed=11 +verilator+rand+reset+2",
      "+test=downgraded +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/sfe_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "prb_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}