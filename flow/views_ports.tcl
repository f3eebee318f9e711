# Port timing for the timing model comparison

# Ports compared in each mode, each with the clock of its checks. An entry with a third element
# is the combinational delay from that input to the output.
set compared_ports {
    func {
        {duc_data[0] clk} {duc_data[63] clk} {dpd_thr_sel[0] clk} {dpd_thr_sel[3] clk}
        {sym_strobe[0] clk} {sym_strobe[7] clk} {ring_in_data[0] ring_clk} {ring_in_data[7] ring_clk}
        {dpd_data[0] clk} {dpd_data[63] clk} {ring_out_data[0] ring_clk} {ring_out_data[7] ring_clk}
    }
    shift {
        {scan_in[0] clk} {scan_in[14] clk} {scan_in[15] ring_clk} {scan_en clk} {scan_en ring_clk}
        {scan_out[0] clk} {scan_out[14] clk} {scan_out[15] ring_clk} {scan_out[0] clk scan_en}
    }
}

# Inputs whose own budget is taken off, to be timed at 0 ps against one clock at a time
set undelayed_inputs {scan_en}

# Name the model file and library of a mode and corner. The functional models keep the names
# of release 1.0, so that a top level takes them unchanged.
proc model_name {mode corner} {
    expr {$mode eq "func" ? "irbis_cfr_$corner" : "irbis_cfr_${mode}_$corner"}
}

# Return the external delay, arrival and slack of the worst path from or to a port, or from a
# port to a clock or port given as {clock NAME} or {port NAME}
proc port_path {side port path_delay {to {}}} {
    set command [list report_checks -$side [get_ports $port] -path_delay $path_delay -digits 3]
    if {$to ne ""} {
        lassign $to kind name
        lappend command -to [expr {$kind eq "clock" ? [get_clocks $name] : [get_ports $name]}]
    }
    with_output_to_variable text $command
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(?:input|output) external delay} $text -> external] ||
        ![regexp -line {^\s+(-?[0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no timed path $side $port[expr {$to eq "" ? "" : " to [join $to]"}] ($path_delay)"
    }
    list $external $arrival $slack
}

# Time an input that has no input delay against one clock, at 0 ps from its edge. The delay and
# a false path to the outputs are taken off again at once, because the input's combinational
# paths would otherwise end at the outputs and set their clock-to-output.
proc undelayed_path {port clock path_delay to} {
    set_input_delay -clock $clock 0 [get_ports $port]
    if {$to eq ""} {
        set_false_path -from [get_ports $port] -to [all_outputs]
        set result [port_path from $port $path_delay [list clock $clock]]
        unset_path_exceptions -from [get_ports $port] -to [all_outputs]
    } else {
        set result [port_path from $port $path_delay [list port $to]]
    }
    unset_input_delay -clock $clock [get_ports $port]
    return $result
}

# Return the worst path from an input
proc input_path {port clock path_delay} {
    if {$port in $::undelayed_inputs} {
        return [undelayed_path $port $clock $path_delay ""]
    }
    port_path from $port $path_delay
}

# Write the setup and hold time of each input and the clock-to-output of each output, in ps from the
# edge at the clock port. Setup is the period less the latest arrival that still meets, and hold the
# earliest change that still meets.
proc write_port_timing {file mode} {
    # Take off the budget of scan_en, whose path through to scan_out would otherwise set the clock-to-output there
    foreach port $::undelayed_inputs {
        foreach clock [all_clocks] {
            unset_input_delay -clock $clock [get_ports $port]
        }
    }

    set handle [open $file w]
    foreach entry [dict get $::compared_ports $mode] {
        lassign $entry port clock from
        set period [get_property [get_clocks $clock] period]
        if {$from ne ""} {
            foreach path_delay {max min} {
                lassign [undelayed_path $from $clock $path_delay $port] external arrival slack
                puts $handle [format "%s %s combinational_%s %.1f" $port $from $path_delay [expr {$arrival - $external}]]
            }
        } elseif {[get_property [get_ports $port] direction] eq "input"} {
            lassign [input_path $port $clock max] external arrival slack
            puts $handle [format "%s %s setup %.1f" $port $clock [expr {$period - $external - $slack}]]
            lassign [input_path $port $clock min] external arrival slack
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
