# release 1.2 ECO on release 1.1's routed database

set eco_start_db $::env(ECO_START_DB)
set eco_patch_netlist $::env(ECO_PATCH_DIR)/sfe_eco_patch.v
set eco_patch_registers $::env(ECO_PATCH_DIR)/registers.tsv
set eco_synth_registers $::env(ECO_SYNTH_DIR)/registers.tsv
set eco_prefix eco1_

# patch ports and the nets of release 1.1 that they take: the net on a pin of a named cell, a
# named net or a port; an output takes over the input pin that it names
# The decision stage's average sum and mode, and the shift and difference that start its paths,
# are tapped through a buffer at the pin: their loads alone cost release 1.1's paths to the
# user state write data up to 47 ps.
set eco_taps {
    scan_en            {pin u_regs.u_threshold_gate.u_icg SE}
    scan_mode          {port scan_mode}
    reset_bypass       {net u_resets.reset_bypass}
    reset_active_n     {pin u_resets.reset_active$_DFF_P_ QN}
    stage6_n           {pin u_decision.stage[6]$_DFF_P_ QN}
    average11_n        {pin u_decision.average[11]$_DFF_P_ QN}
    access_write_n     {pin u_regs.access_write$_DFF_P_ QN}
    state_read_n       {pin u_regs.state_read$_DFFE_PP_ QN}
    state_done_n       {pin u_decision.state_done$_DFF_P_ QN}
    run_active_n       {pin u_resets.run_active$_DFF_P_ QN}
    error_old          {pin u_regs.response_error$_DFFE_PP_ D}
    error_new          {take u_regs.response_error$_DFFE_PP_ D}
}
foreach bit {0 1} {
    lappend eco_taps mode\[$bit\] [list pin u_decision.dec_mode\[$bit\]\$_DFF_P_ D buffered]
    lappend eco_taps cfg_shift_n\[$bit\] [list pin u_regs.cfg_shift\[$bit\]\$_DFFE_PP_ QN buffered]
    lappend eco_taps access_state_n\[$bit\] [list pin u_regs.access_state\[$bit\]\$_DFF_P_ QN]
}
foreach bit {11 12} {
    lappend eco_taps difference_n\[$bit\] [list pin u_decision.difference\[$bit\]\$_DFF_P_ QN buffered]
}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend eco_taps new_average\[$bit\] [list pin u_decision.dec_avg\[$bit\]\$_DFF_P_ D buffered]
    lappend eco_taps cfg_low_n\[$bit\] [list pin u_regs.cfg_low\[$bit\]\$_DFF_P_ QN]
    lappend eco_taps cfg_high_n\[$bit\] [list pin u_regs.cfg_high\[$bit\]\$_DFF_P_ QN]
    lappend eco_taps access_address_n\[$bit\] [list pin u_regs.access_address\[$bit\]\$_DFF_P_ QN]
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend eco_taps rdata_old\[$bit\] [list pin u_regs.response_rdata\[$bit\]\$_DFFE_PP_ D]
    lappend eco_taps rdata_new\[$bit\] [list take u_regs.response_rdata\[$bit\]\$_DFFE_PP_ D]
}

# The new gate hangs on the clock pin net of the nearest clk_core register gate, so that its flops
# arrive with that gate's. The strobe flop is a free register and hangs on the leaf of count_none:
# on a gate's clock pin net it would see the clock about 120 ps ahead of the free registers, which
# cost its path 58 ps of setup and took the clk_core skew past its limit.
set eco_flop_clock {u_decision.count_none$_DFF_P_ CLK}
set eco_clock_port clk
set eco_tap_buffer BUFx2_ASAP7_75t_SL
# The counter's flops land up to 15 um apart, where the freed sites are, and the RTL's ICGx2 then
# left their clock slew at 70 ps at TT against the limit of 60.
set eco_gate_cell ICGx4_ASAP7_75t_R
set eco_clock_domain clk_core

# nets with more pins than this give no pull to the place of a new cell
set eco_pull_fanout 12
# fillers are taken out this far around the new cells' places; those that no new cell covers go back
set eco_clear_margin 5.0
set eco_filler_prefix FILLER_ECO1_

# Repair reaches for this much setup slack on the new paths; the next worst end of release 1.1 in
# the flow's view has 57 ps, so no old path is a candidate.
set eco_setup_margin 40.0
