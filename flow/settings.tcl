# irbis_cfr floorplan targets

# Outline, fixed at RTL freeze: a 2:1 die at 62% starting utilization
set outline_width 346.680
set outline_height 173.340
set core_margin_x [expr {20 * 0.108}]
set core_margin_y [expr {8 * 0.27}]

# Macro keep-outs
set east_keepout 20.0
set macro_halo 2.16
set center_column_width 40.0

# Distance of the DPD threshold input registers from the core's east edge, in um
set threshold_register_inset 30.0

# Signal pins
set pin_order_file constraints/irbis_cfr.pins

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set top_signal_layer M7
set clock_trunk_layers M5-M7

# Reserved feedthrough tracks, one in four
set reserved_layers {M6 M7}
set reserved_period 4

# Spare cells: groups on a grid at this pitch or closer, in LVT, the flavour of the design's
# flip-flops. No group stands in a channel of this width on the clk pin and this height from the
# south edge, where a routed layout without spares had its root clock buffer and the first trunk
# climbing on M7 within 8 um east of the pin to the first branch buffer at 95 um.
set spare_pitch 40.0
set spare_threshold L
set spare_clock_channel {24.0 100.0}

# Scan chains
set core_chains 15
set ring_chains 1

# Timing repair margins in ps. The release keeps +15 ps of setup at SS and +8 ps of hold at FF.
# The stages pick the port budgets' reference register on their own parasitics (setup.tcl). With
# that, sign-off read the DPD threshold inputs' setup 2.6 ps worse than the flow's final report
# (+15.6 against +18.2 ps) and the worst hold 1.0 ps worse (+10.1 against +11.1), in run dev3.
set clock_setup_margin 15
set clock_hold_margin 10
set route_setup_margin 12
set route_hold_margin 10
set eco_setup_target 14
set eco_hold_target 11

# Setup repair at global route changes only a few cells at a time. Sizing every cell together there
# moved 28,567 cells to SLVT in one run and took the SLVT share from 13% to 30%, over the
# specification's 25%.
set route_few_cells 1

# Percent of cell area that setup repair may spend for one percent of the period. The tool's
# default of about 1.2 stopped repair after the tree 60 ps short of the margin.
set repair_slack_price 10
