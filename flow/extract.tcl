read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance; the platform's figures are the kit's.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $rc]
close $rc
set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text]
if {![llength $vias]} {
    puts "FLOW FAIL: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
    exit 1
}
foreach {line via kilohms} $vias {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
