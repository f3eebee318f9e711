# irbis_cfr_g4 floorplan

source [file join [file dirname [info script]] .. setup.tcl]
read_technology
read_verilog $::env(SYNTH_NETLIST)
link_design irbis_cfr
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Measure the netlist: cells, the growth of each flop into its scan twin, and macros
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

# Rows, with the core inside whole-row and whole-double-site margins of the fixed die
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [dbu $core_margin_x]
set margin_y [dbu $core_margin_y]
set die_width [dbu $outline_width]
set die_height [dbu $outline_height]
set core_width [expr {$die_width - 2 * $margin_x}]
set rows [expr {($die_height - 2 * $margin_y) / $row_height}]
if {$core_width % $site_width || ($die_height - 2 * $margin_y) % $row_height} {
    error "the outline [um $die_width] x [um $die_height] um holds no whole number of sites and rows"
}
set core_height [expr {$rows * $row_height}]
set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
set_parasitics
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    [um $die_width] [um $die_height] [um $core_width] [um $core_height] $rows]

# Sort the macros: the library SRAM and the four stage blocks
set library {}
set blocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$name eq "u_builder.u_library.u_macro"} {
        set library $inst
    } elseif {[regexp {^u_lane(\d)_stage(\d)$} $name -> lane stage] && [[$inst getMaster] getName] eq $block_master} {
        dict set blocks $lane,$stage $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {$library eq "" || [dict size $blocks] != 4} {
    error "expected the library SRAM and four stage blocks"
}

# Place a macro or block by its lower-left corner and fix it there
proc put_macro {inst x y orient} {
    # Place through place_macro, which puts the pins on their tracks, also those of a mirrored copy
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-32s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc snap_down {value grid} { expr {int(floor(double($value) / $grid)) * $grid} }
proc snap_up {value grid} { expr {int(ceil(double($value) / $grid)) * $grid} }

# Stage 1 to the west beside the input strip, stage 2 to the east short of the east strip; lane 0
# to the north as drawn and lane 1 to the south mirrored about the x axis, so that the SRAM rows of
# all four copies stand along the die's long edges and every block's south edge faces the channel
set master [[dict get $blocks 0,1] getMaster]
set block_width [$master getWidth]
set block_height [$master getHeight]
set grid [dbu $block_grid]
set west_x [snap_up [expr {$core_llx + [dbu $west_strip]}] $grid]
set east_x [snap_down [expr {$die_width - [dbu $east_keepout] - $block_width}] $grid]

# The blocks' side pins stand on M6, between their own reserved tracks. Their origins in y keep the
# top's reserved period on M6 in phase with the blocks' own, as drawn in the north and mirrored in
# the south, so that no pin lands on a reserved track of the top.
set m6_tracks [[$block findTrackGrid [[$db getTech] findLayer M6]] getGridY]
set m6_offset [lindex $m6_tracks 0]
set reserved_pitch [expr {$reserved_period * ([lindex $m6_tracks 1] - $m6_offset)}]
set north_y [snap_down [expr {$core_ury - $block_height}] $reserved_pitch]
set mirror_phase [expr {(2 * $m6_offset - $block_height) % $reserved_pitch}]
set south_y [expr {[snap_up [expr {$core_lly - $mirror_phase}] $reserved_pitch] + $mirror_phase}]
set channel [expr {$north_y - ($south_y + $block_height)}]
set column [expr {$east_x - ($west_x + $block_width)}]
puts [format "blocks %.3f x %.3f um: centre channel %.3f um high, central column %.3f um wide" \
    [um $block_width] [um $block_height] [um $channel] [um $column]]
if {$channel < [dbu $centre_channel]} {
    error [format "the centre channel of %.3f um is below the %.3f um that the blocks' south pins need" \
        [um $channel] $centre_channel]
}
puts "macros"
dict for {key inst} $blocks {
    lassign [split $key ,] lane stage
    set x [expr {$stage == 1 ? $west_x : $east_x}]
    if {$lane == 0} {
        put_macro $inst $x $north_y R0
    } else {
        put_macro $inst $x $south_y MX
    }
}

# Keep the channel's west mouth into the column free of logic, where the wires of the west blocks'
# south pins crowded the router with cells standing there. Repair buffers may still go in. A channel
# kept free over its whole length left the shared units too little room, and they spread into the
# east strip with long wires. The free area goes on across the column at the channel's height,
# where the wires of both halves of the channel cross the column and the clock trunks that leave
# the column for the channel turn onto M6. With cells there, the trunks that the router had taken
# below M5 could not be routed again from M5 up.
set mouth_blockage [odb::dbBlockage_create $block [expr {$west_x + $block_width - [dbu $channel_mouth]}] \
    [expr {$south_y + $block_height}] [expr {$west_x + $block_width + [dbu $column_mouth]}] $north_y]
$mouth_blockage setSoft

# Library SRAM in the middle of the column against the north edge, its pins toward the west half
set master [$library getMaster]
set grid_x [expr {2 * $site_width}]
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }
set column_center [expr {$west_x + $block_width + $column / 2}]
put_macro $library [snap [expr {$column_center - [$master getWidth] / 2}] $grid_x] \
    [expr {$core_ury - [$master getHeight]}] R0

# Pins in the order of the pin order file, each on a track of its layer at the die edge
source $flow_dir/pin_order.tcl
set placed {}
foreach pin [read_pin_order [file join [file dirname $flow_dir] $pin_order_file]] {
    lassign $pin name edge layer position
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin order: $name is no port of the design"
    }
    if {$name in $placed} {
        error "pin order: $name is listed twice"
    }

    # Refuse a pin beyond its edge, which the pin placer would pile up at the corner out of order
    set length [um [expr {$edge in {west east} ? $die_height : $die_width}]]
    if {$position < 0 || $position > $length} {
        error "pin order: $name at $position um lies beyond the $edge edge of $length um"
    }
    set location [dict get [list \
        west [list 0 $position] east [list [um $die_width] $position] \
        south [list $position 0] north [list $position [um $die_height]]] $edge]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} {
        error "pin order: [$term getName] is not listed"
    }
}
puts "pins: [llength $placed] placed from $pin_order_file"

# Taps, with rows cut around the macros and their halos
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the outline and the utilization over the whole die as the specification defines it: the
# synthesized cells of every level with scan growth and taps, and all SRAMs, over the core. The
# blocks count by their own floorplan report, four times.
set std_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $tap_master} {
        incr taps
    }
}
set macro_area [expr {[um [[$library getMaster] getWidth]] * [um [[$library getMaster] getHeight]]}]
set block_figures [dict create cells 0.0 "scan growth" 0.0 taps 0.0 macros 0.0]
if {![file exists $block_floorplan_report]} {
    error "no floorplan report of the block at $block_floorplan_report"
}
set handle [open $block_floorplan_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^(cells|scan growth|taps|macros)\s+([\d.]+) um2} $line -> name value]} {
        dict set block_figures $name $value
    }
}
close $handle
set copies [dict size $blocks]
set core_area [expr {[um $core_width] * [um $core_height]}]
set top_cells [expr {$std_area - $taps * $tap_area}]
set total [expr {$std_area + $scan_growth + $macro_area}]
dict for {name value} $block_figures {
    set total [expr {$total + $copies * $value}]
}
odb::dbDoubleProperty_create $block synthesized_cell_area [expr {$cell_area + $scan_growth}]
set utilization [expr {100.0 * $total / $core_area}]
set lines [list \
    [format "die          %9.3f x %8.3f um (%.4f:1)" [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}]] \
    [format "core         %9.3f x %8.3f um at (%.3f, %.3f)" [um $core_width] [um $core_height] [um $core_llx] [um $core_lly]] \
    [format "rows         %9d" $rows] \
    [format "channel      %9.3f um, column %.3f um" [um $channel] [um $column]] \
    "" \
    [format "%-22s %12s %12s %12s" item top "block x $copies" "die"] \
    [format "%-22s %12.1f %12.1f %12.1f" "cells um2" $cell_area [expr {$copies * [dict get $block_figures cells]}] \
        [expr {$cell_area + $copies * [dict get $block_figures cells]}]] \
    [format "%-22s %12.1f %12.1f %12.1f" "scan growth um2" $scan_growth [expr {$copies * [dict get $block_figures {scan growth}]}] \
        [expr {$scan_growth + $copies * [dict get $block_figures {scan growth}]}]] \
    [format "%-22s %12.1f %12.1f %12.1f" "taps um2" [expr {$taps * $tap_area}] [expr {$copies * [dict get $block_figures taps]}] \
        [expr {$taps * $tap_area + $copies * [dict get $block_figures taps]}]] \
    [format "%-22s %12.1f %12.1f %12.1f" "SRAMs um2" $macro_area [expr {$copies * [dict get $block_figures macros]}] \
        [expr {$macro_area + $copies * [dict get $block_figures macros]}]] \
    [format "%-22s %12s %12s %12.1f" "total um2" "" "" $total] \
    [format "%-22s %12s %12s %12.1f" "core um2" "" "" $core_area] \
    [format "utilization  %9.2f %%" $utilization] \
    [format "at 62%%, a core of %.1f um2" [expr {$total / 0.62}]]]
set report [open $reports/2_1_floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_stage 2_1_floorplan
