# cfr_stage floorplan

source [file join [file dirname [info script]] .. setup.tcl]
read_technology
read_verilog $::env(SYNTH_NETLIST)
link_design cfr_stage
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

# Name the SRAMs by role
set roles [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^gen_generator\\?\[(\d+)\\?\]\.u_generator\.u_sram\.u_macro$} $name -> index]} {
        dict set roles generator$index $inst
    } elseif {$name eq "u_delay.u_sram.u_macro"} {
        dict set roles delay $inst
    } elseif {$name eq "u_capture.u_sram_ping.u_macro"} {
        dict set roles capture_ping $inst
    } elseif {$name eq "u_capture.u_sram_pong.u_macro"} {
        dict set roles capture_pong $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[lsort [dict keys $roles]] ne [lsort $macro_order]} {
    error "SRAMs [lsort [dict keys $roles]] do not match the macro order $macro_order"
}

# Place a macro by its lower-left corner and fix it there
proc put_macro {inst x y orient} {
    # Place through place_macro, which puts the M4 pins on their tracks; rows alone do not
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-45s %-4s %9.3f %9.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

# Line the SRAMs up along the north edge of the core, each with its pins facing west into a
# channel of its own. The core's width less the SRAMs is shared into equal channels, one ahead of
# each SRAM and one behind the last.
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }
set grid_x [expr {2 * $site_width}]
set widths 0
foreach role $macro_order {
    incr widths [[[dict get $roles $role] getMaster] getWidth]
}
set channels [expr {[llength $macro_order] + 1}]
set channel [expr {double($core_width - $widths) / $channels}]
if {$channel < [dbu [expr {2 * $macro_halo}]]} {
    error "channels of [um $channel] um are too narrow for the halos"
}
puts [format "macros: %d SRAMs, channels of %.2f um" [llength $macro_order] [um $channel]]
set x [expr {double($core_llx)}]
foreach role $macro_order {
    set inst [dict get $roles $role]
    set master [$inst getMaster]
    set x [expr {$x + $channel}]
    put_macro $inst [snap $x $grid_x] [expr {$core_ury - [$master getHeight]}] R0
    set x [expr {$x + [$master getWidth]}]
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
