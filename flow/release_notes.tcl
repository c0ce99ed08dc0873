proc fail {message} {
    puts "release-notes: FAIL $message"
    exit 1
}

set option [dict create -run "" -commit "" -out "" -release "" -layout "" -grades "" -built "" -committed ""]
foreach {name value} $argv {
    if {![dict exists $option $name]} {
        fail "unknown option $name"
    }
    dict set option $name $value
}
foreach name {run commit out release layout grades built committed} {
    set $name [string trim [dict get $option -$name]]
    if {[set $name] eq ""} {
        fail "-$name is empty: give RELEASE_RUN and RELEASE_COMMIT on the make command line"
    }
}
set design patna_sfe

# speed grades, as pairs of the stem of their views and the clk_core period in ps
set periods {}
foreach {stem period} $grades {
    if {![string is double -strict $period] || $period <= 0} {
        fail "the grade of $stem has no clk_core period: '$period'"
    }
    dict set periods $stem $period
}
if {[dict size $periods] == 0} {
    fail "no speed grade in -grades"
}
set grade_views {func.sdc shift.sdc slow.lib fast.lib}

proc title {stem} {
    set text [format %.2f [expr {1000.0 / [dict get $::periods $stem]}]]
    regsub {(\.\d)0$} $text {\1} text
    return "$text GHz"
}

proc grade_of {path} {
    foreach stem [dict keys $::periods] {
        foreach view $::grade_views {
            if {[file tail $path] eq "${stem}_$view"} {
                return $stem
            }
        }
    }
    return ""
}

proc head_of {path {size 4000}} {
    set channel [open $path]
    set head [read $channel {*}$size]
    close $channel
    return $head
}

set kinds {
    *.gds {layout, with the SRAMs as their abstracts}
    *_slow.spef {parasitics for the slow corner}
    *_fast.spef {parasitics for the fast corner}
    *.v {netlist, without tap and filler cells}
    *_func.sdc {constraints, functional mode}
    *_shift.sdc {constraints, scan shift mode}
    *.lef {abstract}
    *_slow.lib {timing model, slow corner}
    *_fast.lib {timing model, fast corner}
}

# a view of one grade must hold what its name says: the grade's clk_core period in its functional
# constraints and a library named as the file in its timing model
set problems {}

proc kind {path} {
    foreach {pattern text} $::kinds {
        if {![string match $pattern [file tail $path]]} continue
        set stem [grade_of $path]
        if {[string match *.lib $path]} {
            set head [head_of $path]
            if {[regexp {nom_voltage : ([0-9.]+);} $head -> voltage] && [regexp {nom_temperature : ([-0-9.]+);} $head -> temperature]} {
                append text " ($voltage V, [expr {round($temperature)}] C)"
            }
            set root [file rootname [file tail $path]]
            if {![regexp {\nlibrary \(([^)]+)\)} $head -> library]} {
                lappend ::problems "$path names no library"
            } elseif {$library ne $root} {
                lappend ::problems "$path holds library $library, not $root"
            }
        }
        if {[string match *_func.sdc $path] && $stem ne ""} {
            set grade_period [dict get $::periods $stem]
            if {![regexp -line {^create_clock -name clk_core -period ([0-9.]+) } [head_of $path {}] -> period]} {
                lappend ::problems "$path defines no clk_core clock"
            } elseif {abs($period - $grade_period) > 0.001} {
                lappend ::problems [format "%s has clk_core at %g ps, not the %g ps of the %s grade" \
                    $path $period $grade_period [title $stem]]
            } else {
                set shown [format %g [expr {$period / 1000.0}]]
                append text ", clk_core [expr {[string is integer $shown] ? "$shown.0" : $shown}] ns"
            }
        }
        return $text
    }
    fail "no kind of view for $path"
}

set title "PATNA-SFE release $release hand-off views"
set rows {}
set sums {}
foreach path [concat $built $committed] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
    if {[catch {exec sha256sum $path} line] || ![regexp {^([0-9a-f]{64}) } $line -> sum]} {
        fail "no checksum of $path: $line"
    }
    set stem [grade_of $path]
    if {$stem ne ""} {
        set grade [title $stem]
    } elseif {[dict size $periods] > 1} {
        set grade both
    } else {
        set grade [title [lindex [dict keys $periods] 0]]
    }
    dict set sums [file tail $path] $sum
    append rows "   * - ``$path``\n     - [kind $path]\n     - $grade\n     - [file size $path]\n     - ``$sum``\n"
}
dict for {stem period} $periods {
    foreach view $grade_views {
        if {![dict exists $sums ${stem}_$view]} {
            lappend problems "the [title $stem] grade has no ${stem}_$view"
        }
    }
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "release-notes: FAIL $problem"
    }
    exit 1
}

# naming of the grades, and the views that are equal at every grade
set naming ""
if {[dict size $periods] > 1} {
    set plain {}
    set suffixed {}
    dict for {stem period} $periods {
        if {$stem eq $design} {
            lappend plain [title $stem]
        } else {
            lappend suffixed "those of the [title $stem] grade are named ``${stem}_func.sdc`` and so on"
        }
    }
    set naming "\n\nOne layout serves both speed grades, so the GDS, the abstract, the netlist and the parasitics are the same for both. Each grade has its own timing models and constraints, written from its own functional constraints, and the grade column tells them apart."
    if {[llength $plain]} {
        append naming " The views of the [join $plain {, }] grade keep the names of earlier releases, so a chip that took an earlier release swaps them file for file, and [join $suffixed {, }]."
    }
    foreach view $grade_views {
        set files [lmap stem [dict keys $periods] {string cat ${stem}_$view}]
        if {[llength [lsort -unique [lmap file $files {dict get $sums $file}]]] == 1} {
            append naming " ``[join $files {`` and ``}]`` are equal byte for byte."
        }
    }
}

set text ".. Generated by make release-notes from flow/release_notes.tcl. Do not edit by hand.

$title
[string repeat = [string length $title]]

These are the hand-off views of ``$design`` release $release, written from the $layout in run $run at commit $commit. The text views that chip integration reads are kept in ``[file dirname $out]/``. Each of them begins with a comment line that names the make target and the flow script that wrote it, and the sign-off run of each grade proves them equal to a rebuild. The GDS and the SPEF files are build products of ``make handoff`` and are identified by their size and SHA-256.$naming

.. list-table::
   :header-rows: 1

   * - file
     - view
     - grade
     - bytes
     - SHA-256
$rows
Limits of the views
-------------------

The kit has one set of extraction rules, with no minimum or maximum RC variant, so the slow and the fast SPEF come from the same nominal rules and both timing models are timed on them. Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, so a slack read from these views can differ from the sign-off figure.

The SRAMs have typical-only timing views, which serve both corners. Every figure of a path through an SRAM is therefore an estimate.

Each timing model relates every arc to the block's clock ports clk_core and pclk. The registers behind the MAC ports run on clk_div2 and those behind the demapper ports on clk_div4, so the level above must give these interfaces multicycle paths of 2 and 4 core periods for setup, and of 1 and 3 for hold, to time them against mac_clk and llr_clk.
"

set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "release-notes: $out lists [expr {[llength $built] + [llength $committed]}] files"
