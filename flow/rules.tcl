# irbis_cfr manufacturability rules

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/padding.tcl
read_stage 2_3_pdn

set tech [[ord::get_db] getTech]
set block [[[ord::get_db] getChip] getBlock]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Pin-access padding
set padded [apply_padding]

# Block one track in four on M6 and M7 over the whole die for the top level's feedthroughs.
# Return the reserved track centres of one layer, across the layer's direction.
proc reserved_tracks {layer} {
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set reserved {}
    for {set index 0} {$index < [llength $tracks]} {incr index $::reserved_period} {
        lappend reserved [lindex $tracks $index]
    }
    return [list [llength $tracks] $reserved]
}

set die [$block getDieArea]
set lines {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half [expr {[$layer getWidth] / 2}]
    lassign [reserved_tracks $layer] count reserved
    foreach track $reserved {
        if {$horizontal} {
            odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
        } else {
            odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
        }
    }
    lappend lines [format "%s: %d reserved tracks of %d" $layer_name [llength $reserved] $count]

    # Check that no supply shape, via landings included, lies on a reserved track or within spacing of it
    set first [lindex $reserved 0]
    set period [expr {[lindex $reserved 1] - $first}]
    set reach [expr {$half + [$layer getSpacing]}]
    set hits 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    if {[$shape getTechLayer] ne $layer} continue
                    set low [expr {($horizontal ? [$shape yMin] : [$shape xMin]) - $reach}]
                    set high [expr {($horizontal ? [$shape yMax] : [$shape xMax]) + $reach}]
                    set nearest [expr {$first + int(ceil(double($low - $first) / $period)) * $period}]
                    if {$nearest < $high} {
                        incr hits
                    }
                }
            }
        }
    }
    lappend lines "$layer_name: $hits supply shapes on or beside reserved tracks"
    if {$hits} {
        set rule_broken 1
    }
}

# Clock nets above the leaf level route on M5 to M7 with double width and spacing there.
# The layer range is set in every session, and the clock tree stage gives the rule to its trunk nets.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
lappend lines "clock trunks: layers $clock_trunk_layers, rule clock_trunk"
lappend lines "padding: [llength $padded] masters"

set report [open $reports/2_4_rules.rpt w]
puts $report [join $lines \n]
puts $report "\npadded masters\n[join $padded \n]"
close $report
puts [join $lines \n]
if {[info exists rule_broken]} {
    error "supply shapes lie on reserved tracks"
}

write_stage 2_4_rules
