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

# the functional clock gate that a flop sits behind, or none
proc clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            return [$source getName]
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set iterm [$source findITerm A]
    }
    return ""
}

# registers that capture at D what the given nets carry through at most levels cells

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

proc capture_registers {nets levels} {
    set found {}
    set seen {}
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] $inst
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    dict values $found
}

# port registers: the free registers of one clock that capture the inputs named by the settings,
# and their followers, the free registers of that clock that capture from them at D
proc free_registers {registers domain} {
    lmap inst $registers {expr {[clock_domain $inst] eq $domain && [clock_branch $inst] eq "" ? $inst : [continue]}}
}

proc port_registers {} {
    set nets {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
        foreach pattern $::port_register_inputs {
            if {[string match $pattern [$port getName]]} {
                lappend nets [$port getNet]
                break
            }
        }
    }
    free_registers [capture_registers $nets $::port_register_levels] $::port_register_clock
}

# free registers of the same clock that drive the outputs of those interfaces through at most levels cells
proc port_output_registers {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
        set matched 0
        foreach pattern $::port_register_inputs {
            set matched [expr {$matched || [string match $pattern [$port getName]]}]
        }
        if {!$matched} continue
        set net [$port getNet]
        for {set level 0} {$level <= $::port_register_levels} {incr level} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
                break
            }
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    free_registers [dict values $found] $::port_register_clock
}

proc follower_registers {ports} {
    set nets {}
    foreach inst $ports {
        set members([$inst getName]) 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set followers {}
    foreach inst [free_registers [capture_registers $nets $::follower_levels] $::port_register_clock] {
        if {![info exists members([$inst getName])]} {
            lappend followers $inst
        }
    }
    return $followers
}
