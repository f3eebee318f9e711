# Port timing for the timing model comparison

set compared_ports {
    duc_data[0] clk duc_data[63] clk dpd_thr_sel[0] clk dpd_thr_sel[3] clk sym_strobe[0] clk sym_strobe[7] clk
    ring_in_data[0] ring_clk ring_in_data[7] ring_clk dpd_data[0] clk dpd_data[63] clk
    ring_out_data[0] ring_clk ring_out_data[7] ring_clk
}

# Return the external delay, arrival and slack of the worst path from or to a port
proc port_path {side port path_delay} {
    with_output_to_variable text [list report_checks -$side [get_ports $port] -path_delay $path_delay -digits 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(?:input|output) external delay} $text -> external] ||
        ![regexp -line {^\s+(-?[0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no timed path $side $port ($path_delay)"
    }
    list $external $arrival $slack
}

# Write the setup and hold time of each input and the clock-to-output of each output, in ps from the
# edge at the clock port. Setup is the period less the latest arrival that still meets, and hold the
# earliest change that still meets.
proc write_port_timing {file} {
    set handle [open $file w]
    foreach {port clock} $::compared_ports {
        set period [get_property [get_clocks $clock] period]
        if {[get_property [get_ports $port] direction] eq "input"} {
            lassign [port_path from $port max] external arrival slack
            puts $handle [format "%s %s setup %.1f" $port $clock [expr {$period - $external - $slack}]]
            lassign [port_path from $port min] external arrival slack
            puts $handle [format "%s %s hold %.1f" $port $clock [expr {$external - $slack}]]
        } else {
            lassign [port_path to $port max] external arrival slack
            puts $handle [format "%s %s clock_to_output_max %.1f" $port $clock $arrival]
            lassign [port_path to $port min] external arrival slack
            puts $handle [format "%s %s clock_to_output_min %.1f" $port $clock $arrival]
        }
    }
    close $handle
    puts "views: port timing in $file"
}
