# irbis_cfr_g4 power grid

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

# Core grid: M1 and M2 rails, M5 straps that collect the rails, and the M8 and M9 mesh. Stacks from
# M5 to M8 land on M7 under the M5 straps and on M6 under the M8 straps, so both are centred between
# reserved tracks, and the stacks keep one row of cuts to stay inside that space.
# The stacks between M5 and M8 carry most of the drop, so both layers are dense: every 2.56 um on
# M5 and on M8 for each net. The M5 straps are closer than in the block, because at 3.072 um the
# densest logic of the column dropped just over the top's 1% at default activity. M8 straps stay
# under 0.5 um wide, since from that width on the technology asks 0.5 um of space to a long
# neighbour.
set m5_width 0.12
set m8_width 0.48
set m9_width 1.6
lassign [clear_straps M7 $m5_width 10] m5_offset m5_pitch m7_gap
lassign [clear_straps M6 $m8_width 10] m8_offset m8_pitch m6_gap
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m9_pitch [expr {4 * $m8_pitch}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 cuts need 45 nm of space and V8 cuts a wider pitch than the via generator gives
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Library SRAM: its M4 supply pins join the M5 straps that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# Stage blocks: the M8 straps reach down to the blocks' own M7 straps, which the blocks keep clear
# of the reserved tracks. The core grid stays out of them and the halo of the rows.
define_pdn_grid -name stage -voltage_domains CORE -macro -cells $block_master -halo $macro_halo
add_pdn_connect -grid stage -layers {M7 M8} -cut_pitch 0.078

pdngen

# Remove the via stacks whose M6 landing lies on or beside a reserved track, with their patches.
# They stand where an M5 strap ends at the channel under part of an M8 strap, off its centre line.
# Take only the stack's own cuts from M5 to M8 and its M6 and M7 patches. The rail stacks from M2
# to M5 at the strap's end lie within 0.3 um of it, and removing them too left the first VSS rail
# above the south copies without a stack over each copy's whole width.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set first_track [lindex $tracks 0]
set period [expr {$reserved_period * ([lindex $tracks 1] - $first_track)}]
set reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set stacks {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] ne $m6} continue
                set low [expr {[$shape yMin] - $reach}]
                set high [expr {[$shape yMax] + $reach}]
                set nearest [expr {$first_track + int(ceil(double($low - $first_track) / $period)) * $period}]
                if {$nearest < $high} {
                    lappend stacks [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
}
set patch [expr {round(0.3 * $dbu)}]
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getRoutingLevel] < 5 || [[$via getTopLayer] getRoutingLevel] > 8} continue
            } elseif {[$box getDX] > $patch || [$box getDY] > $patch || [[$box getTechLayer] getRoutingLevel] ni {6 7}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach stack $stacks {
                lassign $stack name stack_x stack_y
                if {$name eq [$net getName] && abs($x - $stack_x) < $patch / 3 && abs($y - $stack_y) < $patch} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "[llength $stacks] via stacks on reserved M6 tracks, $removed vias and patches removed"
puts [format "straps for each net: M5 %.3f um wide every %.3f um, M8 %.3f every %.3f, M9 %.3f every %.3f" \
    $m5_width $m5_pitch $m8_width $m8_pitch $m9_width $m9_pitch]

write_stage 2_3_pdn
