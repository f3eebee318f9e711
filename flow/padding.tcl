# Pin-access padding

# Give one site on each side to every core cell with five or more signal pins, and to every
# scan flop and clock gate, counted over all cells of the libraries so that later repairs are covered.
proc padded_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            set name [$master getName]
            if {$signals >= 5 || [string match SDF* $name] || [string match ICG* $name]} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

proc apply_padding {} {
    set names [padded_masters]
    set_placement_padding -masters $names -left 1 -right 1
    puts "padding of one site on each side for [llength $names] masters"
    return $names
}
