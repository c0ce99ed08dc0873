source [file dirname [info script]]/settings.tcl

set design $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    # the platform gives the power layers no resistance, which stops any drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# tool-specific commands for a stage, kept apart from the flow
proc source_hook {name} {
    set hook $::env(HOOK_DIR)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

source_hook timer

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# area of the linked cells and of the macros, from their LEF outlines
proc design_areas {} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    list $cell_area $macro_area
}

# core of a die: an even margin, in whole rows and sites
proc core_of {die_width die_height} {
    set height [snap_down [expr {$die_height - 2.0 * $::core_margin}] $::row_height]
    set width [snap_down [expr {$die_width - 2.0 * $::core_margin}] $::site_width]
    list $::core_margin $::core_margin [expr {$::core_margin + $width}] [expr {$::core_margin + $height}]
}
