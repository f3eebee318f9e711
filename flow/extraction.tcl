# Extraction and report counts

# Extract the routed wires and give them to the timer at both corners. The kit has one set of
# extraction rules, so both corners read the same SPEF.
proc read_extracted_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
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

# Count the router's markers on the present wires
proc drc_count {file} {
    detailed_route -check_only -output_drc $file
    report_entries $file
}
