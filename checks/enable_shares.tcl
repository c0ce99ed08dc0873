set check enable-shares
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/workload_run.tcl

# a derivative with another memory set gives its SRAM count in SRAM_COUNT
set srams_expected [expr {[info exists ::env(SRAM_COUNT)] ? $::env(SRAM_COUNT) : 9}]
set option [options [list -log "" -decisions 220 -srams $srams_expected] $argv]
lassign [workload_lines [dict get $option -log] [dict get $option -decisions]] lines

proc dut_path {name} {
    if {![regexp {\.dut\.(\S+)$} $name -> path]} {
        fail "$name lies outside the design"
    }
    return $path
}

set window ""
set gates {}
set srams {}
foreach line $lines {
    if {[regexp {^window ([0-9.]+) to ([0-9.]+) ns clk_core edges (\d+)$} $line -> from to edges]} {
        set window [list $from $to $edges]
    } elseif {[regexp {^gate } $line]} {
        if {![regexp {^gate (\S+) enabled (\d+) passed (\d+) edges (\d+)$} $line -> name enabled passed edges]} {
            fail "unread line: $line"
        }
        set name [dut_path $name]
        if {$passed != $enabled} {
            fail "$name passed $passed edges with its enable high at $enabled"
        }
        dict set gates $name [list $enabled $edges]
    } elseif {[regexp {^sram } $line]} {
        if {![regexp {^sram (\S+) enabled (\d+) edges (\d+)$} $line -> name enabled edges]} {
            fail "unread line: $line"
        }
        dict set srams [dut_path $name] [list $enabled $edges]
    }
}
if {$window eq ""} {
    fail "no count of clk_core edges in the window"
}
lassign $window from to cycles
if {$cycles == 0} {
    fail "no clk_core edge between $from and $to ns"
}
if {[dict size $gates] == 0} {
    fail "no clock gate reported"
}
if {[dict size $srams] != [dict get $option -srams]} {
    fail "[dict size $srams] SRAMs reported, expected [dict get $option -srams]"
}

# a gate's share is of the edges at its own clock pin, which are the clk_core cycles unless it hangs
# on another clock; an SRAM's is of the clk_core cycles, since its clock may be gated
puts [format "window %.1f to %.1f ns, %d clk_core cycles" $from $to $cycles]
puts [format "%-48s %8s %8s %7s" instance enabled edges share]
foreach {kind table} [list gate $gates sram $srams] {
    foreach name [lsort -dictionary [dict keys $table]] {
        lassign [dict get $table $name] enabled edges
        set base [expr {$kind eq "gate" ? $edges : $cycles}]
        if {$base == 0} {
            fail "$name saw no clock edge in the window"
        }
        set note [expr {$kind eq "gate" && $edges != $cycles ? "  of its own clock" : ""}]
        puts [format "%-48s %8d %8d %6.1f%%%s" $name $enabled $edges [expr {100.0 * $enabled / $base}] $note]
    }
}
puts [format "%s: PASS %d gates and %d SRAMs over %d cycles" $check [dict size $gates] [dict size $srams] $cycles]
