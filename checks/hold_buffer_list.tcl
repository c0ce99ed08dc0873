source [file dirname [info script]]/../flow/hold_classes.tcl

# one line a buffer, with the kind of the worst hold path through it
set listing [open $report_dir/hold_buffer_list.txt w]
foreach class [dict keys $cells] {
    foreach cell [dict get $cells $class] {
        puts $listing "[get_full_name $cell]\t[lindex $class 4]"
    }
}
close $listing
puts "hold buffer list: [llength $buffers] buffers in $report_dir/hold_buffer_list.txt"
