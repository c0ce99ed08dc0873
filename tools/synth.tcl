set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# standard cells first, since the first library sets the units (ps, fF)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names and polarity so that the sign-off rtl check and eqcheck pair them
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# modules named in SYNTH_BLACKBOX stay instances without a body, for a proof that leaves them out
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}

read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# the clock block's cells are instantiated by hand and must stay as written
set_dont_touch [get_cells -quiet $::env(SYNTH_KEEP_CELLS)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_design_area > $out/area.txt
