# cfr_stage power grid

source [file join [file dirname [info script]] .. setup.tcl]
read_stage 2_2_scan

set block [[[ord::get_db] getChip] getBlock]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Return the offset from the core edge and the pitch of straps whose centres stand on the middle
# track between two reserved tracks of the layer above, so that via landings there miss them.
# The grid counts a strap's offset to its centre line.
proc clear_straps {track_layer width pitch_in_gaps} {
    set layer [[[ord::get_db] getTech] findLayer $track_layer]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set core_start [[$::block getCoreArea] yMin]
    } else {
        set tracks [$grid getGridX]
        set core_start [[$::block getCoreArea] xMin]
    }
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set gap [expr {$::reserved_period * $track_pitch}]
    set half [expr {round($width * $::dbu) / 2}]
    for {set index [expr {$::reserved_period / 2}]} {$index < [llength $tracks]} {incr index $::reserved_period} {
        set track [lindex $tracks $index]
        if {$track - $half >= $core_start} {
            return [list [um [expr {$track - $core_start}]] [um [expr {$pitch_in_gaps * $gap}]] [um $gap]]
        }
    }
    error "no clear track on $track_layer"
}

# Block grid: M1 and M2 rails, M5 straps that collect the rails, and M6 and M7 straps up to the
# block's supply pins on M7, where the top's M8 straps land. No supply layer lies above M7.
# The M6 and M7 straps are of the least width, each on the middle track between two reserved
# tracks. The next width that those layers allow, 0.16 um, would end exactly at the spacing to the
# reserved tracks, which the rule check counts as a hit. The M5 straps are placed as at the top.
set m5_width 0.12
set m6_width 0.032
set m7_width 0.032
lassign [clear_straps M7 $m5_width 12] m5_offset m5_pitch m7_gap
lassign [clear_straps M6 $m6_width 8] m6_offset m6_pitch m6_gap
lassign [clear_straps M7 $m7_width 8] m7_offset m7_pitch m7_gap
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 cuts need 45 nm of space, more than the via generator leaves. M5 is joined to M6 below.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Join the M5 and M6 straps of each net with one of the kit's V5 vias at every crossing. The grid
# generator inserts none between a 0.12 um M5 strap and an M6 strap of the least width.
set tech [[ord::get_db] getTech]
set via56 [$tech findVia VIA56]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
proc boxes_on {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set via_box [$via56 getBBox]
set reach_x [expr {[$via_box dx] / 2}]
set reach_y [expr {[$via_box dy] / 2}]
set joins 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set horizontals [boxes_on $net $m6]
    foreach vertical [boxes_on $net $m5] {
        lassign $vertical vx0 vy0 vx1 vy1
        set x [expr {($vx0 + $vx1) / 2}]
        foreach horizontal $horizontals {
            lassign $horizontal hx0 hy0 hx1 hy1
            set y [expr {($hy0 + $hy1) / 2}]
            if {$x - $reach_x < $hx0 || $x + $reach_x > $hx1 || $y - $reach_y < $vy0 || $y + $reach_y > $vy1} continue
            odb::dbSBox_create $wire $via56 $x $y STRIPE
            incr joins
        }
    }
}
puts "$joins V5 vias between the M5 and M6 straps"

# Check that every supply shape, cell and SRAM pin now hangs on the M7 pins
foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} {
        error "$name is not connected throughout"
    }
}

puts [format "straps for each net: M5 %.3f um wide every %.3f um, M6 %.3f every %.3f, M7 %.3f every %.3f" \
    $m5_width $m5_pitch $m6_width $m6_pitch $m7_width $m7_pitch]

write_stage 2_3_pdn
