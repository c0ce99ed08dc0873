{
  "top": "patna_sfe",
  "files": [
    "rtl/sfe_sync.v",
    "rtl/sfe_clock_mux.v",
    "rtl/sfe_clock_gate.v",
    "rtl/sfe_clock_buffer.v",
    "rtl/sfe_tie_pair.v",
    "rtl/sfe_sram_256x128.v",
    "rtl/sfe_sram_256x64.v",
    "rtl/sfe_sram_64x28.v",
    "rtl/sfe_clocks.v",
    "rtl/sfe_resets.v",
    "rtl/sfe_ingress.v",
    "rtl/sfe_sinr.v",
    "rtl/sfe_exponent.v",
    "rtl/sfe_decision.v",
    "rtl/sfe_prb_buffer.v",
    "rtl/sfe_llr_ingress.v",
    "rtl/sfe_compressor_lane.v",
    "rtl/sfe_compressor.v",
    "rtl/sfe_packer.v",
    "rtl/sfe_apb.v",
    "rtl/sfe_regs.v",
    "rtl/patna_sfe.v"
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
      "period_ns": 10.0,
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
      "tb/sfe_model.sv",
      "tb/sfe_tb.sv"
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
      "+test=clear +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sfe_model.sv",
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