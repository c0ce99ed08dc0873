source [file dirname [info script]]/common.tcl

set corner $::env(SDF_CORNER)
set libs [dict get [list slow $::env(SS_LIBS) fast $::env(FF_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $flow_dir/$::env(ROUTED_STAGE).odb
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# cell and wire delays as calculated, without the derates of the constraints
write_sdf -divider . -no_timestamp $::env(SDF_OUT)
