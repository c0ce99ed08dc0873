# kinds of clock tree cells, by the names that the clock tree stage gives them

proc tree_fail {message} {
    puts "$::check: FAIL $message"
    exit 1
}

proc tree_input {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        tree_fail "$name names no file"
    }
    return $::env($name)
}

proc read_layout {libraries} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $libraries $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_def [tree_input CLOCK_TREE_DEF]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# cells that the clock tree stage placed, by the prefix of their names
proc named_kind {inst} {
    set name [$inst getName]
    foreach {pattern kind} {
        {^clock_trunk} trunk
        {^clock_spur} spur
        {^clock_hang} hang
        {^clock_pad} delay
        {^clock_(ports|followers)} port
        {^pclk_delay} pclk
        {^clkbuf_} builder
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return ""
}

# the loads of a net that are not tree buffers
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[named_kind $inst] ne "" || [is_gate $inst]} continue
        lappend sinks $iterm
    }
    return $sinks
}

# a tree builder's buffer is a leaf where it drives a register or macro pin, a level cell otherwise
proc builder_role {inst} {
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return level
    }
    expr {[llength [net_sinks [$output getNet]]] ? "leaf" : "level"}
}

# what drives the tree above a tree builder's buffer: a clock gate, a port group root or the
# register tree under the trunk
proc builder_tree {inst} {
    set seen 0
    while {[incr seen] < 64} {
        set input [input_iterm $inst]
        if {$input eq "NULL"} {
            return none
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return port
        }
        if {[is_gate $driver]} {
            return gate
        }
        set kind [named_kind $driver]
        if {$kind eq "port"} {
            return port_group
        }
        if {$kind in {trunk spur}} {
            return register
        }
        if {$kind ne "builder"} {
            return other
        }
        set inst $driver
    }
    return none
}

proc tree_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set kind [named_kind $inst]
        if {$kind eq "" && [is_gate $inst]} {
            set kind gate
        }
        if {$kind eq ""} continue
        if {$kind eq "builder"} {
            set kind "[builder_role $inst] [builder_tree $inst]"
        }
        dict lappend cells $kind $inst
    }
    if {![dict exists $cells trunk]} {
        tree_fail "no clock trunk in [file tail $::env(CLOCK_TREE_DEF)], so it holds no clock tree"
    }
    return $cells
}
