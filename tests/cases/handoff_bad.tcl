lassign $argv source target stem
if {$stem eq ""} {
    set stem patna_sfe
}
file mkdir $target

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# abstract 8 um taller than the layout
set text [read_file $source/patna_sfe.lef]
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text line width height]} {
    error "no SIZE line in $source/patna_sfe.lef"
}
set text [string map [list $line "\n  SIZE $width BY [format %.3f [expr {$height + 8.0}]] ;"] $text]
write_file $target/patna_sfe.lef $text

# slow timing model without the pin group of mac_tvalid
set text [read_file $source/${stem}_slow.lib]
set first [string first "    pin(\"mac_tvalid\") \{" $text]
if {$first < 0} {
    error "no pin mac_tvalid in $source/${stem}_slow.lib"
}
set depth 0
for {set last [string first \{ $text $first]} {$last < [string length $text]} {incr last} {
    set character [string index $text $last]
    if {$character eq "\{"} {
        incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
    }
}
write_file $target/${stem}_slow.lib [string replace $text $first $last+1]

# functional constraints with a line for a port that the block does not have
set text [read_file $source/${stem}_func.sdc]
write_file $target/${stem}_func.sdc "$text\nset_false_path -from \[get_ports apb_pstrb\]\n"
