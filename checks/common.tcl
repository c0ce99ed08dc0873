proc fail {message} {
    puts "$::check: FAIL $message"
    exit 1
}

proc options {defaults arguments} {
    set result $defaults
    foreach {name value} $arguments {
        if {![dict exists $defaults $name]} {
            fail "unknown option $name"
        }
        dict set result $name $value
    }
    return $result
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# the kit ships behavioural models for RVT only, so the LVT and SLVT cells of a netlist get copies
# with renamed modules, written to the build folder and never to the repository
proc kit_models {folder} {
    if {![info exists ::env(PLATFORM_DIR)]} {
        fail "PLATFORM_DIR is not set, so the kit's cell models can't be found"
    }
    set models [lsort [glob -nocomplain $::env(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]]
    if {[llength $models] != 5} {
        fail "expected 5 RVT model files in $::env(PLATFORM_DIR)/verilog/stdcell, found [llength $models]"
    }
    set result $models
    foreach model $models {
        foreach flavor {L SL} {
            set copy $folder/[string map [list _RVT_ _${flavor}VT_] [file tail $model]]

            # written under a private name first, since checks may run side by side
            if {![file exists $copy] || [file mtime $copy] < [file mtime $model]} {
                regsub -all {_ASAP7_75t_R\M} [read_file $model] _ASAP7_75t_$flavor text
                write_file $copy.[pid] $text
                file rename -force $copy.[pid] $copy
            }
            lappend result $copy
        }
    }
    return $result
}

# the model list of the build, models/files.f unless a derivative names its own
proc model_list {} {
    expr {[info exists ::env(MODEL_LIST)] && $::env(MODEL_LIST) ne "" ? $::env(MODEL_LIST) : "models/files.f"}
}

# macro models are the lines of the model list that name no library
proc macro_models {} {
    set result {}
    foreach line [split [read_file [model_list]] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match -* $line]} {
            lappend result $line
        }
    }
    return $result
}

proc netlist_sources {netlist folder} {
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
    }
    set result {--gates}
    foreach model [kit_models $folder] {
        lappend result --library $model
    }
    return [concat $result [macro_models] [list $netlist]]
}

# the rtl list of the build, rtl/files.f unless a derivative names its own
proc rtl_list {} {
    expr {[info exists ::env(RTL_LIST)] && $::env(RTL_LIST) ne "" ? $::env(RTL_LIST) : "rtl/files.f"}
}

# rtl sources of the project, or of a patched copy under the folder root, with patched copies in
# place of some files; replacements are named as in the rtl list
proc rtl_sources {replacements list_file {root .}} {
    set lines {}
    set replaced 0
    foreach line [split [string trim [read_file $root/[rtl_list]]] \n] {
        set line [string trim $line]
        if {[dict exists $replacements $line]} {
            set line [dict get $replacements $line]
            incr replaced
        } elseif {$root ne "." && ![string match -* $line]} {
            set line $root/$line
        }
        lappend lines $line
    }
    if {$replaced != [dict size $replacements]} {
        fail "$root/[rtl_list] does not name every replaced file ([dict keys $replacements])"
    }
    write_file $list_file "[join $lines \n]\n"
    return [list --list $list_file --list [model_list]]
}

# one run of the simulator through the project's hook, and the testbench's own CHECK lines
proc simulate {log seconds arguments} {
    if {![info exists ::env(CHECK_SIM)]} {
        fail "CHECK_SIM is not set"
    }
    if {[catch {exec {*}$::env(CHECK_SIM) $log $seconds {*}$arguments} message]} {
        set lines [lsearch -all -inline -not [split [string trim $message] \n] "child process exited abnormally"]
        fail [expr {[llength $lines] ? [lindex $lines end] : "the simulator hook failed ($log)"}]
    }
    set lines {}
    foreach line [split [read_file $log] \n] {
        if {[string match "CHECK *" $line]} {
            lappend lines [string range $line 6 end]
        }
    }
    if {[lsearch -exact $lines end] < 0} {
        set reason [lindex [lsearch -all -inline -not -glob $lines "end*"] end]
        fail "the testbench stopped early: [expr {$reason eq "" ? "no message" : $reason}] ($log)"
    }
    return $lines
}

# instances of a flat netlist as {master name {pin net ...}}, and its assigns as {target source}
proc netlist_read {path} {
    regsub -all {/\*.*?\*/|//[^\n]*} [read_file $path] "" text
    set instances {}
    set assigns {}
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        set keyword [lindex [split $statement] 0]
        if {$statement eq "" || $keyword in {module input output inout wire endmodule}} continue
        if {$keyword eq "assign"} {
            if {![regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)$} $statement -> target source]} {
                fail "unread assign in $path: [string range $statement 0 60]"
            }
            lappend assigns [list [string trimleft $target \\] [string trimleft $source \\]]
            continue
        }
        if {![regexp {^([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
            fail "unread statement in $path: [string range $statement 0 60]"
        }
        set connected {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)} $connections] {
            lappend connected $pin [string trimleft $net \\]
        }
        lappend instances [list $master [string trimleft $name \\] $connected]
    }
    if {[llength $instances] == 0} {
        fail "no instances in $path"
    }
    return [list $instances $assigns]
}
