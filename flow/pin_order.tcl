# Pin order reader

# Return {name edge layer position_um} for every pin of the pin order file, in the file's order
proc read_pin_order {path} {
    set pins {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set names [lassign $line edge layer first pitch]
        if {$edge ni {west east south north} || ![string is double -strict $first] ||
            ![string is double -strict $pitch] || ![llength $names]} {
            error "$path:$number: cannot read '$line'"
        }
        set index 0
        foreach group $names {
            # Expand a bus range in the order written
            if {[regexp {^(.+)\[(\d+):(\d+)\]$} $group -> bus from to]} {
                set step [expr {$to >= $from ? 1 : -1}]
                set members {}
                for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                    lappend members "$bus\[$bit\]"
                }
            } else {
                set members [list $group]
            }
            foreach name $members {
                lappend pins [list $name $edge $layer [expr {$first + $index * $pitch}]]
                incr index
            }
        }
    }
    close $file
    return $pins
}
