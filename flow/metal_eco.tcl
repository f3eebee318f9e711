# irbis_cfr metal-only ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_nets.tcl
source $flow_dir/extraction.tcl
source $flow_dir/wire_check.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
set ::clock_tree_built 1
set started [clock milliseconds]

# Read the routed and filled database of the release. The fill stays, since every base layer
# must come out as it went in.
set start $::env(ECO_FROM)/6_final.odb
read_db $start
read_constraints
set_parasitics
set block [ord::get_db_block]
puts "read $start"
hold_net_layers [clock_trunks $block] $clock_trunk_layers

# Read the change list. Each line names an instance, a pin, the net that the pin is on in the
# start database and the net to put it on, with - for none. Names are written as in the netlist,
# without the backslashes that the database puts before brackets.
set change_file $::env(ECO_CHANGES)
set changes {}
set handle [open $change_file]
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $fields]} continue
    if {[llength $fields] != 4} {
        error "$change_file: expected instance, pin, net now and new net in '[string trim $line]'"
    }
    lappend changes $fields
}
close $handle
if {![llength $changes]} {
    error "$change_file lists no change"
}
puts "[llength $changes] changes in $change_file"

# Record every cell's master, place and status, every net's pins, and every wire's shapes
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Print net names as the netlist writes them
proc names {list} {
    string map {\\ {}} [join $list { }]
}

set places_before [cell_places $block]
set pins_before [net_pins $block]
set wires_before [wire_table $block]
set lengths_before [wire_lengths $block]
set marks_before [wire_marks $block]

# Apply the changes inside an incremental global route. A dont_touch mark on a spare cell or its
# net would refuse the connection, so it is lifted for the change and set again after it.
global_route -start_incremental
set named_nets {}
foreach change $changes {
    lassign $change inst_name pin_name from to
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$change_file: no instance $inst_name in $start"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$change_file: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "$change_file: $inst_name/$pin_name is a supply pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
    if {$now ne $from} {
        error "$change_file: $inst_name/$pin_name is on $now in $start, not on $from"
    }
    if {$to eq $from} {
        error "$change_file: $inst_name/$pin_name is already on $to"
    }
    set target NULL
    if {$to ne "-"} {
        set target [$block findNet $to]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $to]
            puts "created net $to"
        }
        if {[$target getSigType] in {POWER GROUND}} {
            error "$change_file: $to is a supply net"
        }
    }
    set held [lmap object [list $inst $net $target] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        set object
    }]
    if {$net ne "NULL"} {
        $iterm disconnect
        lappend named_nets [$net getName]
    }
    if {$target ne "NULL"} {
        $iterm connect $target
        lappend named_nets [$target getName]
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts "$inst_name/$pin_name moved from $from to $to"
}
set named_nets [lsort -unique $named_nets]

# Check that only the nets of the change list changed their pins
set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
foreach name [dict keys $pins_before] {
    if {![dict exists $pins_after $name]} {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
if {$touched ne $named_nets} {
    error "the changed nets ([names $touched]) are not those of the change list ([names $named_nets])"
}

# Take the wires off every touched net and route them again
foreach name $touched {
    set net [$block findNet $name]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "[names $name]: wire taken off, $pin_count pins left"
}
global_route -end_incremental

# Hold every other net while the touched nets are routed. Whenever the detailed router has a net
# to route, its patch clean-up also goes over the wires already in place, and on release 1.2 it
# added a line-end patch on M5 to clknet_leaf_46_clk, 30 um from the change, the same with a
# change anywhere else. Wire type FIXED stops that here and leaves the touched nets the routes
# they take unheld. Holding them as special nets works too, but takes the new wire up to M4. The
# types and marks are set back after the route.
set hold [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : "fixed"}]
if {$hold ni {fixed special none}} {
    error "ECO_HOLD must be fixed, special or none, not $hold"
}
set held {}
if {$hold ne "none"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $touched} continue
        lappend held $net [$net getWireType]
        if {$hold eq "fixed"} {
            $net setWireType FIXED
        } else {
            $net setSpecial
        }
    }
}
puts "[expr {[llength $held] / 2}] nets held ($hold)"

set route_started [clock milliseconds]
detailed_route -output_drc $reports/6_1_metal_eco.drc.rpt -droute_end_iter 64 -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_started) / 1000.0}]
foreach {net type} $held {
    $net setWireType $type
    if {$hold eq "special"} {
        $net clearSpecial
    }
}
if {[dict remove [wire_marks $block] {*}$touched] ne [dict remove $marks_before {*}$touched]} {
    error "the wire types or special marks of the held nets did not come back as they were"
}

# Check that no cell was added, removed, moved, flipped or resized
set places_after [cell_places $block]
set cell_faults {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend cell_faults "$name removed"
    } elseif {[dict get $places_after $name] ne $place} {
        lappend cell_faults "$name changed from {$place} to {[dict get $places_after $name]}"
    }
}
foreach name [dict keys $places_after] {
    if {![dict exists $places_before $name]} {
        lappend cell_faults "$name added"
    }
}
if {[llength $cell_faults]} {
    error "the ECO changed [llength $cell_faults] cells, which a metal-only change must not:\n  [join [lrange $cell_faults 0 19] "\n  "]"
}
puts "[dict size $places_after] cells, none added, removed, moved or resized"

# List the nets whose wire shapes changed, touched or not, and the layers that the changes are on
set wires_after [wire_table $block]
set rerouted [changed_wires $wires_before $wires_after]
set others [lmap name $rerouted { if {$name in $touched} continue; set name }]
set layers [changed_layers $block $wires_before $wires_after $rerouted]
set lengths_after [wire_lengths $block]
set other_lines [lmap name $others {
    format "  %s: %.2f um on %s, now %.2f um on %s" [names $name] \
        [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0.0}] \
        [join [wire_layers $wires_before $name] ,] \
        [expr {[dict exists $lengths_after $name] ? [dict get $lengths_after $name] : 0.0}] \
        [join [wire_layers $wires_after $name] ,]
}]

# Every touched net with two pins or more must have a wire, and every clock trunk must stay on
# M5 to M7 away from its pins, since the router may take a neighbouring trunk down
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
set low_trunks {}
foreach name [clock_trunks $block] {
    if {[llength [trunk_wire_below_m5 [$block findNet $name]]]} {
        lappend low_trunks $name
    }
}
lassign [drc_counts $reports/6_1_metal_eco.check.rpt] markers supply_markers

# Save before extraction, which drops the router's patches
write_stage 6_1_metal_eco

# Report the changes, the nets and the checks
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set lines [list "start      $start" "changes    $change_file"]
foreach change $changes {
    lappend lines "  [join $change { }]"
}
lappend lines "touched    [llength $touched] nets: [names $touched]" \
    "rerouted   [llength $rerouted] nets: [names [lrange $rerouted 0 49]]" \
    "others     [llength $others] nets rerouted outside the change list, [expr {[llength $held] / 2}] held ($hold)" {*}$other_lines \
    "layers     [llength $layers] changed: [join $layers { }]" \
    "cells      [dict size $places_after], none added, removed, moved or resized" \
    "unrouted   [llength $unrouted] [names $unrouted]" \
    "low trunks [llength $low_trunks] [names $low_trunks]" \
    "markers    $markers on signal nets, $supply_markers between supplies and blockages" \
    [format "time       %.1f s, of which detailed route %.1f s" $seconds $route_seconds]
set report [open $reports/6_1_metal_eco.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $unrouted] || [llength $low_trunks] || $markers} {
    error "the rerouted layout is not clean, see $reports/6_1_metal_eco.rpt"
}
if {[llength $others]} {
    error "the router changed the wires of [llength $others] nets outside the change list ([names [lrange $others 0 9]]), see $reports/6_1_metal_eco.rpt"
}
