# a copy of a DEF in which the components that a pattern matches take another flavour of their cell,
# as a repair that swapped their Vt would leave them, or are moved by DX and DY um; names are
# matched with their escapes taken out, such as 'spare_local*_nand2_*'
lassign $argv source target pattern action
set usage "usage: tclsh spare_edit_bad.tcl SOURCE.def TARGET.def PATTERN (flavor R|L|SL | move DX DY)"
if {$action eq "flavor" && [llength $argv] == 5} {
    set flavor [lindex $argv 4]
    if {$flavor ni {R L SL}} {
        puts $usage
        exit 1
    }
} elseif {$action eq "move" && [llength $argv] == 6} {
    lassign [lrange $argv 4 5] dx dy
} else {
    puts $usage
    exit 1
}

set file [open $source]
set text [read $file]
close $file

set units ""
set edited {}
set lines {}
set in_components 0
foreach line [split $text \n] {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^COMPONENTS } $line]} { set in_components 1 }
    if {[regexp {^END COMPONENTS} $line]} { set in_components 0 }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell] && [string match $pattern [string map {\\ {}} $name]]} {
        if {$action eq "flavor"} {
            if {![regsub {_ASAP7_75t_(R|L|SL)(\s)} $line "_ASAP7_75t_$flavor\\2" line]} {
                puts "spare_edit_bad: no flavour in the cell $cell of $name"
                exit 1
            }
        } else {
            if {$units eq "" || ![regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
                puts "spare_edit_bad: no place for $name"
                exit 1
            }
            set moved [format "( %d %d )" [expr {$x + round($dx * $units)}] [expr {$y + round($dy * $units)}]]
            regsub {\(\s*-?\d+\s+-?\d+\s*\)} $line $moved line
        }
        lappend edited $name
    }
    lappend lines $line
}
if {![llength $edited]} {
    puts "spare_edit_bad: nothing in $source matches $pattern"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "spare_edit_bad: $target with [llength $edited] components edited ($action): [lrange $edited 0 4]"
