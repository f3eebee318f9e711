# irbis_cfr_g4 spare cells

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/padding.tcl
read_stage 2_4_rules

set db [ord::get_db]
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Cells of one group, lower row then upper row, by kind and master
set group_rows {
    {tielo TIELOx1 inv0 INVx1 inv1 INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x2}
    {aoi21 AOI21x1 oai21 OAI21x1 dff0 DFFHQNx1 dff1 DFFHQNx1}
}

# Width of each cell with a free site on either side where the padding rule asks for one
set padded [padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc footprint {master} {
    set pad [expr {[$master getName] in $::padded ? $::site_width : 0}]
    list $pad [expr {[$master getWidth] + 2 * $pad}]
}
set group_width 0
foreach cells $group_rows {
    set width 0
    foreach {kind base} $cells {
        set master [$db findMaster ${base}_ASAP7_75t_$spare_threshold]
        if {$master eq "NULL"} {
            error "no master ${base}_ASAP7_75t_$spare_threshold for the spare cells"
        }
        incr width [lindex [footprint $master] 1]
    }
    set group_width [expr {max($group_width, $width)}]
}

# Rows by height, as the segments left between the macros and their halos
set core [$block getCoreArea]
set die [$block getDieArea]
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
}
set group_height [expr {2 * $row_height}]

# Keep-outs: each macro and block with its halo, and the clock's way in from its pin at the south
# edge to the first branch of its trunk. Unlike irbis_cfr, the east strip takes groups too, since
# blocks close it off from the rest of the top.
set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list "macro [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lassign $spare_clock_channel channel_width channel_height
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
lappend keepouts [list "clock channel" [expr {$pin_x - [dbu $channel_width] / 2}] [$die yMin] \
    [expr {$pin_x + [dbu $channel_width] / 2}] [expr {[$die yMin] + [dbu $channel_height]}]]

# Taps and other cells already placed, by row
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the free spans of the row at height y, as {x0 x1} pairs
proc free_spans {y} {
    if {![dict exists $::segments $y]} {
        return {}
    }
    set blocked [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    foreach keepout $::keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {$y0 < $y + $::row_height && $y1 > $y} {
            lappend blocked [list $x0 $x1]
        }
    }
    set spans {}
    foreach segment [dict get $::segments $y] {
        lassign $segment start end
        foreach interval [lsort -integer -index 0 $blocked] {
            lassign $interval x0 x1
            if {$x1 <= $start || $x0 >= $end} continue
            if {$x0 > $start} {
                lappend spans [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$start < $end} {
            lappend spans [list $start $end]
        }
    }
    return $spans
}

# Return the spans free in both rows of a group standing at height y
proc group_spans {y} {
    set spans {}
    foreach lower [free_spans $y] {
        foreach upper [free_spans [expr {$y + $::row_height}]] {
            set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$x1 - $x0 >= $::group_width} {
                lappend spans [list $x0 $x1]
            }
        }
    }
    return $spans
}

# Return the legal lower-left corner nearest to a wanted one, by the larger of the x and y moves,
# or nothing when none lies within the reach
proc nearest_place {x y reach} {
    set first_row [expr {[$::core yMin] + int(round(double($y - [$::core yMin]) / $::row_height)) * $::row_height}]
    set best {}
    for {set step 0} {$step * $::row_height <= $reach} {incr step} {
        foreach row [lsort -unique [list [expr {$first_row - $step * $::row_height}] [expr {$first_row + $step * $::row_height}]]] {
            set move_y [expr {abs($row - $y)}]
            if {$best ne "" && $move_y >= [lindex $best 0]} continue
            foreach span [group_spans $row] {
                lassign $span x0 x1
                set origin [$::core xMin]
                set first [expr {$origin + (($x0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
                set last [expr {$origin + (($x1 - $::group_width - $origin) / $::site_width) * $::site_width}]
                if {$first > $last} continue
                set place_x [expr {$origin + int(round(double($x - $origin) / $::site_width)) * $::site_width}]
                set place_x [expr {min(max($place_x, $first), $last)}]
                set move [expr {max(abs($place_x - $x), $move_y)}]
                if {$move <= $reach && ($best eq "" || $move < [lindex $best 0])} {
                    set best [list $move $place_x $row]
                }
            }
        }

        # Rows further out move the group more than the best place found so far
        if {$best ne "" && [lindex $best 0] <= $step * $::row_height} break
    }
    return $best
}

# Grid points at the pitch or closer, spread evenly over the core
set columns [expr {int(ceil(double([$core dx]) / [dbu $spare_pitch]))}]
set rows [expr {int(ceil(double([$core dy]) / [dbu $spare_pitch]))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set reach [dbu [expr {$spare_pitch / 2}]]
puts [format "spare grid: %d columns at %.2f um, %d rows at %.2f um" $columns [um $pitch_x] $rows [um $pitch_y]]

# Make, place and fix each group beside its grid point, or at the nearest legal place within half
# the pitch. Its tie cell drives every input, the flops' clocks too, so that the tree builder never
# meets a spare flop on a clock net. Every other output is left open.
set lines [list [format "%-14s %17s %17s %7s  %s" group "grid point um" "centre um" "move" note]]
set placed 0
set moved 0
set dropped 0
set masters [dict create]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name spare_${column}_$row
        set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set grid_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set want_x [expr {$grid_x - $group_width / 2}]
        set want_y [expr {$grid_y - $row_height}]
        set grid [format "(%6.2f %6.2f)" [um $grid_x] [um $grid_y]]

        # Name the keep-outs that the group would cover at its grid point
        set causes {}
        foreach keepout $keepouts {
            lassign $keepout cause x0 y0 x1 y1
            if {$x0 < $want_x + $group_width && $x1 > $want_x && $y0 < $want_y + $group_height && $y1 > $want_y} {
                lappend causes $cause
            }
        }

        set place [nearest_place $want_x $want_y $reach]
        if {$place eq ""} {
            lappend lines [format "%-14s %17s %17s %7s  dropped, no legal place within %.1f um (%s)" \
                $name $grid "" "" [um $reach] [join $causes ", "]]
            incr dropped
            continue
        }
        lassign $place move x y
        set low [odb::dbNet_create $block ${name}_low]
        set row_y $y
        foreach cells $group_rows {
            set orient [lindex [dict get $segments $row_y] 0 2]
            set cell_x $x
            foreach {kind base} $cells {
                set master [$db findMaster ${base}_ASAP7_75t_$spare_threshold]
                lassign [footprint $master] pad width
                set inst [odb::dbInst_create $block $master ${name}_$kind]
                $inst setOrient $orient
                $inst setLocation [expr {$cell_x + $pad}] $row_y
                $inst setPlacementStatus FIRM
                incr cell_x $width
                dict incr masters [$master getName]
                foreach iterm [$inst getITerms] {
                    set term [$iterm getMTerm]
                    if {[$term getSigType] ni {POWER GROUND} && ([$term getIoType] eq "INPUT" || $kind eq "tielo")} {
                        $iterm connect $low
                    }
                }
            }
            incr row_y $row_height
        }

        # Note where a keep-out or a tap moved the group
        set centre [format "(%6.2f %6.2f)" [um [expr {$x + $group_width / 2}]] [um [expr {$y + $row_height}]]]
        if {[llength $causes]} {
            set note "moved out of [join $causes {, }]"
            incr moved
        } elseif {$move > $row_height} {
            set note "shifted off a tap"
        } else {
            set note ""
        }
        lappend lines [format "%-14s %17s %17s %7.2f  %s" $name $grid $centre [um $move] $note]
        incr placed
    }
}
global_connect

# Keep the spares, their tie nets and the metal revision tie cells out of repair, resizing and removal
set_dont_touch [get_cells {spare_* u_regs.gen_revision*}]
set_dont_touch [get_nets {spare_* u_regs.revision*}]

# Report the groups, the cells by master and their area
set area 0.0
set count 0
set summary {}
dict for {name number} $masters {
    set master [$db findMaster $name]
    set each [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $number * $each}]
    incr count $number
    lappend summary [format "  %-22s %5d  %8.2f um2" $name $number [expr {$number * $each}]]
}
set totals [list \
    [format "groups     %d placed, %d of them moved out of a keep-out, %d dropped" $placed $moved $dropped] \
    [format "cells      %d, %.2f um2, each group %.3f x %.3f um" $count $area [um $group_width] [um $group_height]] \
    [format "grid       %d x %d points, %.2f um by %.2f um" $columns $rows [um $pitch_x] [um $pitch_y]]]
set report [open $reports/2_5_spares.rpt w]
puts $report [join [concat $totals {""} $summary {""} $lines] \n]
close $report
puts [join [concat $totals $summary $lines] \n]
if {!$placed} {
    error "no spare group found a legal place"
}

write_stage 2_5_spares
