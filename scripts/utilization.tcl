# Utilization as the specification defines it

# Standard cells with scan flops and taps, without padding, plus macros, over the core.
# Fill and decap cells are left out. Returns a dict of the areas in um2 and the utilization in percent.
proc design_utilization {block} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
    dict create cells $count cell_area $cells tap_area $taps macro_area $macros core_area $core_area utilization $utilization
}
