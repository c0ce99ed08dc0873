set out $::env(CLASSES_OUT)
file mkdir [file dirname $out]

proc ps {value} { format %.4f $value }

# same libraries, layout and parasitics as sign-off's timing session
foreach lib $::env(CLASSES_LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(CLASSES_LEF) {
    read_lef $lef
}
read_def $::env(CLASSES_DEF)
read_spef $::env(CLASSES_SPEF)

# The constraints pick each port's reference register from the clock arrivals as they are read,
# so the parasitics come first. They are read again afterwards because a net that the reference
# search has already reduced keeps that model through the set_load of the constraints.
set ::clock_tree_built 1
cd $::env(CLASSES_ROOT)
source $::env(CLASSES_SDC)
read_spef $::env(CLASSES_SPEF)

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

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

# every end with its worst setup path, one line for each path group that reaches it
write_ends $out.ends.tsv [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
puts "worst setup [ps [worst_slack -max]] ps, hold [ps [worst_slack -min]] ps"

# each crossing on its own, from the launch clock's registers outside the reset block
# The worst path of a divided-clock end comes from a port or from the reset block, whose flops reach
# every divided register, and would hide the crossing. A search also frees the paths of the one
# before, so each is written at once.
write_ends $out.crossings.tsv {}
foreach {launch capture} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core} {
    set starts [lmap cell [all_registers -clock $launch -cells] {
        expr {[string match u_resets.* [get_full_name $cell]] ? [continue] : $cell}
    }]
    write_ends $out.crossings.tsv [find_timing_paths -from $starts -to [get_clocks $capture] \
        -path_delay max -group_path_count 100000000 -endpoint_path_count 1] a
}

# the worst path of each class in full, one class, end and start a line
if {[info exists ::env(CLASSES_PATHS)] && $::env(CLASSES_PATHS) ne ""} {
    set listed [open $::env(CLASSES_PATHS)]
    set requests [split [string trim [read $listed]] \n]
    close $listed
    file delete $out.paths.rpt $out.paths.json
    foreach request $requests {
        lassign [lrange [split $request \t] 1 2] end start
        set to [expr {[string first / $end] < 0 ? [get_ports -quiet $end] : [get_pins -quiet $end]}]
        # a path starts at a port or at the instance whose output launches it
        set from [expr {[string first / $start] < 0 ? [get_ports -quiet $start] : [get_cells -quiet [file dirname $start]]}]
        if {![llength $to] || ![llength $from]} {
            puts "timing-classes: FAIL no path from $start to $end in the layout"
            exit 1
        }
        report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
            -fields {slew cap fanout input_pins net} -digits 3 -no_line_splits >> $out.paths.rpt
        report_checks -path_delay max -from $from -to $to -format json >> $out.paths.json
    }
}
