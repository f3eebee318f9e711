# Distance from each copy's pins to the top's cells at their far end

set limit 150.0
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        lassign [$object getFirstPinLocation] found x y
        return [list $x $y]
    }
    lassign [$object getAvgXY] found x y
    return [list $x $y]
}

# Return the far ends of a net seen from one of its pins, through buffers and inverters: the
# drivers upstream of an input pin, the loads downstream of an output pin
proc far_ends {net upstream} {
    set ends {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach term [$net getBTerms] {
            if {($term ne "") && ([$term getIoType] eq "INPUT") == $upstream} {
                lappend ends $term
            }
        }
        foreach iterm [$net getITerms] {
            set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
            if {$input == $upstream} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    set direction [[$other getMTerm] getIoType]
                    if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    if {($upstream && $direction eq "INPUT") || (!$upstream && $direction eq "OUTPUT")} {
                        lappend pending [$other getNet]
                    }
                }
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}

# Measure every signal pin of every copy
set buses [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfr_stage"} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [location $iterm] pin_x pin_y
        set upstream [expr {[$mterm getIoType] eq "INPUT"}]
        set worst 0.0
        foreach end [far_ends $net $upstream] {
            if {$end eq $iterm} continue
            lassign [location $end] x y
            set worst [expr {max($worst, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
        }
        regsub {\[\d+\]$} [$mterm getName] {} bus
        set key "[$inst getName] $bus"
        if {![dict exists $buses $key]} {
            dict set buses $key [list 0.0 0 0]
        }
        lassign [dict get $buses $key] longest pins over
        dict set buses $key [list [expr {max($longest, $worst)}] [incr pins] [expr {$over + ($worst > $limit)}]]
    }
}

# Report the buses, longest first
set lines {}
set failing 0
dict for {key figures} $buses {
    lassign $figures longest pins over
    lappend lines [list $longest [format "%-16s %-18s %4d pins  longest %6.1f um  over %.0f um: %d" {*}$key $pins $longest $limit $over]]
    incr failing $over
}
foreach line [lsort -real -decreasing -index 0 $lines] {
    puts [lindex $line 1]
}
puts [format "%d copy pins reach cells of the top more than %.0f um away" $failing $limit]
