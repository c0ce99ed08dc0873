set check divider-timed
source [file dirname [info script]]/common.tcl

proc fail {message} {
    puts "$::check: FAIL $message"
    puts "CHECK DIVIDER TIMED FAIL"
    exit 1
}

set option [options {-out build/checks/divider_timed -cells build/checks/cells -netlist {} -corners {}
    -period 1000 -edges 1000 -limit 80 -seconds 900} $argv]
set out [dict get $option -out]
set netlist [dict get $option -netlist]
set corners [dict get $option -corners]
set limit [dict get $option -limit]
set period [dict get $option -period]
file mkdir $out

# inputs
if {![string is double -strict $period] || $period <= 0} {
    fail "no clk_core period in ps: '$period'"
}
set period_ns [format %g [expr {$period / 1000.0}]]
if {[string is integer $period_ns]} {
    append period_ns .0
}
if {![file exists $netlist]} {
    fail "no netlist $netlist"
}
if {[llength $corners] == 0 || [llength $corners] % 2} {
    fail "corners must be given as pairs of corner and delay file"
}
foreach {corner sdf} $corners {
    if {$corner ni {slow fast}} {
        fail "unknown corner $corner"
    }
    if {[llength [lsearch -all -exact [lmap {name file} $corners {set name}] $corner]] > 1} {
        fail "corner $corner given twice"
    }
    if {![file exists $sdf]} {
        fail "no delay file $sdf for the $corner corner"
    }
}
foreach name {CHECK_SIM_SDF CHECK_SIM_SDF_COUNTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# output pins of every cell and macro model
set outputs {}
foreach model [concat [kit_models [dict get $option -cells]] [macro_models]] {
    regsub -all {endmodule} [read_file $model] \x01 text
    foreach body [split $text \x01] {
        if {![regexp {module\s+(\w+)} $body -> module]} continue
        set pins {}
        foreach declaration [regexp -all -inline {output[^;)]*} $body] {
            regsub -all {\[[^\]]*\]|\m(output|wire|reg)\M|,} $declaration " " names
            lappend pins {*}$names
        }
        dict set outputs $module $pins
    }
}

# netlist: cells with their pins, nets with driver and loads
regsub -all {/\*.*?\*/|//[^\n]*} [read_file $netlist] "" text
set cells {}
set alias {}
set ports {}
foreach statement [split $text \;] {
    set statement [string trim $statement]
    set keyword [lindex [split $statement] 0]
    if {$statement eq "" || $keyword in {module wire endmodule}} continue
    if {$keyword in {input output}} {
        set bits {{}}
        if {[regexp {^\w+\s*\[(\d+):(\d+)\]} $statement -> high low]} {
            set bits {}
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend bits "\[$bit\]"
            }
        }
        regsub {^\w+\s*(\[[^\]]*\])?\s*} $statement "" names
        foreach name [split $names ,] {
            foreach bit $bits {
                dict set ports [string trim $name]$bit $keyword
            }
        }
        continue
    }
    if {$keyword eq "assign"} {
        if {![regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)$} $statement -> target source]} {
            fail "unread assign in $netlist: [string range $statement 0 60]"
        }
        dict set alias [string trimleft $target \\] [string trimleft $source \\]
        continue
    }
    if {![regexp {^([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
        fail "unread statement in $netlist: [string range $statement 0 60]"
    }
    if {![dict exists $outputs $master]} {
        fail "no model for $master"
    }
    set pins {}
    foreach {- pin nets} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^\s()]*)\s*\)} $connections] {
        foreach net [split [string trim $nets "{}"] ,] {
            set net [string trimleft [string trim $net] \\]
            if {$net ne ""} {
                lappend pins $pin $net
            }
        }
    }
    dict set cells [string trimleft $name \\] [list $master $pins]
}
if {[dict size $cells] == 0} {
    fail "no cells in $netlist"
}

proc net_of {net} {
    while {[dict exists $::alias $net]} {
        set net [dict get $::alias $net]
    }
    return $net
}

# registers and macros stop every trace; flops are sampled at D only, since scan_en is held low
proc sequential {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)} $master
}

proc clock_pin {master} {
    expr {[string match fakeram* $master] ? "clk" : "CLK"}
}

set drivers {}
set loads {}
dict for {name cell} $cells {
    lassign $cell master pins
    foreach {pin net} $pins {
        set net [net_of $net]
        if {$pin in [dict get $outputs $master]} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}
dict for {port direction} $ports {
    if {$direction eq "output"} {
        dict lappend loads [net_of $port] [list {} $port]
    }
}

# clock trees from the core port; a divider gate starts its own clock
set domain_of_gate {
    u_clocks.u_div2_gate.u_icg clk_div2 u_clocks.u_mac_gate.u_icg clk_div2
    u_clocks.u_div4_gate.u_icg clk_div4 u_clocks.u_llr_gate.u_icg clk_div4
}
# a register behind a functional clock gate misses the edges at which its gate is closed
set domain {}
set behind_gate {}
set clock_ports {}
set queue [list [list clk_core clk_core 0]]
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net clock gated
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    if {![dict exists $loads $net]} continue
    foreach load [dict get $loads $net] {
        lassign $load name pin
        if {$name eq ""} {
            dict set clock_ports $pin $clock
            continue
        }
        lassign [dict get $cells $name] master pins
        set next_gated $gated
        if {[string match ICG* $master] && $pin eq "CLK"} {
            if {[dict exists $domain_of_gate $name]} {
                set next [dict get $domain_of_gate $name]
            } else {
                set next $clock
                set next_gated 1
            }
        } elseif {[sequential $master]} {
            if {$pin eq [clock_pin $master]} {
                dict set domain $name $clock
                dict set behind_gate $name $gated
            }
            continue
        } else {
            set next $clock
        }
        foreach {output net} $pins {
            if {$output in [dict get $outputs $master]} {
                lappend queue [list [net_of $net] $next $next_gated]
            }
        }
    }
}
foreach port {mac_clk llr_clk} clock {clk_div2 clk_div4} {
    if {![dict exists $clock_ports $port] || [dict get $clock_ports $port] ne $clock} {
        fail "the clock tree from clk_core does not reach port $port through a $clock gate"
    }
}

# combinational cones, forward to sampling pins and output ports, or back to registers
proc data_pin {master pin} {
    if {[string match fakeram* $master]} {
        return [expr {$pin ne "clk"}]
    }
    expr {$pin eq "D"}
}

proc fan_out {name} {
    set ends {}
    set seen {}
    lassign [dict get $::cells $name] master pins
    set queue {}
    foreach {pin net} $pins {
        if {$pin in [dict get $::outputs $master]} {
            lappend queue [net_of $net]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || ![dict exists $::loads $net]} continue
        dict set seen $net 1
        foreach load [dict get $::loads $net] {
            lassign $load cell pin
            if {$cell eq ""} {
                dict set ends port:$pin 1
                continue
            }
            lassign [dict get $::cells $cell] master cell_pins
            if {[sequential $master]} {
                if {[data_pin $master $pin]} {
                    dict set ends $cell 1
                }
                continue
            }
            foreach {output next} $cell_pins {
                if {$output in [dict get $::outputs $master]} {
                    lappend queue [net_of $next]
                }
            }
        }
    }
    dict keys $ends
}

proc fan_in {nets} {
    set starts {}
    set seen {}
    set queue [lmap net $nets {net_of $net}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || ![dict exists $::drivers $net]} continue
        dict set seen $net 1
        set cell [lindex [dict get $::drivers $net] 0]
        lassign [dict get $::cells $cell] master pins
        if {[sequential $master]} {
            dict set starts $cell 1
            continue
        }
        foreach {pin next} $pins {
            if {$pin ni [dict get $::outputs $master]} {
                lappend queue [net_of $next]
            }
        }
    }
    dict keys $starts
}

proc data_nets {name} {
    lassign [dict get $::cells $name] master pins
    set result {}
    foreach {pin net} $pins {
        if {[data_pin $master $pin]} {
            lappend result $net
        }
    }
    return $result
}

# crossing groups, in the order and with the names of the crossing report
set groups {
    "LLR word, valid, last, tuser" clk_div4 clk_core
    "LLR space to llr_tready"      clk_core clk_div4
    "output word, valid, last"     clk_core clk_div2
    "mac_tready capture"           clk_div2 clk_core
}
set members {}
dict for {name clock} $domain {
    if {$clock eq "clk_core"} continue
    foreach end [fan_out $name] {
        if {[dict exists $domain $end] && [dict get $domain $end] ne $clock} {
            dict set members "$clock [dict get $domain $end]" launch $name 1
            dict set members "$clock [dict get $domain $end]" capture $end 1
        }
    }
    foreach start [fan_in [data_nets $name]] {
        if {[dict exists $domain $start] && [dict get $domain $start] ne $clock} {
            dict set members "[dict get $domain $start] $clock" launch $start 1
            dict set members "[dict get $domain $start] $clock" capture $name 1
        }
    }
}
foreach key [dict keys $members] {
    if {[lsearch -exact [lmap {group from to} $groups {list $from $to}] $key] < 0} {
        fail "registers cross from [lindex $key 0] to [lindex $key 1], which is no crossing group"
    }
}

# launching registers of the forwarded clocks' ports
set port_launch {}
foreach {port clock pattern} {mac_clk clk_div2 mac_t* llr_clk clk_div4 llr_tready} {
    set nets {}
    dict for {name direction} $ports {
        if {$direction eq "output" && [string match $pattern $name]} {
            lappend nets $name
        }
    }
    set starts [fan_in $nets]
    if {[llength $starts] == 0} {
        fail "no register launches the outputs of $port"
    }
    foreach start $starts {
        if {![dict exists $domain $start] || [dict get $domain $start] ne $clock} {
            fail "$start launches an output of $port but is not on $clock"
        }
    }
    dict set port_launch $port $starts
}

# probes: the clock pin of every crossing register and the two forwarded clock ports, each with
# the sets it belongs to; sets 0 to 7 are the launch and capture registers of the groups in turn
set membership {}
proc join_set {key set} {
    set mask [expr {[dict exists $::membership $key] ? [dict get $::membership $key] : 0}]
    dict set ::membership $key [expr {$mask | (1 << $set)}]
}

set clock_set {clk_div4 12 clk_div2 13 clk_core 14}
set index 0
foreach {group from to} $groups {
    if {![dict exists $members "$from $to"]} {
        fail "no registers cross from $from to $to ($group)"
    }
    foreach role {launch capture} set [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
        foreach name [dict keys [dict get $members "$from $to" $role]] {
            join_set $name $set
            join_set $name [dict get $clock_set [dict get $domain $name]]
        }
    }
    incr index
}
foreach port {mac_clk llr_clk} set {8 10} {
    join_set port:$port $set
    foreach name [dict get $port_launch $port] {
        join_set $name [expr {$set + 1}]
    }
}

set probes [dict keys $membership]
set first {}
set entries {}
for {set number 0} {$number < 15} {incr number} {
    lappend first [llength $entries]
    set index 0
    foreach probe $probes {
        if {[dict get $membership $probe] & (1 << $number)} {
            lappend entries $index
        }
        incr index
    }
}
lappend first [llength $entries]

set lines {}
lappend lines "module divider_probes;" "" \
    "    integer count = [llength $probes];" \
    "    integer unknown = 0;" \
    "    integer index;" \
    "    real rise \[0:[expr {[llength $probes] - 1}]\];" \
    "    reg gated \[0:[expr {[llength $probes] - 1}]\];" \
    "    integer first \[0:15\];" \
    "    integer list \[0:[expr {[llength $entries] - 1}]\];" "" \
    "    initial begin" \
    "        for (index = 0; index < count; index = index + 1) rise\[index\] = -1.0;"
set index 0
foreach probe $probes {
    set value [expr {[dict exists $behind_gate $probe] ? [dict get $behind_gate $probe] : 0}]
    lappend lines "        gated\[$index\] = 1'b$value;"
    incr index
}
set index 0
foreach value $first {
    lappend lines "        first\[$index\] = $value;"
    incr index
}
set index 0
foreach value $entries {
    lappend lines "        list\[$index\] = $value;"
    incr index
}
lappend lines "    end" ""
set index 0
set places {}
foreach probe $probes {
    if {[string match port:* $probe]} {
        set pin divider_timed_tb.[string range $probe 5 end]
        lappend places "[string range $probe 5 end] at its port"
    } else {
        set master [lindex [dict get $cells $probe] 0]
        set pin "divider_timed_tb.dut.\\$probe .[clock_pin $master]"
        lappend places "[dict get $domain $probe] at $probe/[clock_pin $master]"
    }
    lappend lines "    always @($pin) if ($pin === 1'b1) rise\[$index\] = \$realtime;\
        else if ($pin !== 1'b0 && divider_timed_tb.watching) unknown = unknown + 1;"
    incr index
}
lappend lines "" "endmodule"
write_file $out/probes.v "[join $lines \n]\n"

set register_count [expr {[llength $probes] - 2}]
puts "  [dict get $option -netlist]: $register_count crossing registers and the ports mac_clk and llr_clk watched"

# one timed run per corner
set sources [list --top divider_timed_tb]
foreach model [kit_models [dict get $option -cells]] {
    lappend sources --library $model
}
lappend sources {*}[macro_models] $netlist $out/probes.v --define CLK_CORE_PERIOD=$period_ns checks/tb/divider_timed_tb.v

set compares [list {*}[lmap {group from to} $groups {set group}] "mac_clk and its data" "llr_clk and llr_tready" \
    "clk_div4 and clk_div2" "clk_div4 and clk_core"]
set failures 0

proc verdict {ok text} {
    puts "$::check: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}

# the corners run side by side, each in a simulator of its own
if {![info exists ::env(CHECK_SIM)]} {
    fail "CHECK_SIM is not set"
}
foreach {corner sdf} $corners {
    set delay [dict get {slow max fast min} $corner]
    set annotate [string map [list {{delay}} $delay {{scope}} divider_timed_tb.dut {{file}} $sdf] $::env(CHECK_SIM_SDF)]
    set log $out/sim_$corner.log
    file delete $log
    set runs($corner) [open |[list {*}$::env(CHECK_SIM) $log [dict get $option -seconds] {*}$sources {*}$annotate 2>@1]]
}

foreach {corner sdf} $corners {
    set log $out/sim_$corner.log
    set message [string trim [read $runs($corner)]]
    if {[catch {close $runs($corner)}]} {
        verdict 0 "$corner, [lindex [split $message \n] end]"
        continue
    }
    set lines {}
    foreach line [split [expr {[file exists $log] ? [read_file $log] : ""}] \n] {
        if {[string match "CHECK *" $line]} {
            lappend lines [string range $line 6 end]
        }
    }
    if {[lsearch -exact $lines end] < 0} {
        set reason [lindex [lsearch -all -inline -not -glob $lines "end*"] end]
        verdict 0 "$corner, the testbench stopped early: [expr {$reason eq "" ? "no message" : $reason}] ($log)"
        continue
    }

    # annotation: every cell, cell arc and wire of the file must land
    set counts [lmap line [split [read_file $log] \n] {
        if {![regexp $::env(CHECK_SIM_SDF_COUNTS) $line -> cells_found cells paths paths_set wires wires_set unresolved skipped errors]} continue
        list $cells_found $cells $paths $paths_set $wires $wires_set $unresolved $skipped $errors
    }]
    if {[llength $counts] != 1} {
        verdict 0 "$corner, [llength $counts] annotation summaries in $log"
        continue
    }
    lassign [lindex $counts 0] cells_found cells paths paths_set wires wires_set unresolved skipped errors
    set annotation "$cells_found of $cells cells, $paths_set of $paths cell delays, $wires_set of $wires wire delays"
    if {$cells_found != $cells || $paths_set != $paths || $wires_set != $wires || $unresolved || $skipped || $errors || !$paths} {
        verdict 0 "$corner, delays of [file tail $sdf] not annotated in full: $annotation, $unresolved unresolved,\
            $skipped skipped, $errors errors ($log)"
        continue
    }

    set summary [lsearch -inline -glob $lines "edges *"]
    if {![regexp {^edges (\d+) (\d+) gap ([\d.]+) missing (\d+) unknown (\d+) probes (\d+)$} $summary \
            -> first_edges second_edges gap missing unknown count]} {
        verdict 0 "$corner, no summary from the testbench ($log)"
        continue
    }
    if {$count != [llength $probes]} {
        verdict 0 "$corner, the testbench watched $count pins of [llength $probes]"
        continue
    }
    foreach line [lsearch -all -inline -glob $lines "missing probe *"] {
        regexp {^missing probe (\d+) at (\S+)} $line -> probe time
        puts "  $corner: no edge at [lindex $places $probe] for the clk_div4 edge of $time ns"
    }

    # largest difference of each comparison
    set problems {}
    set largest 0.0
    set where "nothing measured"
    set reported 0
    foreach line [lsearch -all -inline -glob $lines "compare *"] {
        if {![regexp {^compare (\d+) difference (\S+) probes (\S+) (\S+) arrivals (\S+) (\S+) at (\S+)$} $line \
                -> number difference a b arrival_a arrival_b time] || $number >= [llength $compares]} {
            lappend problems "unread line from the testbench: $line"
            continue
        }
        incr reported
        set name [lindex $compares $number]
        if {$a < 0 || $b < 0} {
            lappend problems "$name never measured"
            continue
        }
        set picoseconds [expr {$difference * 1000.0}]
        set place [format "%s %.1f ps against %s %.1f ps" [lindex $places $a] [expr {$arrival_a * 1000.0}] \
            [lindex $places $b] [expr {$arrival_b * 1000.0}]]
        puts [format "  %s: %-30s %6.1f ps, %s, edge of %s ns" $corner $name $picoseconds $place $time]
        if {$picoseconds > $largest || $where eq "nothing measured"} {
            set largest $picoseconds
            set where "$place ($name)"
        }
    }

    if {$reported != [llength $compares]} {
        lappend problems "$reported of [llength $compares] comparisons reported"
    }
    if {$first_edges < [dict get $option -edges] || $second_edges < [dict get $option -edges]} {
        lappend problems "fewer than [dict get $option -edges] clk_div4 edges"
    }
    if {$gap <= 4.0 * $period_ns + 0.001} {
        lappend problems "the divider did not park during the second reset"
    }
    if {$missing} {
        lappend problems "$missing pins without an edge"
    }
    if {$unknown} {
        lappend problems "$unknown unknown levels"
    }
    if {$largest > $limit} {
        lappend problems [format "%.1f ps over the %s ps limit" $largest $limit]
    }
    set figure [format "%s, clk_core %s ns, largest difference %.1f ps, %s, over %d and %d clk_div4 edges after the first and second reset, %s" \
        $corner $period_ns $largest $where $first_edges $second_edges $annotation]
    if {[llength $problems]} {
        verdict 0 "$figure: [join $problems {, }]"
    } else {
        verdict 1 $figure
    }
}

puts "CHECK DIVIDER TIMED [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
