# Clock network tracing

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    expr {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc is_clock_repeater {master_name} {
    regexp {^(BUF|INV|CKINV|HB)} $master_name
}

# Return a dict from each net of a clock port's network to its kind. A leaf net drives at least one
# register or SRAM clock pin. Every other net is a trunk. The walk passes buffers, inverters and
# clock gates, and stops at a gate when gates is 0.
proc clock_network {block port {gates 1}} {
    set pending [list [[$block findBTerm $port] getNet]]
    set kinds [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $kinds $net]} continue
        set kind trunk
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[is_register_clock $iterm]} {
                set kind leaf
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[is_clock_repeater $name] || ($gates && [string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        dict set kinds $net $kind
    }
    return $kinds
}

# Return the names of the trunk nets of both clocks
proc clock_trunks {block} {
    set names {}
    foreach port {clk ring_clk} {
        dict for {net kind} [clock_network $block $port] {
            if {$kind eq "trunk"} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

# Return the nets below a net, the net itself included, through buffers and inverters alone
proc clock_subtree {net} {
    set pending [list $net]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![is_clock_repeater [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc register_clock_pins {net} {
    lmap iterm [$net getITerms] { if {[is_register_clock $iterm]} { set iterm } else continue }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}
