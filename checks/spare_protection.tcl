source [file dirname [info script]]/../flow/settings.tcl

proc fail {message} {
    puts "spare-protection: FAIL $message"
    exit 1
}

foreach name {SPARE_PROTECTION_DB DONT_USE_CELLS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(SPARE_PROTECTION_DB)]} {
    fail "no database $::env(SPARE_PROTECTION_DB)"
}
read_db $::env(SPARE_PROTECTION_DB)
set block [ord::get_db_block]

# A spare flop cannot be dont_touch, since the tree builder and the scan stitch connect it. Repair
# can neither resize nor swap it as long as every scan flop master of the kit is dont_use, as the
# flow sets it in each stage that repairs.
proc dont_use {cell} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    return 0
}

set scan_masters 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![string match SDF* [$master getName]]} continue
        incr scan_masters
        if {![dont_use [$master getName]]} {
            fail "the scan flop [$master getName] is not dont_use, so repair could swap a spare flop to it"
        }
    }
}
if {!$scan_masters} {
    fail "no scan flop master in $::env(SPARE_PROTECTION_DB)"
}

set counts {spare 0 flop 0 tie_cell 0 tie_net 0}
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {[string match SDF* $cell]} {
            dict incr counts flop
            set ok [dont_use $cell]
        } else {
            dict incr counts spare
            set ok [$inst isDoNotTouch]
        }
        if {!$ok} {
            lappend faults "$name ($cell)"
        }
        continue
    }
    if {![regexp {version_tie\\?\[\d+\\?\]\.u_tie_pair\.u_tie_(high|low)$} $name]} continue
    dict incr counts tie_cell
    if {![$inst isDoNotTouch]} {
        lappend faults "$name ($cell)"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict incr counts tie_net
            if {![[$iterm getNet] isDoNotTouch]} {
                lappend faults "net [[$iterm getNet] getName]"
            }
        }
    }
}

# each group's tie-low net
set group_nets 0
foreach net [$block getNets] {
    if {![regexp {^spare_(grid|local)\d+_low$} [$net getName]]} continue
    incr group_nets
    if {![$net isDoNotTouch]} {
        lappend faults "net [$net getName]"
    }
}

puts [format "spare-protection: %d spare cells and %d tie-low nets dont_touch, %d spare flops among %d dont_use scan flop masters, %d version tie cells and %d of their nets dont_touch, in %s" \
    [dict get $counts spare] $group_nets [dict get $counts flop] $scan_masters [dict get $counts tie_cell] [dict get $counts tie_net] $::env(SPARE_PROTECTION_DB)]
if {![dict get $counts spare] || ![dict get $counts flop] || [dict get $counts tie_cell] != 16 || !$group_nets} {
    fail "[dict get $counts spare] spare cells, [dict get $counts flop] spare flops, [dict get $counts tie_cell] version tie cells and $group_nets tie-low nets found"
}
if {[llength $faults]} {
    fail "[llength $faults] open to repair: [join [lrange $faults 0 4] {, }][expr {[llength $faults] > 5 ? " and more" : ""}]"
}
puts "spare-protection: PASS"
