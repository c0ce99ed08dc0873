# the clock domain of a register: its clock net followed back through buffers, inverters and
# functional clock gates to one of the clock roots of the settings

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $::clock_roots $name]} {
            return [dict get $::clock_roots $name]
        }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$source findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# functional clock gates: the ICG cells whose test enable is the scan enable port, through the
# buffers and inverter pairs of its tree; the divider and forwarded clock gates take scan_mode
proc functional_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        set inverted 0
        for {set depth 0} {$depth < 32} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            if {$::scan_enable_port in [lmap port [$net getBTerms] {$port getName}]} {
                if {!$inverted} {
                    lappend gates $inst
                }
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {^INV} $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![regexp {^BUF} $master]} {
                break
            }
            set iterm [[$driver getInst] findITerm A]
        }
    }
    return $gates
}

# the pins that a gate clocks directly
proc gate_loads {gate} {
    set loads {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc macro_load {gate} {
    foreach iterm [gate_loads $gate] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}
