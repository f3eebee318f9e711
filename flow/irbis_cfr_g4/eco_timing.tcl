# irbis_cfr_g4 ECO timing of the DPD threshold inputs

# The layout tool reads the input paths of the DPD threshold registers about 5 ps better for hold
# and 5 ps worse for setup than sign-off's timer (frozen14: hold -0.1 against -4.7 ps at FF, setup
# -0.9 against +4.2 ps at SS), because it times the port budgets' reference register early on one
# side of the path and late on the other, where sign-off takes one arrival. Shift hold at those
# registers by that much, from the constraints' 8 ps, so that the ECO's hold repair aims at
# sign-off's figures. Setup aims at the flat timing across the levels instead, which reads these
# paths with the layout tool, counts the budgets from the mean arrival over all registers of the
# die, 3.8 ps after the top's own registers' mean, and read them 10.8 ps below sign-off's timing
# (run g4skew8, 0.8 ps short): the constraints' 20 ps and those 3.8 ps, rounded up.
set threshold_clock_pins [get_pins -hierarchical {u_output.thr_*/CLK}]
set_clock_uncertainty -hold 13 $threshold_clock_pins
set_clock_uncertainty -setup 24 $threshold_clock_pins
puts "ECO timing: [llength $threshold_clock_pins] DPD threshold registers with hold uncertainty 13 ps and setup 24 ps"

# Time the hold of scan_en as in mode shift
# The functional constraints hold scan_en at 0 and the flow frees it with no budget, so no stage
# repaired hold from scan_en to the scan enables, and at frozen20 sign-off's mode shift found a
# tracker register's SE 4.5 ps short of hold at FF. Give scan_en the hold budget of mode shift, 0
# against the same reference register as the other inputs. Its setup stays untimed here: with the
# shift budget in the functional timing, setup read thousands of ps short through the functional
# clock gating, and the ECO's setup repair set out to mend that (frozen21).
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
puts "ECO timing: scan_en with the hold budget of mode shift"

# Mend the hold that the repair leaves short
# Aimed at the hold target of 11 ps, the hold repair left three DPD threshold registers 1 to 5 ps
# short at sign-off's timing (frozen16), although their setup held 17 to 26 ps, and a second pass
# aimed just past zero changed nothing on their paths (frozen19). A buffer added at each register
# cost 34 to 41 ps of setup (frozen17, frozen18). Each of these paths is a chain of three buffers
# from the pin, so give the chain slower cells instead: try every buffer and delay cell in each
# place, then in two places at once, and keep the change that meets both checks with the most
# slack on the nearer of the two.
proc chain_buffers {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set inst [get_property [lindex $drivers 0] instance]
        if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} break
        lappend cells $inst
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    }
    return $cells
}

proc level_hold_mend {} {
    set hold_needed 1.0
    set setup_needed 4.0
    set masters {}
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 HB1xp67 HB2xp67 HB3xp67} {
        foreach flavor {R L SL} {
            lappend masters ${size}_ASAP7_75t_$flavor
        }
    }
    foreach pin [get_pins -hierarchical {u_output.thr_*/D}] {
        if {[get_property $pin slack_min] >= $hold_needed} continue
        set cells [chain_buffers $pin]
        set original [lmap inst $cells { get_property $inst ref_name }]

        # Single swaps, then pairs where no single swap serves
        set singles {}
        foreach inst $cells {
            foreach master $masters {
                lappend singles [list [list $inst $master]]
            }
        }
        set pairs {}
        for {set first 0} {$first < [llength $cells]} {incr first} {
            for {set second [expr {$first + 1}]} {$second < [llength $cells]} {incr second} {
                foreach master $masters {
                    foreach other $masters {
                        lappend pairs [list [list [lindex $cells $first] $master] [list [lindex $cells $second] $other]]
                    }
                }
            }
        }
        set best {}
        foreach choices [list $singles $pairs] {
            set best_margin -1e9
            foreach choice $choices {
                foreach swap $choice {
                    replace_cell {*}$swap
                }
                set hold [get_property $pin slack_min]
                set setup [get_property $pin slack_max]
                if {$hold >= $hold_needed && $setup >= $setup_needed && min($hold, $setup) > $best_margin} {
                    set best $choice
                    set best_margin [expr {min($hold, $setup)}]
                }
                foreach inst $cells master $original {
                    replace_cell $inst $master
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} {
            puts [format "%s: hold %.1f ps, no swap on its %d buffers meets hold and setup" \
                [get_full_name $pin] [get_property $pin slack_min] [llength $cells]]
            continue
        }
        foreach swap $best {
            replace_cell {*}$swap
        }
        puts [format "%s: %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
            [join [lmap swap $best { format "%s to %s" [get_full_name [lindex $swap 0]] [lindex $swap 1] }] ", "] \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
}

# Clock a decision engine's held amounts later where the paths into them have far less setup slack
# than the paths out of them. The decision datapath ends at these 16 registers of each engine, and
# after the trees are evened out on the global routes its launch and capture registers hang on
# branches apart, so flat timing read engine 3's 2.4 ps short at SS with 36 ps to spare on the
# paths from them to the sum ring and the unit weights (run g4skew2). The registers leave their
# leaf for a buffer of their own, fed from the net that feeds the leaf's buffer, so that every
# clock net still drives either registers alone or buffers alone, and the feeding net, a trunk,
# keeps to the trunk layers.
set held_clock_cell BUFx2_ASAP7_75t_L
set held_delay_gap 30.0
proc level_clock_mend {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set engine 0} {$engine < 4} {incr engine} {
        set prefix "u_tracker.gen_engine\\\[$engine\\\].amount_up_held"
        set clock_pins [get_pins "$prefix*/CLK"]
        set into [lindex [find_timing_paths -path_delay max -to [get_pins "$prefix*/D"] -group_path_count 1] 0]
        set from [lindex [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1] 0]
        set slack_into [get_property $into slack]
        set slack_from [get_property $from slack]
        if {$slack_from - $slack_into < $::held_delay_gap} {
            puts [format "engine %d held amounts: %.1f ps into, %.1f ps out, clocks kept" $engine $slack_into $slack_from]
            continue
        }

        # The net that feeds the leaf buffer of most of these registers
        set leaves [dict create]
        set x 0.0
        set y 0.0
        set iterms {}
        foreach pin $clock_pins {
            set iterm [$block findITerm [get_full_name $pin]]
            lappend iterms $iterm
            dict incr leaves [[$iterm getNet] getName]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + double($pin_x) / [llength $clock_pins]}]
            set y [expr {$y + double($pin_y) / [llength $clock_pins]}]
        }
        set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
        set driver [net_driver [$block findNet $leaf]]
        if {$driver eq "NULL" || ![is_clock_repeater [[[$driver getInst] getMaster] getName]]} {
            puts "engine $engine held amounts: leaf $leaf has no buffer for a driver, clocks kept"
            continue
        }
        set feed [[[$driver getInst] findITerm A] getNet]

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::held_clock_cell] u_tracker_engine${engine}_held_clock_buffer]
        set net [odb::dbNet_create $block u_tracker_engine${engine}_held_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "engine %d held amounts: %.1f ps into, %.1f ps out, moved from %s to a %s fed from %s" \
            $engine $slack_into $slack_from $leaf $::held_clock_cell [$feed getName]]
    }
    global_connect
}
