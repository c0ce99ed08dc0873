# a copy of a DEF without the components that a pattern matches, and without their pins on nets;
# names are matched with their escapes taken out, such as 'spare_local*_flop_*'
lassign $argv source target pattern
if {$pattern eq ""} {
    puts "usage: tclsh routed_bad.tcl SOURCE.def TARGET.def PATTERN"
    exit 1
}

set file [open $source]
set text [read $file]
close $file

set removed {}
set in_components 0
foreach line [split $text \n] {
    if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name] && [string match $pattern [string map {\\ {}} $name]]} {
        lappend removed $name
    }
}
if {![llength $removed]} {
    puts "routed_bad: nothing in $source matches $pattern"
    exit 1
}

set kept {}
set in_components 0
foreach line [split $text \n] {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
        set in_components 1
        lappend kept "COMPONENTS [expr {$count - [llength $removed]}] ;"
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} { set in_components 0 }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name] && $name in $removed} continue
    foreach name $removed {
        if {[string first "( $name " $line] >= 0} {
            regsub -all {[][\\.$^*+?(){}|]} $name {\\&} quoted
            regsub -all "\\(\\s+$quoted\\s+\\S+\\s+\\)\\s*" $line "" line
        }
    }
    lappend kept $line
}

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "routed_bad: $target without [llength $removed] components: [lrange $removed 0 4]"
