# the slow and the fast corner; the SRAMs have a typical view only, which serves both

# the layout is built and repaired to the faster grade's functional constraints
set func_sdc $::env(FLOW_SDC)

# The platform prices every clock wire at about 51 ohm/um, while the leaves route on M4 and M5 at
# under 20; at that price a long wire to an SRAM clock pin looks far slower than it routes.
proc read_layer_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# functional mode alone, for building and balancing the clock tree
proc load_corners {name} {
    define_corners slow fast
    foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_db $::flow_dir/$name.odb
    read_layer_rc
    read_sdc $::func_sdc
}

# both modes at both corners, for repair and timing
proc read_modes {} {
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::env(SHIFT_SDC)
}

proc load_scenes {name} {
    foreach lib [concat $::env(SS_LIBS) $::env(FF_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::flow_dir/$name.odb
    read_layer_rc
    read_modes
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
        define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
    }
}

# The constraints choose the reference register of each port budget as they are read, over the
# scenes that exist then, so the scenes are defined and given their parasitics first.
proc corner_libraries {corner} {
    concat [dict get [list slow $::env(SS_LIBS) fast $::env(FF_LIBS)] $corner] $::env(MACRO_LIBS)
}

proc load_design {name corners} {
    set libraries {}
    foreach corner $corners {
        lappend libraries {*}[corner_libraries $corner]
    }
    foreach lib [lsort -unique $libraries] {
        read_liberty $lib
    }
    read_db $::flow_dir/$name.odb
    read_layer_rc
}

proc read_constraints {corners parasitics} {
    foreach mode {func shift} {
        set_mode $mode
    }
    foreach mode {func shift} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    uplevel #0 $parasitics
    read_modes
}

# worst setup and hold by scene, and the counts of failing ends, for the run records
proc report_scenes {stage} {
    set report [open $::report_dir/${stage}_timing.txt w]
    puts $report [format "%-11s %9s %11s %9s %11s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            set tns 0.0
            foreach path $paths {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            lappend figures $wns $tns
        }
        puts $report [format "%-11s %9.1f %11.1f %9.1f %11.1f" $scene {*}$figures]
    }
    close $report
    puts [exec cat $::report_dir/${stage}_timing.txt]
}

# port budgets that count from a reference register, as the constraints of a mode were read:
# {clock {reference PIN inputs PORTS input_min VALUE outputs PORTS output_min VALUE}}
proc port_references {mode} {
    set_mode $mode
    set file $::report_dir/references_$mode.sdc
    write_sdc $file
    set channel [open $file]
    set found {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> direction value clock reference ports]} continue
        if {[dict exists $found $clock reference] && [dict get $found $clock reference] ne $reference} {
            fail "$mode: the ports of $clock count from [dict get $found $clock reference] and $reference"
        }
        dict set found $clock reference $reference
        dict set found $clock ${direction}_min $value
        set listed [expr {[dict exists $found $clock ${direction}s] ? [dict get $found $clock ${direction}s] : {}}]
        dict set found $clock ${direction}s [concat $listed $ports]
    }
    close $channel
    file delete $file
    if {![dict size $found]} {
        fail "$mode: no port budget counts from a reference register in the constraints as written"
    }
    return $found
}

# early and late arrival of a clock at a register clock pin in a scene
proc clock_arrival_at {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins $pin]
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        fail "no rising arrival of $clock at $pin in $scene"
    }
    list $early $late
}

# Case analysis holds the test inputs in both modes, and the timer then gives their nets no
# slew, so repairs leave the scan_en tree and the scan_mode net unguarded although they switch
# in test. Their limits are checked and repaired with the case analysis lifted for a moment.
set held_ports {scan_mode scan_en}

proc with_test_inputs_free {script} {
    set_mode func
    foreach port $::held_ports {
        unset_case_analysis [get_ports $port]
    }
    set result [uplevel 1 $script]
    foreach port $::held_ports {
        set_case_analysis 0 [get_ports $port]
    }
    return $result
}

# Parasitics of the routes, for the timer and for the next stage, extracted as sign-off extracts
# them: OpenROAD's extractor on the DEF, with the kit's via resistances. The router's own
# extractor gives the cuts no resistance and counts coupling otherwise, and read the clk_div4 to
# clk_core crossing 2.7 ps better at FF than sign-off did.
set ::flow_scripts [file dirname [info script]]

proc extract {stage} {
    set def $::flow_dir/$stage.extract.def
    set spef $::flow_dir/$stage.spef
    write_def $def
    set log $::flow_dir/logs/${stage}_extract.log
    # One run of this flow found a SPEF cut short and spliced although the extractor had ended
    # well, so each file is held to the count of nets that the extractor reports, and extracted
    # once more if it falls short.
    for {set try 1} {1} {incr try} {
        if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -threads $::env(FLOW_THREADS) \
                -exit $::flow_scripts/extract.tcl > $log 2>@1} message]} {
            fail "extraction of $stage: $message, see $log"
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![regexp {Extract (\d+) nets} $text -> extracted]} {
            fail "extraction of $stage reports no count of nets, see $log"
        }
        # nets without wires, such as unloaded tie outputs, are extracted but not written
        set channel [open $spef]
        set text [read $channel]
        close $channel
        set written [regexp -all -line {^\*D_NET } $text]
        set ended [regexp -all -line {^\*END\s*$} $text]
        if {$written == $ended && $written >= 0.99 * $extracted} break
        if {$try == 2} {
            fail "$spef holds $written nets of the $extracted extracted, twice"
        }
        puts "$spef holds $written nets of the $extracted extracted; extracting again"
    }
    file delete $def
    read_spef $spef
}

# one round of edits on the routed database
# Cells that stand are locked, so that only new and resized cells move; the nets of every moved
# or changed cell lose their wires and are routed again.

proc route_round {edits} {
    set block [ord::get_db_block]
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    uplevel #0 $edits
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::report_dir/eco_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    source_hook detail_route

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose -report_file_name $::report_dir/eco_placement.rpt
    extract $::stage
}

