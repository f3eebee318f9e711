# irbis_cfr_g4 ECO timing of the DPD threshold inputs

# The layout tool reads the input paths of the DPD threshold registers about 5 ps better for hold
# and 5 ps worse for setup than sign-off's timer (frozen14: hold -0.1 against -4.7 ps at FF, setup
# -0.9 against +4.2 ps at SS), because it times the port budgets' reference register early on one
# side of the path and late on the other, where sign-off takes one arrival. Shift both checks at
# those registers by that much, from the constraints' 8 and 20 ps, so that the ECO's hold repair
# aims at sign-off's figures.
set threshold_clock_pins [get_pins -hierarchical {u_output.thr_*/CLK}]
set_clock_uncertainty -hold 13 $threshold_clock_pins
set_clock_uncertainty -setup 15 $threshold_clock_pins
puts "ECO timing: [llength $threshold_clock_pins] DPD threshold registers with hold uncertainty 13 ps and setup 15 ps"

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
