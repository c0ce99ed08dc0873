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
