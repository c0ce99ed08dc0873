# a copy of a clock arrival file in which, at one corner, one register's late and early arrival
# are 5 ps later and another register carries a name that no layout has
lassign $argv source target corner shifted renamed
if {$renamed eq ""} {
    puts "usage: tclsh clock_arrival_bad.tcl SOURCE TARGET CORNER SHIFTED_PIN RENAMED_PIN"
    exit 1
}

set file [open $source]
set lines [split [string trimright [read $file] \n] \n]
close $file

set edited {}
set found {}
foreach line $lines {
    if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> line_corner pin late early] && $line_corner eq $corner} {
        if {$pin eq $shifted} {
            set line [format "%s %s %.3f %.3f" $corner $pin [expr {$late + 5.0}] [expr {$early + 5.0}]]
            lappend found shifted
        } elseif {$pin eq $renamed} {
            set line "$corner [string map {/ _renamed/} $pin] $late $early"
            lappend found renamed
        }
    }
    lappend edited $line
}
if {[lsort $found] ne {renamed shifted}} {
    puts "clock_arrival_bad: $shifted and $renamed are not both at the $corner corner of $source ($found)"
    exit 1
}

set file [open $target w]
puts $file [join $edited \n]
close $file
puts "clock_arrival_bad: $target with $shifted 5 ps later and $renamed renamed, $corner corner"
