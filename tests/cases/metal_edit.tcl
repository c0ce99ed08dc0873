# a copy of a routed DEF edited as a metal-only change would edit it: the input of one spare
# inverter moved from its tie net to another net, its output on a new net, and the version tie
# pairs of bits 0 and 1 each driving the net of the other cell; wires are left as they are
lassign $argv source target inverter net
if {$net eq ""} {
    puts "usage: tclsh metal_edit.tcl SOURCE.def TARGET.def INVERTER NET"
    exit 1
}

proc fail {message} {
    puts "metal_edit: FAIL $message"
    exit 1
}

set file [open $source]
set text [read $file]
close $file

set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < $start} {
    fail "no NETS section in $source"
}
set head [string range $text 0 $start]
set nets [string range $text [expr {$start + 1}] $end]
set tail [string range $text [expr {$end + 1}] end]

proc edit {name from to} {
    upvar nets nets
    set found 0
    for {set at [string first $from $nets]} {$at >= 0} {set at [string first $from $nets [expr {$at + 1}]]} {
        incr found
    }
    if {$found != 1} {
        fail "$name: '$from' found $found times in the nets"
    }
    set nets [string map [list $from $to] $nets]
}

# inverter input off its tie net and onto the given net
edit "inverter input" "( $inverter A )" ""
edit "target net" "\n    - $net " "\n    - $net ( $inverter A ) "

# inverter output on a new net
regexp {^NETS (\d+) ;} $nets -> count
edit "net count" "NETS $count ;" "NETS [expr {$count + 1}] ;"
append nets "    - rewired_inverter_out ( $inverter Y ) + USE SIGNAL ;\n"

# each tie cell of bits 0 and 1 onto the net of the other cell of its pair
foreach bit {0 1} {
    set high "( u_regs.version_tie\\\[$bit\\\].u_tie_pair.u_tie_high H )"
    set low "( u_regs.version_tie\\\[$bit\\\].u_tie_pair.u_tie_low L )"
    edit "bit $bit high" $high "@swap@"
    edit "bit $bit low" $low $high
    edit "bit $bit swap" "@swap@" $low
}

set file [open $target w]
puts -nonewline $file "$head$nets$tail"
close $file
puts "metal_edit: $target with $inverter from its tie net to $net and onto rewired_inverter_out, version bits 0 and 1 swapped"
