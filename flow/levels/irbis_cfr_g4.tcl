# irbis_cfr_g4 floorplan targets

# Outline, the smallest exact 2:1 die on the site and row grids at no more than 62% over the whole die
set outline_width 379.080
set outline_height 189.540
set core_margin_x [expr {20 * 0.108}]
set core_margin_y [expr {8 * 0.27}]

# Hardened stage blocks, placed four times, and their views
set block_master cfr_stage
set block_view_dir [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build/views/cfr_stage"}]
set block_lefs [list $block_view_dir/lef/cfr_stage.lef]
set block_libs [dict create]
foreach corner {slow typical fast} {
    dict set block_libs $corner [list $block_view_dir/lib/cfr_stage_$corner.lib]
}
set block_floorplan_report build/flow/cfr_stage/reports/2_1_floorplan.rpt
set block_gds build/flow/cfr_stage/6_final.gds

# Block places: a strip at the west pins for the input registers, the east strip for the output and
# threshold registers, and the centre channel for the 226 south-edge pins of each block. The block
# origins stand in x on a grid of 0.768 um, a whole number of M5 tracks and of reserved M7 periods,
# so that the blocks' pins and supply straps meet the top's tracks; the floorplan sets them in y by
# the M6 tracks.
set west_strip 10.128
set east_keepout 20.0
set centre_channel 19.9
set channel_mouth 30.0
set column_mouth 57.264
set block_grid 0.768
set macro_halo 2.16

# Signal pins
set pin_order_file constraints/irbis_cfr_g4.pins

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

# Spare cells in the top's own area, with the east strip. The grid is finer than irbis_cfr's 40 um,
# because the points that fall on a block are dropped and the groups moved out of the blocks' halos
# leave gaps: at 40 um, 5% of the cells lay more than 22.6 um from a group.
set spare_pitch 32.0
set spare_threshold L
set spare_clock_channel {24.0 100.0}

# Scan chains at the top's ports. Twelve of those on clk pass each through one of the blocks' chains,
# which hold 6,048 registers at synthesis in three chains.
set core_chains 15
set ring_chains 1
set block_chains 3
set block_chain_flops 2016

# Distance of the DPD threshold input registers from the core's east edge, in um. Their pins face
# the channel, whose east end takes them. Their clock comes late at FF and early at SS against the
# register that the port budgets count from, and the wire from the pin costs setup at SS less than
# a hold buffer does: at 10 um, in the east strip, and at 30 um as at irbis_cfr, sign-off read hold
# at FF 4.2 and 2.9 ps short.
set threshold_register_inset 45.0

# Timing repair margins in ps, as at irbis_cfr
set clock_setup_margin 15
set clock_hold_margin 10
set route_setup_margin 12
set route_hold_margin 10
set eco_setup_target 14
set eco_hold_target 11

# Even out the clock trees on the global routes, before the repairs there, within 40 ps of skew as
# the layout tool counts it. The tree stage balances on wires estimated from the placement, and on
# the global routes the tracker's registers came some 25 ps later than the builder's and the
# channelizer's, while the repairs after the tree had moved the clocks of unit L0's 128 unit weight
# registers 30 ps later; routed, the top's registers spread over 78 ps at SS.
set route_clock_skew 40

# Clock every copy one buffer later than the trees evened out on the global routes. The layout
# tool balances a copy's clk pin by the latest of the block's registers, which its timing view
# gives, so the copies' registers came on average 11 ps before the top's and the earliest of
# them, in the stage 1 copies, set the skew over all registers.
set copy_delay_cell BUFx2_ASAP7_75t_SL
proc level_route_clocks {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::block_master} continue
        set name [$inst getName]
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell $::copy_delay_cell -load_pins [get_pins $name/clk] \
            -buffer_name ${name}_copy_clock_delay -net_name ${name}_copy_clock \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
        puts "  $name/clk one $::copy_delay_cell later"
    }
}

# Route at up to 3% of the period short at global route, where the tracker's decision datapath
# has read up to 19 ps short; the routed ECO closes it.
set route_setup_floor 0.03

# The flow does not time the paths to the scan_out ports. Each port takes the AND of its chain's
# last flop and scan_en, so in mode func, whose constraints hold scan_en at 0, scan_out is constant
# and sign-off times no path to it, and mode shift times these paths at the shift period. The scan
# shift simulation of the routed netlist checks in every shift cycle that scan_out is 0 with
# scan_en low. Freed scan_en in the flow would time them at mode func's half-period budget
# instead, from chain ends that the reorder leaves anywhere on the die, which no repair can meet
# and at which the repairs, which go by the worst end, stop.
proc level_constraints {} {
    set_false_path -to [get_ports scan_out*]
}

# The ECO times each gate's inputs one by one, as sign-off does, and its hold repair keeps only
# 4 ps of setup in hand. The DPD threshold inputs have a window of about 15 ps between setup at SS
# and hold at FF, so with the setup target of 14 ps the repair left them 4.7 ps short of hold at
# sign-off's timing (frozen14).
set eco_inputs_alone 1
set eco_hold_setup_margin 4
set repair_slack_price 10
