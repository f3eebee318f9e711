# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl
source $root/flow/stitch.tcl
source $root/scripts/utilization.tcl

# Read the placed database, or a DEF with the technology
set layout $::env(CHECK_LAYOUT)
puts "checking $layout"
if {[file extension $layout] eq ".def"} {
    read_technology
    read_def $layout
} else {
    read_db $layout
}
set db [ord::get_db]
set tech [$db getTech]
set block [[$db getChip] getBlock]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Level: its top module and generators from the design file, and the hardened blocks it places
proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set design_text [read_file [file join $root $design_file]]
if {![regexp {(?n)^  "top": "(\w+)"} $design_text -> level_top]
    || ![regexp {"(rtl/cfr_level_\w+\.sv)"} $design_text -> level_package]
    || ![regexp {GENERATORS = (\d+)} [read_file [file join $root $level_package]] -> generators]} {
    error "$design_file names no top module or no level package with GENERATORS"
}
set blocks {}
if {[info exists block_master]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_master} {
            lappend blocks $inst
        }
    }
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

# Utilization counts the synthesized cells with their scan twins, as the floorplan stage recorded
# them, so that buffers and sizing from placement onward do not move it
set use [design_utilization $block]
# A DEF carries no such record, so there the placed cells stand in
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
set synthesized [expr {$recorded eq "NULL" ? [dict get $use cell_area] : [$recorded getValue]}]
set macro_area [dict get $use macro_area]
set placed_area [expr {[dict get $use cell_area] + [dict get $use tap_area] + $macro_area}]

# Count each hardened block over the whole die by what its own floorplan holds, its synthesized
# cells with their scan growth, taps and SRAMs, rather than by its outline
set block_note ""
if {[llength $blocks]} {
    set block_content 0.0
    foreach {line label area} [regexp -all -inline -line {^(cells|scan growth|taps|macros)\s+([0-9.]+) um2} \
            [read_file [file join $root $block_floorplan_report]]] {
        set block_content [expr {$block_content + $area}]
    }
    set master [[lindex $blocks 0] getMaster]
    set block_outline [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set macro_area [expr {$macro_area + [llength $blocks] * ($block_content - $block_outline)}]
    set placed_area [expr {$placed_area + [llength $blocks] * ($block_content - $block_outline)}]
    set block_note [format " over the whole die with %d blocks of %.1f um2 each" [llength $blocks] $block_content]
}
set utilization [expr {100.0 * ($synthesized + [dict get $use tap_area] + $macro_area) / [dict get $use core_area]}]
# The outline was sized at RTL freeze for 62% and stays fixed for drop-in releases, so a smaller
# netlist may fill less of it, but never more than a point over. A hardened block may be packed
# closer, so that the die over all levels keeps 62%, and its settings then give its own figure.
set target_utilization [expr {[info exists block_utilization] ? $block_utilization : 62.0}]
verdict [expr {$utilization <= $target_utilization + 1.0}] \
    [format "utilization %.2f%%%s (at most %.0f%% and a point), %.2f%% with all placed cells" \
        $utilization $block_note $target_utilization [expr {100.0 * $placed_area / [dict get $use core_area]}]]

# Outline: the settings' die, an exact 2:1 at the levels whose top module is irbis_cfr
set die [$block getDieArea]
set outline [list [expr {round($outline_width * $dbu)}] [expr {round($outline_height * $dbu)}]]
set whole_chip [expr {$level_top eq "irbis_cfr"}]
verdict [expr {[list [$die dx] [$die dy]] eq $outline && (!$whole_chip || [$die dx] == 2 * [$die dy])}] \
    [format "die %.3f x %.3f um, the fixed %soutline %.3f x %.3f um" \
        [um [$die dx]] [um [$die dy]] [expr {$whole_chip ? "2:1 " : ""}] $outline_width $outline_height]

# Macros: inside the die, apart, clear of the east keep-out, with rows kept out of their halos
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set halo [expr {round($macro_halo * $dbu)}]
set east_limit [expr {[$die xMax] - round($east_keepout * $dbu)}]

# SRAMs: one per generator and three more (delay and captures) in each stage, and the pulse
# library at the levels whose top module is irbis_cfr. A block's SRAMs are counted from its layout.
set counts [dict create]
foreach inst $macros {
    if {$inst ni $blocks} {
        dict incr counts [[$inst getMaster] getName]
    }
}
set sram_note ""
if {[llength $blocks]} {
    set block_def [file join $root [file rootname $block_gds].def]
    set block_counts [dict create]
    foreach {line master} [regexp -all -inline -line {^\s*- \S+ (fakeram\w+)} [read_file $block_def]] {
        dict incr block_counts $master
        foreach inst $blocks {
            dict incr counts $master
        }
    }
    set sram_note [format ", %d in each of %d blocks, %d in all, %d generators" \
        [tcl::mathop::+ 0 {*}[dict values $block_counts]] [llength $blocks] [tcl::mathop::+ 0 {*}[dict values $counts]] $generators]
}
set stages [dict get {irbis_cfr 4 cfr_stage 1} $level_top]
set wanted [dict create fakeram7_256x32 [expr {$generators * $stages}] fakeram_256x64 [expr {3 * $stages}]]
if {$whole_chip} {
    dict set wanted fakeram_256x128 1
}
verdict [expr {[lsort -stride 2 -index 0 $counts] eq [lsort -stride 2 -index 0 $wanted]}] \
    "SRAMs [lsort -stride 2 -index 0 $counts]$sram_note"
set east_hits {}
set overlaps {}
set halo_hits {}
set rows [lmap row [$block getRows] { corners [$row getBBox] }]
foreach inst $macros {
    set box [corners [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x1 > $east_limit} {
        lappend east_hits [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} {
            lappend overlaps [$inst getName]
        }
    }
    set bloated [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row $rows {
        if {[overlap $row $bloated]} {
            lappend halo_hits [$inst getName]
            break
        }
    }
}
verdict [expr {![llength $east_hits]}] "east $east_keepout um free of macros [lrange $east_hits 0 3]"
verdict [expr {![llength $overlaps]}] "macros apart [lrange $overlaps 0 3]"
verdict [expr {![llength $halo_hits]}] "rows clear of $macro_halo um halos [lrange $halo_hits 0 3]"

# Orientation: every macro's pin edge faces a channel of rows, not another macro or the die edge
set blind {}
set core [corners [$block getCoreArea]]
foreach inst $macros {
    if {$inst in $blocks} continue
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lassign [corners [[$inst findITerm clk] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
    set channel [expr {2 * $halo}]
    if {$pin_x0 - $x0 < $x1 - $pin_x1} {
        set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } else {
        set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    }
    set logic 0
    foreach row $rows {
        if {[overlap $row $strip]} {
            set logic 1
            break
        }
    }
    set blocked [expr {[lindex $strip 0] < [lindex $core 0] || [lindex $strip 2] > [lindex $core 2]}]
    foreach other $macros {
        if {$other ne $inst && [overlap [corners [$other getBBox]] $strip]} {
            set blocked 1
        }
    }
    if {$blocked || !$logic} {
        lappend blind "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {![llength $blind]}] "every macro's pin edge faces a logic channel [lrange $blind 0 3]"

# Blocks: a copy in each quadrant, lane 0 north as drawn and lane 1 south mirrored about the x axis,
# with the pins of the block's south edge facing the centre channel
if {[info exists block_master]} {
    regexp {(?n)^set block_orientation (\w+)} [read_file [file join $root flow/levels/$block_master.tcl]] -> drawn
    set mirrored [dict get {R0 MX MX R0 R180 MY MY R180} $drawn]
    set master [$db findMaster $block_master]
    set channel_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] == 0} {
                    lappend channel_pins [$mterm getName]
                }
            }
        }
    }
    set channel_pins [lsort -unique $channel_pins]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set misplaced {}
    set facing 0
    foreach lane {0 1} {
        foreach stage {1 2} {
            set inst [$block findInst u_lane${lane}_stage$stage]
            if {$inst eq "NULL" || $inst ni $blocks} {
                lappend misplaced "u_lane${lane}_stage$stage missing"
                continue
            }
            lassign [corners [$inst getBBox]] x0 y0 x1 y1
            set orient [expr {$lane == 0 ? $drawn : $mirrored}]
            set north [expr {$y0 + $y1 > 2 * $centre_y}]
            set east [expr {$x0 + $x1 > 2 * $centre_x}]
            if {[$inst getOrient] ne $orient || $north != ($lane == 0) || $east != ($stage == 2)} {
                lappend misplaced "[$inst getName] [$inst getOrient] [expr {$north ? "north" : "south"}] [expr {$east ? "east" : "west"}]"
            }
            foreach pin $channel_pins {
                set box [[$inst findITerm $pin] getBBox]
                if {$lane == 0 ? [$box yMin] == $y0 : [$box yMax] == $y1} {
                    incr facing
                }
            }
        }
    }
    verdict [expr {![llength $misplaced] && [llength $blocks] == 4}] \
        "[llength $blocks] $block_master blocks, lane 0 north in $drawn, lane 1 south in $mirrored, stage 1 west [lrange $misplaced 0 3]"
    verdict [expr {$facing == 4 * [llength $channel_pins] && [llength $channel_pins]}] \
        "$facing of [expr {4 * [llength $channel_pins]}] block pins of the south edge face the centre channel"
}

# Pins: each on the edge, layer and position that the pin order file gives
source $root/flow/pin_order.tcl
set misplaced {}
set listed {}
foreach pin [read_pin_order [file join $root $pin_order_file]] {
    lassign $pin name edge layer position
    lappend listed $name
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        lappend misplaced "$name (no such port)"
        continue
    }
    set boxes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set along [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set at_edge [dict get [list \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
    if {!$at_edge || [[$box getTechLayer] getName] ne $layer || $along != round($position * $dbu)} {
        set found_edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
            [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
        set found_along [expr {$found_edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend misplaced [format "%s (%s %s %.3f wanted, %s %s %.3f found)" $name $edge $layer $position \
            $found_edge [[$box getTechLayer] getName] [um $found_along]]
    }
}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $listed} {
        lappend misplaced "[$term getName] (not in the pin order)"
    }
}
verdict [expr {![llength $misplaced]}] \
    "[llength $listed] signal pins where $pin_order_file puts them [lrange $misplaced 0 3]"

# Routing layers: signals up to M7, supplies on M8 and M9, reserved tracks and the clock rule in place
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set routing [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set wanted [lmap name [concat [split $signal_layers -] [split $clock_trunk_layers -]] { [$tech findLayer $name] getRoutingLevel }]
set settled [expr {[lindex $wanted 1] == $top_level && [lindex $wanted 0] >= 1 && [lindex $wanted 2] == 5 && $top_signal_layer eq "M7"}]

# A DEF records no layer range, so only the settings can be held there
if {[$block getMaxRoutingLayer] < 0} {
    set routing "not in a DEF"
    set wanted $routing
}
verdict [expr {$routing eq $wanted && $settled}] \
    "signals on $signal_layers, clock trunks on $clock_trunk_layers (database levels $routing)"
set high_pins {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$term getName]
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
verdict [expr {![llength $high_pins] && !$high_wires}] "no signal pin or wire above $top_signal_layer ([llength $high_pins] pins, $high_wires wires)"
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [llength [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]]
    set blocked 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            incr blocked
        }
    }
    set wanted [expr {($tracks + $reserved_period - 1) / $reserved_period}]
    verdict [expr {$blocked == $wanted}] "$layer_name: $blocked of $tracks tracks reserved ($wanted wanted)"
}
verdict [expr {[$block findNonDefaultRule clock_trunk] ne "NULL"}] "clock trunk rule defined"

# Scan: every flop but the spares is a scan flop, and each chain runs from its scan_in to its
# scan_out in one domain
set plain [lmap inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { $inst getName } else continue
}]
set scan [lmap inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]
verdict [expr {![llength $plain] && [llength $scan]}] "[llength $scan] scan flops, [llength $plain] flops without scan [lrange $plain 0 3]"
set domain [dict create]
foreach inst [clock_domain clk] {
    dict set domain [$inst getName] clk
}
foreach inst [clock_domain ring_clk] {
    dict set domain [$inst getName] ring_clk
}

# Return the driver of a net, looking through buffers, as {port BTERM}, {pin ITERM} or {none {}}
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list port $term]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# A block clocked from a port takes that port's domain; its chains count as the settings give them
foreach inst $blocks {
    lassign [driver_through_buffers [[$inst findITerm clk] getNet]] kind source
    if {$kind eq "port"} {
        dict set domain [$inst getName] [$source getName]
    }
}
set block_passes [dict create]

# Step back through an AND2 that gates a chain with scan_en, at a chain end or a block's chain input
proc pass_scan_gate {kind driver} {
    if {$kind ne "pin" || ![string match AND2* [[[$driver getInst] getMaster] getName]]} {
        return [list $kind $driver]
    }
    set gate [$driver getInst]
    set enable_side {}
    foreach pin {A B} {
        lassign [driver_through_buffers [[$gate findITerm $pin] getNet]] source_kind source
        if {$source_kind eq "port" && [$source getName] eq "scan_en"} {
            set enable_side $pin
        }
    }
    if {$enable_side eq ""} {
        return [list $kind $driver]
    }
    set data_side [expr {$enable_side eq "A" ? "B" : "A"}]
    return [driver_through_buffers [[$gate findITerm $data_side] getNet]]
}

set chains [expr {$core_chains + $ring_chains}]
set stitched 0
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
    set length 0
    lassign [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver
    lassign [pass_scan_gate $kind $driver] kind driver
    while {$kind eq "pin"} {
        set inst [$driver getInst]
        set name [$inst getName]

        # Step through a block from its scan_out to the scan_in of the same chain
        if {$inst in $blocks} {
            if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> block_chain]} break
            if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} break
            dict incr block_passes "$name $block_chain"
            incr length $block_chain_flops
            lassign [driver_through_buffers [[$inst findITerm "scan_in\[$block_chain\]"] getNet]] kind driver
            lassign [pass_scan_gate $kind $driver] kind driver
            continue
        }
        if {![string match SDF* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} break
        if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} break
        incr length
        lassign [driver_through_buffers [[$inst findITerm SI] getNet]] kind driver
    }
    if {$kind ne "port" || [$driver getName] ne "scan_in\[$chain\]"} {
        lappend broken $chain
    }
    incr stitched $length
}
set scan_total [llength $scan]
set block_note ""
if {[llength $blocks]} {
    set scan_total [expr {$scan_total + [llength $blocks] * $block_chains * $block_chain_flops}]
    set passed_once [llength [lmap {key count} $block_passes { if {$count == 1} { set key } else continue }]]
    if {$passed_once != [llength $blocks] * $block_chains || [dict size $block_passes] != $passed_once} {
        lappend broken "block chains passed [lsort -stride 2 $block_passes]"
    }
    set block_note [format ", %d of them in %d block chains passed once each" \
        [expr {$passed_once * $block_chain_flops}] $passed_once]
}
verdict [expr {![llength $broken] && $stitched == $scan_total}] \
    "$chains chains hold $stitched of $scan_total scan flops$block_note [lrange $broken 0 3]"

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
