source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/corners.tcl

# A flow stage timed as its own repair timed it, functional mode at SS, written as the sign-off
# session of make timing-classes writes its ends, so that the same rules class them.
set stage $::env(CLASSES_STAGE)
set out $::env(CLASSES_OUT)
set ::clock_tree_built 1
load_design $stage slow
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
switch $::env(CLASSES_PARASITICS) {
    placement {
        read_constraints slow {estimate_parasitics -placement}
    }
    global_routing {
        read_constraints slow {estimate_parasitics -placement}
        global_route
        estimate_parasitics -global_routing
        read_modes
    }
    extracted {
        read_constraints slow [list read_spef $flow_dir/$stage.spef]
    }
    default {
        fail "CLASSES_PARASITICS is $::env(CLASSES_PARASITICS), not placement, global_routing or extracted"
    }
}
set_mode func

proc ps {value} { format %.4f $value }

proc write_ends {file paths {mode w}} {
    set stream [open $file $mode]
    if {$mode eq "w"} {
        puts $stream [join {end start launch capture check slack} \t]
    }
    foreach path $paths {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        set check [expr {[$path is_path_delay] ? "max_delay" : [string map {{ } _} [$path check_role]]}]
        puts $stream [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
            [expr {$launch in {NULL {}} ? "-" : [get_name $launch]}] [expr {$capture in {NULL {}} ? "-" : [get_name $capture]}] \
            $check [ps [get_property $path slack]]] \t]
    }
    close $stream
}

write_ends $out.ends.tsv [find_timing_paths -scenes func_slow -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
write_ends $out.crossings.tsv {}
foreach {launch capture} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core} {
    set starts [lmap cell [all_registers -clock $launch -cells] {
        expr {[string match u_resets.* [get_full_name $cell]] ? [continue] : $cell}
    }]
    write_ends $out.crossings.tsv [find_timing_paths -scenes func_slow -from $starts -to [get_clocks $capture] \
        -path_delay max -group_path_count 100000000 -endpoint_path_count 1] a
}

# the worst path of each class, once the ends are classed
if {[info exists ::env(CLASSES_PATHS)] && [file exists $::env(CLASSES_PATHS)]} {
    set listed [open $::env(CLASSES_PATHS)]
    set requests [split [string trim [read $listed]] \n]
    close $listed
    file delete $out.paths.rpt
    foreach request $requests {
        lassign [split $request \t] name end start
        set to [expr {[string first / $end] < 0 ? [get_ports -quiet $end] : [get_pins -quiet $end]}]
        set from [expr {[string first / $start] < 0 ? [get_ports -quiet $start] : [get_cells -quiet [file dirname $start]]}]
        set stream [open $out.paths.rpt a]
        puts $stream "class $name"
        close $stream
        report_checks -scenes func_slow -path_delay max -from $from -to $to -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 -no_line_splits >> $out.paths.rpt
    }
}
