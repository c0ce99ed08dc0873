source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/corners.tcl

# Release 2.0 was built and repaired at 1.0 GHz, so its ends are timed with that grade's constraints.
set func_sdc $::env(FUNC_SDC)
set build $::env(ROUTE_LOSS_BUILD)
set part $::env(ROUTE_LOSS_PART)
set stage $::env(ROUTE_LOSS_STAGE)
set out $report_dir/route_loss_$stage.tsv

set ::clock_tree_built 1
foreach lib [corner_libraries slow] {
    read_liberty $lib
}
read_db $build/$stage.odb
read_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# the global routes as the stage saw them before detailed routing; the routed stages extracted as
# the flow and sign-off extract them
if {$part eq "global"} {
    read_constraints slow {estimate_parasitics -placement}
    global_route
    estimate_parasitics -global_routing
    read_modes
} elseif {$part eq "routed"} {
    if {[file exists $build/$stage.spef]} {
        read_constraints slow [list read_spef $build/$stage.spef]
    } else {
        read_constraints slow [list extract $stage]
    }
} else {
    fail "ROUTE_LOSS_PART is $part, not global or routed"
}
report_scenes route_loss_$stage

set channel [open $out w]
puts $channel [join {end start slack} \t]
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e6] {
    puts $channel [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [format %.2f [get_property $path slack]]] \t]
}
close $channel
puts "written: $out"
