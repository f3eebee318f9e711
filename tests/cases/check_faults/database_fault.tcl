# Faulty database copies for the floorplan, clock and rule checks

set fault $::env(FAULT_CASE)
set source $::env(FAULT_IN)
set copy $::env(FAULT_OUT)
puts "database fault: $fault on a copy of $source"
read_db $source
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

switch $fault {
    pin_edge {
        # Move dpd_valid from the east edge to the west edge at the same height
        set term [$block findBTerm dpd_valid]
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set old [list [um [$box xMin]] [um [$box yMin]]]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        place_pin -pin_name dpd_valid -layer $layer -location [list 0 [um $y]] \
            -pin_size [list [um [$box dx]] [um [$box dy]]] -force_to_die_boundary
        set moved [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        puts [format "database fault: dpd_valid on %s moved from (%.3f %.3f) to (%.3f %.3f)" $layer \
            {*}$old [um [$moved xMin]] [um [$moved yMin]]]
    }
    macro_shift {
        # Shift the first SRAM east by FAULT_SHIFT um, off the place the floorplan gave it
        set shift [expr {[info exists ::env(FAULT_SHIFT)] ? $::env(FAULT_SHIFT) : 10.0}]
        set macro {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set macro $inst
                break
            }
        }
        if {$macro eq ""} {
            error "database fault: no macro"
        }
        lassign [$macro getLocation] x y
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {$x + round($shift * $dbu)}] $y
        puts [format "database fault: %s (%s) moved from (%.3f %.3f) to (%.3f %.3f)" [$macro getName] \
            [[$macro getMaster] getName] [um $x] [um $y] [um [lindex [$macro getLocation] 0]] [um $y]]
    }
    overfull {
        # Record a synthesized cell area larger by FAULT_POINTS percent of the core area (3 by
        # default), as if the netlist had grown past what the fixed outline holds
        set points [expr {[info exists ::env(FAULT_POINTS)] ? $::env(FAULT_POINTS) : 3.0}]
        set record [odb::dbDoubleProperty_find $block synthesized_cell_area]
        if {$record eq "NULL"} {
            error "database fault: no synthesized_cell_area record"
        }
        set core [$block getCoreArea]
        set extra [expr {$points / 100.0 * [um [$core dx]] * [um [$core dy]]}]
        set old [$record getValue]
        $record setValue [expr {$old + $extra}]
        puts [format "database fault: synthesized cell area recorded as %.1f um2 instead of %.1f (%.1f%% of the core more)" \
            [$record getValue] $old $points]
    }
    clock_weak {
        # Give the clk leaf buffer with the most register clock pins the weakest buffer of its kind
        set weak [expr {[info exists ::env(FAULT_MASTER)] ? $::env(FAULT_MASTER) : "BUFx2_ASAP7_75t_R"}]
        set master [[ord::get_db] findMaster $weak]
        if {$master eq "NULL"} {
            error "database fault: no master $weak"
        }
        set best {}
        set most 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
            set sinks 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                    incr sinks
                }
            }
            if {$sinks > $most} {
                set most $sinks
                set best $inst
            }
        }
        if {$best eq ""} {
            error "database fault: no clk leaf buffer"
        }
        set old [[$best getMaster] getName]
        $best swapMaster $master
        puts "database fault: [$best getName] with $most clock pins changed from $old to $weak"
    }
    gate_on_leaf {
        # Hang a clock gate of clk on the leaf net with the most register clock pins, as a tree that
        # gives its gates no nets of their own would. The leaf's wire stays as it was routed.
        source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow clock_nets.tcl]
        set leaf {}
        set most 0
        set gate {}
        dict for {net kind} [clock_network $block clk] {
            if {$kind eq "leaf"} {
                set count [llength [register_clock_pins $net]]
                if {$count > $most} {
                    set most $count
                    set leaf $net
                }
                continue
            }
            foreach iterm [$net getITerms] {
                if {$gate eq "" && [string match ICG* [[[$iterm getInst] getMaster] getName]] &&
                    [[$iterm getMTerm] getName] eq "CLK"} {
                    set gate $iterm
                }
            }
        }
        if {$leaf eq "" || $gate eq ""} {
            error "database fault: no clk leaf net or no clock gate on a trunk"
        }
        set old [[$gate getNet] getName]
        $gate disconnect
        $gate connect $leaf
        puts "database fault: clock gate [[$gate getInst] getName] moved from net $old to leaf net [$leaf getName] with $most register clock pins"
    }
    default {
        error "database fault: unknown case $fault"
    }
}

write_db $copy
puts "database fault: wrote $copy"
