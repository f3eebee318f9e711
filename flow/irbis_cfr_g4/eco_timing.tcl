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

# Mend the hold of DPD threshold registers that the repair leaves short
# The hold repair left three of these registers 1 to 5 ps short of hold at sign-off's timing while
# their setup held 17 to 26 ps (frozen16). Put a buffer at the pin of each register that still
# misses the hold target and keeps 16 ps of setup, which one buffer takes about 15 ps of at SS.
# Left to choose its place, the tool put the buffers far enough away to cost 35 to 42 ps (frozen17).
proc level_hold_mend {} {
    set buffer BUFx2_ASAP7_75t_R
    set setup_needed 16.0
    for {set round 1} {$round <= 2} {incr round} {
        set added 0
        foreach pin [get_pins -hierarchical {u_output.thr_*/D}] {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold >= $::eco_hold_target || $setup < $setup_needed} continue
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_threshold -net_name hold_threshold
            puts [format "round %d: buffer before %s, hold %.1f ps, setup %.1f ps" $round [get_full_name $pin] $hold $setup]
            incr added
        }
        if {!$added} break
    }
}
