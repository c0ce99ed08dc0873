source flow/common.tcl
source flow/corners.tcl

proc input_file {path} {
    if {![file exists $path]} {
        fail "no file $path"
    }
    return $path
}

proc input {name} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    input_file $::env($name)
}

set release $::env(LLR_RELEASE)
set part $::env(LLR_PART)
set database [input LLR_DB]
set out $::env(LLR_OUT)
set ::clock_tree_built 1

# loading
# routed: one corner a session on the release's own SPEF, as sign-off times. global_route: the
# session of the repair on the global routes, both corners loaded, with the constraints read as
# that release's flow read them.

switch $part {
    routed {
        set corners [list $::env(LLR_CORNER)]
        set spef [input LLR_SPEF]

        # the SPEF must be the database's own: the same hold buffers in its name map
        set spef_buffers {}
        set channel [open $spef]
        while {[gets $channel line] >= 0} {
            if {[string match "\*D_NET*" $line]} break
            if {[regexp {^\*\d+ (hold\d+)$} $line -> name]} {
                lappend spef_buffers $name
            }
        }
        close $channel
        foreach lib [corner_libraries $corners] {
            read_liberty $lib
        }
        read_db $database
        read_layer_rc
        read_constraints $corners [list read_spef $spef]
        set parasitics "extracted, [file tail $spef]"
        set margin 0.0
    }
    global_route {
        set corners {slow fast}
        set libraries [concat $::env(SS_LIBS) $::env(FF_LIBS) $::env(MACRO_LIBS)]
        if {$::env(LLR_PICK) eq "routes"} {
            set libraries [lsort -unique $libraries]
        }
        # Where a cell is in several libraries, the timer takes its delays from the last read until
        # the scenes are defined, so release 1.1's order is kept for its pick.
        foreach lib $libraries {
            read_liberty $lib
        }
        read_db $database
        read_layer_rc
        set_dont_use $::env(DONT_USE_CELLS)
        set_routing_layers -signal $signal_layers -clock $clock_tree_layers
        switch $::env(LLR_PICK) {
            routes {
                read_constraints $corners {estimate_parasitics -placement}
                global_route
                estimate_parasitics -global_routing
                read_modes
                set parasitics "global route estimate, references picked on it"
            }
            bare {
                read_modes
                foreach mode {func shift} {
                    foreach corner $corners {
                        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
                    }
                }
                global_route
                estimate_parasitics -global_routing
                set parasitics "global route estimate, references picked without parasitics"
            }
            default {
                fail "LLR_PICK is $::env(LLR_PICK), not routes or bare"
            }
        }
        set margin $hold_margin
        report_scenes [file tail $out]
    }
    default {
        fail "LLR_PART is $part, not routed or global_route"
    }
}
set block [ord::get_db_block]
set figures {}

if {$part eq "routed"} {
    set database_buffers [lmap inst [$block getInsts] {expr {[regexp {^hold\d+$} [$inst getName]] ? [$inst getName] : [continue]}}]
    if {[lsort $spef_buffers] ne [lsort $database_buffers]} {
        fail "[file tail $spef] names [llength $spef_buffers] hold buffers and [file tail $database] holds [llength $database_buffers],\
            not the same"
    }
}

proc figure {name value} {
    dict set ::figures $name $value
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

proc most {values} {
    expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}
}

proc least {values} {
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}
}

proc register_group {name} {
    regsub -all {\\?\[\d+\\?\]} [lindex [split $name "\$"] 0] {} group
    return $group
}

proc port_group {port} {
    regsub {\[\d+\]$} $port {} group
    return $group
}

# llr inputs and the registers that capture them
# Each port net is followed forward through combinational cells to the first register or macro
# pin; the hold buffers met on the way are the port's.

set ports {}
foreach bterm [$block getBTerms] {
    if {[string match llr_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
    }
}
if {[llength $ports] != 544} {
    fail "[llength $ports] llr inputs, not 544"
}

proc is_register {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

set port_buffers {}
set port_ends {}
set buffer_ports {}
set buffer_ends {}
foreach port $ports {
    set queue [list [list [[$block findBTerm $port] getNet] {}]]
    set seen {}
    dict set port_buffers $port {}
    dict set port_ends $port {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net chain
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict size $seen] > 4096} {
            fail "the cone of $port passes 4096 nets"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict lappend port_ends $port [$inst getName]
                foreach buffer $chain {
                    dict set buffer_ends $buffer [$inst getName] 1
                }
                continue
            }
            set next $chain
            if {[regexp {^hold\d+$} [$inst getName]]} {
                lappend next [$inst getName]
                dict set buffer_ports [$inst getName] $port 1
                if {[$inst getName] ni [dict get $port_buffers $port]} {
                    dict lappend port_buffers $port [$inst getName]
                }
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    if {![llength [dict get $port_ends $port]]} {
        fail "$port reaches no register"
    }
}

set all_buffers 0
foreach inst [$block getInsts] {
    incr all_buffers [regexp {^hold\d+$} [$inst getName]]
}
set registers {}
dict for {port names} $port_ends {
    foreach name $names {
        dict lappend registers $name $port
    }
}
set buffered_registers {}
dict for {buffer names} $buffer_ends {
    foreach name [dict keys $names] {
        dict set buffered_registers $name 1
    }
}
figure hold_buffers $all_buffers
figure llr_buffers [dict size $buffer_ports]
figure llr_ends [dict size $registers]
figure buffered_ends [dict size $buffered_registers]

set report [open $out.txt w]
puts $report "$release, $part, [join $corners { and }], $parasitics, [file tail $database]"
puts $report "hold buffers $all_buffers, on llr inputs [dict size $buffer_ports], llr capture registers [dict size $registers],\
    [dict size $buffered_registers] of them behind a hold buffer"

# buffers by port group, capture register group and stage
# A buffer behind the saturation logic serves every bit of its LLR, and one at an enable mux also
# llr_tvalid, so a buffer counts once under the set of port groups that reach it.

set stage_names {}
foreach {step def} [expr {[info exists ::env(LLR_STAGES)] ? $::env(LLR_STAGES) : {}}] {
    set names {}
    set channel [open [input_file $def]]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
            dict set names $name 1
        }
    }
    close $channel
    lappend stage_names $step $names
}

set by_ports {}
set by_registers {}
set by_stage {}
dict for {buffer reached} $buffer_ports {
    dict incr by_ports [join [lsort -unique [lmap port [dict keys $reached] {port_group $port}]] +]
    dict incr by_registers [join [lsort -unique [lmap name [dict keys [dict get $buffer_ends $buffer]] {register_group $name}]] +]
    set added $::env(LLR_LAST_STAGE)
    foreach {step names} $stage_names {
        if {[dict exists $names $buffer]} {
            set added $step
            break
        }
    }
    dict incr by_stage $added
}
foreach {title counts} [list "port groups" $by_ports "capture register groups" $by_registers "stage that added them" $by_stage] {
    puts $report "\nllr hold buffers by $title"
    foreach key [lsort [dict keys $counts]] {
        puts $report [format "  %-40s %5d" $key [dict get $counts $key]]
    }
}
foreach {step count} $by_stage {
    figure buffers_$step $count
}
set masters {}
foreach buffer [dict keys $buffer_ports] {
    dict incr masters [[[$block findInst $buffer] getMaster] getName]
}
puts $report "\nllr hold buffers by cell"
dict for {master count} $masters {
    puts $report [format "  %-40s %5d" $master $count]
}

puts $report "\nllr inputs by the hold buffers on their way"
puts $report [format "  %-12s %6s %6s %6s %6s %6s" group ports none 1 2 "3+"]
set with_buffers 0
foreach group {llr_tdata llr_tuser llr_tvalid llr_tlast} {
    set histogram {0 0 1 0 2 0 3 0}
    set count 0
    foreach port $ports {
        if {[port_group $port] ne $group} continue
        incr count
        set buffers [llength [dict get $port_buffers $port]]
        dict incr histogram [expr {min($buffers, 3)}]
        incr with_buffers [expr {$buffers > 0}]
    }
    puts $report [format "  %-12s %6d %6d %6d %6d %6d" $group $count {*}[dict values $histogram]]
}
figure ports_with_buffers $with_buffers

puts $report "\ncapture registers by group"
puts $report [format "  %-28s %6s %9s" group all buffered]
set groups {}
dict for {name reached} $registers {
    dict update groups [register_group $name] counts {
        if {![info exists counts]} {
            set counts {0 0}
        }
        lset counts 0 [expr {[lindex $counts 0] + 1}]
        lset counts 1 [expr {[lindex $counts 1] + [dict exists $buffered_registers $name]}]
    }
}
dict for {group counts} $groups {
    puts $report [format "  %-28s %6d %9d" $group {*}$counts]
}
set llrs {}
foreach name [dict keys $buffered_registers] {
    if {[regexp {llr_capture_data\\?\[(\d+)} $name -> bit]} {
        dict set llrs [expr {$bit / 4}] 1
    }
}
puts $report "  LLRs with a buffered capture register: [dict size $llrs] of 64"
figure buffered_llrs [dict size $llrs]

# places
# A capture register's distance is the Manhattan distance from the pins of the ports that reach it.

set distance {}
foreach {name reached} $registers {
    lassign [centre [$block findInst $name]] x y
    dict set distance $name [mean [lmap port $reached {
        lassign [pin_place $port] port_x port_y
        expr {abs($x - $port_x) + abs($y - $port_y)}
    }]]
    dict set place $name [list $x $y]
}
set buffered_distance [lmap name [dict keys $buffered_registers] {dict get $distance $name}]
set free_distance [lmap name [dict keys $registers] {expr {[dict exists $buffered_registers $name] ? [continue] : [dict get $distance $name]}}]
set xs [lmap {name xy} $place {lindex $xy 0}]
set ys [lmap {name xy} $place {lindex $xy 1}]
set pin_ys [lmap port $ports {lindex [pin_place $port] 1}]
lassign [pin_place llr_clk] clock_pin_x clock_pin_y
lassign [centre [$block findInst u_clocks.u_div4_gate.u_icg]] gate_x gate_y
puts $report "\nplaces (um)"
puts $report [format "  llr input pins              x 0.0, y %.1f to %.1f" [least $pin_ys] [most $pin_ys]]
puts $report [format "  llr_clk pin                 %.1f, %.1f" $clock_pin_x $clock_pin_y]
puts $report [format "  clk_div4 gate               %.1f, %.1f" $gate_x $gate_y]
puts $report [format "  capture registers           x %.1f to %.1f (mean %.1f), y %.1f to %.1f" [least $xs] [most $xs] [mean $xs] \
    [least $ys] [most $ys]]
puts $report [format "  from their pins             mean %.1f, most %.1f" [mean [dict values $distance]] [most [dict values $distance]]]
puts $report [format "  behind a hold buffer        %d, mean %.1f" [llength $buffered_distance] [mean $buffered_distance]]
puts $report [format "  without                     %d, mean %.1f" [llength $free_distance] [mean $free_distance]]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $report [format "  region %-20s x %.1f to %.1f, y %.1f to %.1f" [$region getName] [microns [$box xMin]] \
            [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    }
}
figure distance_mean [format %.1f [mean [dict values $distance]]]
figure distance_most [format %.1f [most [dict values $distance]]]
figure distance_buffered [format %.1f [mean $buffered_distance]]
figure distance_free [format %.1f [mean $free_distance]]
figure gate_place [format "%.1f, %.1f" $gate_x $gate_y]

# clock arrivals, midway between early and late, as the reference is picked

proc midpoints {pins clock scene} {
    lmap pin $pins {
        lassign [clock_arrival_at $pin $clock $scene] early late
        expr {($early + $late) / 2.0}
    }
}

set_mode func
set div4_pins [lmap pin [all_registers -clock clk_div4 -clock_pins] {get_full_name $pin}]
set_mode shift
set scan_pins [lmap pin [all_registers -clock scan_clk -clock_pins] {get_full_name $pin}]
if {![llength $div4_pins] || ![llength $scan_pins]} {
    fail "no register on clk_div4 in func or on scan_clk in shift"
}

# timing of every llr end
# The reference arrival is the early one at the port, the capture the late one at the register's
# clock pin. The need is the least path delay from port to register that hold asks for, and the
# buffers' share runs from the pin that drives the first hold buffer of a chain to the output of
# the last one.

set llr_inputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast llr_tuser[*]}]
set ends_file [open $out.ends w]
puts $report "\nllr ends by scene (ps), margin $margin"
puts $report [format "  %-11s %-48s %7s %7s %7s %7s %7s %5s %7s %7s %7s %7s %7s %5s %5s %7s" scene reference early middle "mean" \
    capture div4 below fix "most" slack need path buffered short most]
foreach mode {func shift} {
    set_mode $mode
    set reference_pin [expr {$mode eq "shift" ? [dict get [port_references shift] scan_clk reference] : ""}]
    foreach corner $corners {
        set scene ${mode}_$corner
        set paths [find_timing_paths -scenes $scene -path_delay min -from $llr_inputs -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 1e6]
        set slacks {}
        set captures {}
        set references {}
        set needs {}
        set delays {}
        set fixes {}
        set shorts {}
        set buffered 0
        foreach path $paths {
            if {![$path is_check]} continue
            set slack [get_property $path slack]
            set points [get_property $path points]
            set reference [get_property [lindex $points 0] arrival]
            set arrival [get_property [lindex $points end] arrival]
            set capture [expr {[$path target_clk_arrival] * 1e12}]
            set share 0.0
            set before ""
            set start ""
            foreach point $points {
                set name [get_full_name [get_property $point pin]]
                if {[regexp {^hold\d+/A$} $name]} {
                    if {$start eq ""} {
                        set start [get_property $before arrival]
                    }
                } elseif {[regexp {^hold\d+/Y$} $name]} {
                    set last [get_property $point arrival]
                } elseif {$start ne ""} {
                    set share [expr {$share + $last - $start}]
                    set start ""
                }
                set before $point
            }
            lappend slacks $slack
            lappend references $reference
            lappend captures $capture
            lappend needs [expr {$arrival - $slack - $reference}]
            lappend delays [expr {$arrival - $reference - $share}]
            if {$slack < $margin} {
                lappend fixes [expr {$margin - $slack}]
            }
            if {$share > 0.0} {
                incr buffered
                if {$share > $slack} {
                    lappend shorts [expr {$share - $slack}]
                }
            }
            set end [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
            regsub -all {\\} $end {} end
            puts $ends_file [join [list $scene $end [get_full_name [get_property $path startpoint]] [format %.2f $slack] \
                [format %.2f $reference] [format %.2f $capture] [format %.2f [lindex $needs end]] [format %.2f $share]] \t]
        }
        if {[llength $slacks] != [dict size $registers]} {
            fail "$scene times [llength $slacks] llr ends, the trace found [dict size $registers]"
        }
        if {$mode eq "shift"} {
            set middle [lindex [midpoints [list $reference_pin] scan_clk $scene] 0]
            set clock_mean [mean [midpoints $scan_pins scan_clk $scene]]
            set div4 [mean [midpoints $div4_pins scan_clk $scene]]
            set label $reference_pin
        } else {
            set middle [mean $references]
            set clock_mean [mean $references]
            set div4 [mean [midpoints $div4_pins clk_div4 $scene]]
            set label "llr_clk port"
        }
        puts $report [format "  %-11s %-48s %7.1f %7.1f %7.1f %7.1f %7.1f %5d %7.1f %7.1f %7.1f %7.1f %7.1f %5d %5d %7.1f" \
            $scene $label [mean $references] $middle $clock_mean [mean $captures] $div4 [llength $fixes] [mean $fixes] \
            [most $fixes] [least $slacks] [mean $needs] [least $delays] $buffered [llength $shorts] [most $shorts]]
        foreach {name value} [list reference $label reference_early [mean $references] reference_middle $middle \
                clock_mean $clock_mean capture [mean $captures] div4_mean $div4 below [llength $fixes] fix_mean [mean $fixes] \
                fix_most [most $fixes] worst [least $slacks] need_mean [mean $needs] need_most [most $needs] \
                path_least [least $delays] path_mean [mean $delays] buffered $buffered short [llength $shorts] \
                short_most [most $shorts]] {
            if {![string is integer -strict $value] && [string is double -strict $value]} {
                set value [format %.1f $value]
            }
            figure ${scene}_$name $value
        }
    }
}
close $ends_file

# setup of the same ends, where the slow corner is loaded
if {"slow" in $corners} {
    set_mode func
    set worst [lindex [find_timing_paths -scenes func_slow -path_delay max -from $llr_inputs -group_path_count 1] 0]
    puts $report [format "\nllr ends, worst setup at func_slow: %.1f ps at %s" [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    figure func_slow_setup [format %.1f [get_property $worst slack]]
}
puts $report "\nreference: early arrival at the register or port that the inputs count from, its middle arrival and the\
    mean middle arrival of its clock's registers; capture: late arrival at the llr capture registers; div4: mean middle\
    arrival of the clk_div4 registers; below and fix: ends below the margin and the hold they lack; need: least path\
    delay from port to register that hold asks for; path: least port to register delay without the hold buffers;\
    short: buffered ends that would miss without their buffers, and by how much"
close $report

set channel [open $out.figures w]
dict for {name value} $figures {
    puts $channel "$name\t$value"
}
close $channel
puts [exec cat $out.txt]
