# irbis_cfr_g4 placement

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/irbis_cfr_g4/stitch.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
read_stage 2_5_spares
set block [[[ord::get_db] getChip] getBlock]
apply_padding

# Keep the spare cells and the metal revision tie cells out of repair
set_dont_touch [get_cells {spare_* u_regs.gen_revision*}]
set_dont_touch [get_nets {spare_* u_regs.revision*}]

# Global placement
global_placement -timing_driven -density 0.68

# Stand each DPD threshold input register a short way in from its pin on the east edge. Their
# loads across the lanes pull them to the middle of the die, where the long wire from the pin left
# too small a window between the input budget's setup and hold. Right at the pin the window was
# small too: the wire's delay changes less between corners than a hold buffer's, so a short wire
# serves hold at the fast corner at less cost to setup at the slow one.
set core_east [[$block getCoreArea] xMax]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_output\.thr_(valid|select|value)(\\?\[\d+\\?\])?\$} [$inst getName] -> field index]} continue
    set port [dict get {valid dpd_thr_valid select dpd_thr_sel value dpd_thr_value} $field][string map {\\ {}} $index]
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set master [$inst getMaster]
    $inst setLocation [expr {$core_east - [$master getWidth] - round($threshold_register_inset * $dbu)}] $pin_y
    incr moved
}
if {$moved != 21} {
    error "$moved DPD threshold registers found beside their pins, expected 21"
}

# Stitch the scan chains by location, 15 on clk and one on ring_clk, twelve of those on clk through
# the blocks' chains
lassign [stitch_chains] core_lengths ring_lengths
puts "scan chains on clk: $core_lengths"
puts "scan chain on ring_clk: $ring_lengths"

# Buffer every port that switches, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks, so that the tree starts from a netlist near the period. Left
# unrepaired, the placement missed by 378 ps in the pulse builder's divider, and by about 200 ps in
# the channelizer and the tracker.
price_slack $repair_slack_price
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement

# Stand each pair of metal revision tie cells side by side in the free gap nearest to the read
# logic that its low cell drives, with a free site on either side for the padding of neighbours.
# Fix them there, so that later legalization cannot part them.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.gen_revision\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
if {[dict size $pairs] != 4} {
    error "[dict size $pairs] metal revision bits found, expected 4"
}

# Rows and the cells in them, by height, without the tie cells themselves
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match u_regs.gen_revision* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the free gap nearest to a point that holds a width with a site to spare on each side,
# as {distance x y}, searching the rows outward from the point
proc nearest_gap {point_x point_y width} {
    set rows [lsort -integer [dict keys $::segments]]
    set first [lindex $rows 0]
    set home [expr {$first + (($point_y - $first) / $::row_height) * $::row_height}]
    set best {}
    for {set step 0} {$best eq "" || $step * $::row_height < [lindex $best 0]} {incr step} {
        if {$step * $::row_height > 50 * $::dbu} break
        foreach y [lsort -unique [list [expr {$home - $step * $::row_height}] [expr {$home + $step * $::row_height}]]] {
            if {![dict exists $::segments $y]} continue
            set cells [expr {[dict exists $::occupied $y] ? [lsort -integer -index 0 [dict get $::occupied $y]] : {}}]
            foreach segment [dict get $::segments $y] {
                lassign $segment start end
                foreach cell [concat $cells [list [list $end $end]]] {
                    lassign $cell cell_start cell_end
                    if {$cell_end <= $start} continue
                    set from [expr {$start + $::site_width}]
                    set to [expr {min($cell_start, $end) - $::site_width - $width}]
                    if {$from <= $to} {
                        set x [expr {$from + ((min(max($point_x, $from), $to) - $from) / $::site_width) * $::site_width}]
                        set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $x $y]
                        }
                    }
                    set start [expr {max($start, $cell_end)}]
                    if {$start >= $end} break
                }
            }
        }
    }
    return $best
}

set pair_lines {}
dict for {bit pair} $pairs {
    set low [dict get $pair low]
    set high [dict get $pair high]

    # Find the read logic on whichever cell of the pair the revision chose
    set loads {}
    foreach {inst pin} [list $low L $high H] {
        lappend loads {*}[lmap iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { set iterm } else continue
        }]
    }
    if {![llength $loads]} {
        error "metal revision bit $bit: neither tie cell drives read logic"
    }
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set gap [nearest_gap $load_x $load_y $width]
    if {$gap eq ""} {
        error "metal revision bit $bit: no free gap within 50 um of its read logic"
    }
    lassign $gap distance x y
    lappend pair_lines [format "revision bit %d: low and high tie cells at (%.3f %.3f), %.2f um from the read logic" \
        $bit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
    foreach inst [list $low $high] {
        $inst setOrient [lindex [dict get $segments $y] 0 2]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        incr x [[$inst getMaster] getWidth]
    }
}
puts [join $pair_lines \n]
check_placement -verbose

set report [open $reports/3_place_scan.rpt w]
puts $report "chain lengths on clk: $core_lengths"
puts $report "chain length on ring_clk: $ring_lengths"
puts $report [join $pair_lines \n]
close $report

write_stage 3_place
