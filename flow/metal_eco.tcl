# irbis_cfr metal-only ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_nets.tcl
source $flow_dir/extraction.tcl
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

# Record every cell's master, place and status, every net's pins, and every wire's length and
# segment count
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

proc wire_outlines {block} {
    set outlines [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set outlines [$net getName] [expr {$wire eq "NULL" ? "none" : [list [$wire getLength] [$wire count]]}]
    }
    return $outlines
}

# Print net names as the netlist writes them
proc names {list} {
    string map {\\ {}} [join $list { }]
}

set places_before [cell_places $block]
set pins_before [net_pins $block]
set wires_before [wire_outlines $block]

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
set route_started [clock milliseconds]
detailed_route -output_drc $reports/6_1_metal_eco.drc.rpt -droute_end_iter 64 -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_started) / 1000.0}]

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

# List the nets whose wires the router changed, touched or not
set wires_after [wire_outlines $block]
set rerouted {}
dict for {name outline} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $outline} {
        lappend rerouted $name
    }
}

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
