set check slvt
source [file dirname [info script]]/common.tcl

set option [options {-design "" -limit 28} $argv]
set design [dict get $option -design]
if {![file exists $design]} {
    fail "no netlist or DEF $design"
}

# cell masters, from the COMPONENTS section of a DEF or the instances of a netlist
set cells {}
if {[string match *.def $design]} {
    set text [read_file $design]
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < $first} {
        fail "no COMPONENTS section in $design"
    }
    set section [string range $text $first+1 $last]
    if {![regexp {^COMPONENTS (\d+) ;} $section header declared]} {
        fail "unread COMPONENTS line in $design"
    }
    set section [string range $section [string length $header] end]
    foreach statement [split $section \;] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^- (\S+) (\S+)} $statement -> name master]} {
            fail "unread component in $design: [string range $statement 0 60]"
        }
        lappend cells $master
    }
    if {[llength $cells] != $declared} {
        fail "$design declares $declared components and lists [llength $cells]"
    }
} else {
    lassign [netlist_read $design] instances
    foreach instance $instances {
        lappend cells [lindex $instance 0]
    }
}

# macros, taps, fillers and decaps are left out of the share
set count [dict create R 0 L 0 SL 0 macro 0 physical 0]
foreach master $cells {
    if {[string match fakeram* $master]} {
        dict incr count macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
        dict incr count physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr count $flavor
    } else {
        fail "cell $master of $design is neither a kit cell nor a known macro"
    }
}
set standard [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$standard == 0} {
    fail "no standard cells in $design"
}

set share [expr {100.0 * [dict get $count SL] / $standard}]
set figure [format "%d of %d standard cells SLVT (%.1f%%, limit %s%%), %d LVT, %d RVT;\
    %d macros and %d tap and filler cells left out (%s)" [dict get $count SL] $standard $share \
    [dict get $option -limit] [dict get $count L] [dict get $count R] [dict get $count macro] \
    [dict get $count physical] $design]
if {$share > [dict get $option -limit]} {
    fail $figure
}
puts "$check: PASS $figure"
