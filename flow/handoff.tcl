source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set ::clock_tree_built 1

# views that no corner changes: abstract, netlist and the constraints of each mode
if {$corner eq "none"} {
    load_scenes 16_eco
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $handoff_dir/$design.v
    write_sdc -mode func $handoff_dir/${design}_func.sdc
    write_sdc -mode shift $handoff_dir/${design}_shift.sdc
    exit
}

# one corner alone, so that its view gets its own delays; the constraints drop the drivers of
# the ports, which belong to the level above
set libs [dict get [list slow [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] fast [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $flow_dir/16_eco.odb
read_layer_rc
read_sdc $::env(HANDOFF_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
