rtl/sfe_sync.v
rtl/sfe_clock_mux.v
rtl/sfe_clock_gate.v
rtl/sfe_clock_buffer.v
rtl/sfe_tie_pair.v
rtl/wide/sfe_sram_256x256.v
rtl/sfe_sram_256x64.v
rtl/sfe_sram_64x28.v
rtl/sfe_clocks.v
rtl/sfe_resets.v
rtl/sfe_ingress.v
rtl/sfe_sinr.v
rtl/sfe_exponent.v
rtl/sfe_decision.v
rtl/wide/sfe_prb_buffer.v
rtl/sfe_llr_ingress.v
rtl/sfe_compressor_lane.v
rtl/sfe_compressor.v
rtl/sfe_packer.v
rtl/sfe_apb.v
rtl/sfe_regs.v
rtl/patna_sfe.v
