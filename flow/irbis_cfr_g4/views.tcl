# irbis_cfr_g4 hand-off views

source [file join [file dirname [info script]] .. setup.tcl]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set cell irbis_cfr_g4
set step $::env(VIEW_STEP)
file mkdir $views/netlist $views/spef $views/lef $views/lib $work

# Rename the top module, which stays irbis_cfr in the layout, to the level's cell name in a text view
proc rename_design {from to pattern replacement} {
    set handle [open $from]
    set text [read $handle]
    close $handle
    set count [regsub -all -line $pattern $text $replacement text]
    if {!$count} {
        error "no design name to rename in $from"
    }
    set handle [open $to w]
    puts -nonewline $handle $text
    close $handle
}

set ::clock_tree_built 1
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$step eq "layout"} {
    # Netlists without and with the physical-only cells
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
            dict set physical [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical] $work/netlist.v
    write_verilog -include_pwr_gnd $work/netlist.physical.v
    rename_design $work/netlist.v $views/netlist/$cell.v {^module irbis_cfr\M} "module $cell"
    rename_design $work/netlist.physical.v $views/netlist/$cell.physical.v {^module irbis_cfr\M} "module $cell"

    # Parasitics of the routed wires, one set of extraction rules for every corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/spef.spef
    rename_design $work/spef.spef $views/spef/$cell.spef {^\*DESIGN "?irbis_cfr"?$} "*DESIGN \"$cell\""

    # Abstract with the occupied layers bloated over the outline
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    rename_design $work/abstract.lef $views/lef/$cell.lef {^(MACRO|END|  FOREIGN) irbis_cfr\M} "\\1 $cell"

    # Every pin with its edge, layer and centre
    set die [$block getDieArea]
    set pins [open $views/pins.txt w]
    puts $pins [format "%-20s %-9s %-6s %-5s %10s %10s" name direction edge layer x y]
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
                puts $pins [format "%-20s %-9s %-6s %-5s %10.3f %10.3f" $name [string tolower [$term getIoType]] $edge \
                    [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    close $pins
    puts "views: netlists, SPEF, abstract and pin table of $cell"
} elseif {$step eq "model"} {
    # Timing model of one corner in a session of its own, from constraints without the driving
    # cell, which the model would otherwise count into every arc
    set corner $::env(VIEW_CORNER)
    read_spef -corner $corner $work/spef.spef
    read_sdc $::env(VIEW_SDC)
    set_parasitics
    write_timing_model -corner $corner -cell_name $cell -library_name ${cell}_$corner $views/lib/${cell}_$corner.lib
    puts "views: timing model $views/lib/${cell}_$corner.lib"
} else {
    error "VIEW_STEP must be layout or model, not $step"
}
