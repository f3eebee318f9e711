# irbis_cfr layout views

source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $views/netlist $views/spef $views/lef $work

proc elapsed {start} { format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}] }

set start [clock milliseconds]
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "views: read $results/6_final.odb in [elapsed $start]"

# Write the netlists, with and without the physical-only cells
set start [clock milliseconds]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $views/netlist/irbis_cfr.v
write_verilog -include_pwr_gnd $views/netlist/irbis_cfr.physical.v
puts "views: netlists without [llength [dict keys $physical]] physical-only masters and with them in [elapsed $start]"

# Extract the routed wires. The kit has one set of extraction rules, which serves every corner.
set start [clock milliseconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/spef/irbis_cfr.spef
puts "views: extracted $views/spef/irbis_cfr.spef in [elapsed $start]"

# Write the stock abstract, for the track check, and the one that the abstract script trims
set start [clock milliseconds]
write_abstract_lef $work/stock.lef
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
puts "views: stock abstracts in [elapsed $start]"

# List every pin with its edge, layer and centre
set die [$block getDieArea]
set pins [open $views/pins.txt w]
puts $pins [format "%-20s %-9s %-6s %-5s %10s %10s" name direction edge layer x y]
set count 0
set terms [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        dict set terms [$term getName] $term
    }
}
foreach name [lsort -dictionary [dict keys $terms]] {
    set term [dict get $terms $name]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge inside
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            }
            puts $pins [format "%-20s %-9s %-6s %-5s %10.3f %10.3f" [$term getName] [string tolower [$term getIoType]] \
                $edge [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr count
        }
    }
}
close $pins
puts "views: $count pin shapes in $views/pins.txt"
