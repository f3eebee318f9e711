# Extraction and report counts

# Extract the routed wires and give them to the timer at every corner. The kit has one set of
# extraction rules, so all corners read the same SPEF.
proc read_extracted_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::flow_corners {
        read_spef -corner $corner $spef
    }
}

# Count the entries of a report in the router's violation format, one a marker or crowded edge
proc report_entries {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# Check the present wires afresh and count the markers in two kinds: those on signal nets, which
# routing can mend, and those between supply shapes and blockages alone
proc drc_counts {file} {
    drt::check_drc -output_file $file
    set supplies [lmap net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        $net getName
    }]
    set signal 0
    set supply 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set nets [regexp -all -inline {net:(\S+)} $sources]
        set on_signal 0
        foreach {match name} $nets {
            if {$name ni $supplies} {
                set on_signal 1
            }
        }
        if {$on_signal || ![llength $nets]} {
            incr signal
        } else {
            incr supply
        }
    }
    close $handle
    return [list $signal $supply]
}
