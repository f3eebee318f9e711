# irbis_cfr floorplan

source [file join [file dirname [info script]] setup.tcl]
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

# Sort the macros by lane, stage and role
set library {}
array set stage_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_builder\.u_library\.u_macro$} $name]} {
        set library $inst
    } elseif {[regexp {^u_lane(\d)_stage(\d)\.(.*)$} $name -> lane stage rest]} {
        if {[regexp {^gen_generator\\?\[(\d+)\\?\]\.u_generator\.u_sram\.u_macro$} $rest -> index]} {
            set order [expr {1 + $index}]
        } elseif {$rest eq "u_delay.u_sram.u_macro"} {
            set order 0
        } elseif {$rest eq "u_capture.u_sram_ping.u_macro"} {
            set order 100
        } elseif {$rest eq "u_capture.u_sram_pong.u_macro"} {
            set order 101
        } else {
            error "macro $name has no place in the floorplan"
        }
        lappend stage_macros($lane,$stage) [list $order $inst]
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {$library eq "" || [array size stage_macros] != 4} {
    error "expected the library SRAM and four lanes and stages of SRAMs"
}

# Central column for the shared units and the library SRAM
set macro_east_limit [expr {$die_width - [dbu $east_keepout]}]
set column_center [expr {($core_llx + $macro_east_limit) / 2}]
set column_half [expr {[dbu $center_column_width] / 2}]
set grid_x [expr {2 * $site_width}]
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }

# Place a macro by its lower-left corner and fix it there
proc put_macro {inst x y orient} {
    # Place through place_macro, which puts the M4 pins on their tracks; rows alone do not
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-60s %-4s %9.3f %9.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

# Library SRAM at the middle of the column, its pins toward the west half of the column
set master [$library getMaster]
set library_y [expr {$core_lly + [snap [expr {($core_height - [$master getHeight]) / 2}] $row_height]}]
puts "macros"
put_macro $library [snap [expr {$column_center - [$master getWidth] / 2}] $grid_x] $library_y R0

# Each stage lines its SRAMs along the die's outer long edge in back-to-back pairs, so that every
# pin edge faces a channel of logic. Stage 1 starts from the west with the delay SRAM, stage 2 is
# its mirror image with the delay SRAM at the east end, and both keep the captures at the column.
foreach key [lsort [array names stage_macros]] {
    lassign [split $key ,] lane stage
    set ordered [lmap item [lsort -integer -index 0 $stage_macros($key)] { lindex $item 1 }]
    set count [llength $ordered]
    if {$stage == 1} {
        set span_start $core_llx
        set span_end [expr {$column_center - $column_half}]
    } else {
        set span_start [expr {$column_center + $column_half}]
        set span_end $macro_east_limit
    }
    set widths 0
    foreach inst $ordered {
        incr widths [[$inst getMaster] getWidth]
    }
    set channels [expr {($count + 1) / 2 + ($count % 2 == 0)}]
    set channel [expr {double($span_end - $span_start - $widths) / $channels}]
    if {$channel < [dbu [expr {2 * $macro_halo}]]} {
        error "lane $lane stage $stage: channels of [um $channel] um are too narrow"
    }
    puts [format "lane %d stage %d: %d SRAMs, channels of %.2f um" $lane $stage $count [um $channel]]

    # Walk outward from the stage's outer end: a channel ahead of every even macro, pins toward it,
    # and each odd macro abutting its partner back to back
    set offset 0.0
    set index 0
    foreach inst $ordered {
        set width [[$inst getMaster] getWidth]
        set pins_outward [expr {$index % 2 == 0}]
        if {$pins_outward} {
            set offset [expr {$offset + $channel}]
            if {$stage == 1} {
                set x [snap [expr {$span_start + $offset}] $grid_x]
            } else {
                set x [snap [expr {$span_end - $offset - $width}] $grid_x]
            }
        } elseif {$stage == 1} {
            set x [expr {$partner_x + $partner_width}]
        } else {
            set x [expr {$partner_x - $width}]
        }
        if {$stage == 1} {
            set orient [expr {$pins_outward ? "R0" : "MY"}]
        } else {
            set orient [expr {$pins_outward ? "MY" : "R0"}]
        }
        if {$lane == 0} {
            set y [expr {$core_ury - [[$inst getMaster] getHeight]}]
        } else {
            set y $core_lly
            set orient [dict get {R0 MX MY R180} $orient]
        }
        put_macro $inst $x $y $orient
        set partner_x $x
        set partner_width $width
        set offset [expr {$offset + $width}]
        incr index
    }
}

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

# Report the outline and the utilization as the specification defines it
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
set core_area [expr {[um $core_width] * [um $core_height]}]
odb::dbDoubleProperty_create $block synthesized_cell_area [expr {$cell_area + $scan_growth}]
set utilization [expr {100.0 * ($std_area + $scan_growth + $macro_area) / $core_area}]
set lines [list \
    [format "die          %9.3f x %8.3f um (%.4f:1)" [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}]] \
    [format "core         %9.3f x %8.3f um at (%.3f, %.3f)" [um $core_width] [um $core_height] [um $core_llx] [um $core_lly]] \
    [format "rows         %9d" $rows] \
    [format "cells        %9.1f um2" $cell_area] \
    [format "scan growth  %9.1f um2" $scan_growth] \
    [format "taps         %9.1f um2 (%d)" [expr {$taps * $tap_area}] $taps] \
    [format "macros       %9.1f um2" $macro_area] \
    [format "core area    %9.1f um2" $core_area] \
    [format "utilization  %9.2f %%" $utilization]]
set report [open $reports/2_1_floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_stage 2_1_floorplan
