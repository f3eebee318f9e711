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

# Mend the hold that the repair leaves short
# Aimed at the hold target of 11 ps, the hold repair left three DPD threshold registers 1 to 5 ps
# short at sign-off's timing (frozen16), although their setup held 17 to 26 ps, enough for a few ps
# of delay at FF. A second pass aims only just past zero. A buffer added before each of them cost
# 34 to 41 ps of setup at SS and missed it (frozen17 and frozen18).
proc level_hold_mend {} {
    repair_timing -hold -hold_margin 2 -setup_margin 2
}
