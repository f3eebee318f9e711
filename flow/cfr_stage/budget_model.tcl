# cfr_stage timing model from its port budgets

source [file join [file dirname [info script]] .. setup.tcl]
set output $::env(BUDGET_MODEL)

# Read the block's synthesized netlist for its ports, and its functional constraints with ideal
# clocks, so that every budget is a plain number against the clock pin
read_technology
read_verilog $::env(BLOCK_NETLIST)
link_design cfr_stage
set ::clock_tree_built 0
read_sdc $::env(BLOCK_SDC)
set period [get_property [get_clocks clk] period]

# Collect the budgets that the constraints give outside the block
set resolved [file rootname $output].sdc
write_sdc -no_timestamp $resolved
set budgets [dict create]
set handle [open $resolved]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{(.+)\}\]$} \
        $line -> kind delay names]} {
        foreach name $names {
            dict set budgets $name $delay
        }
    }
}
close $handle

# Find the combinational arcs from input to output ports
set through [dict create]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk" || ![dict exists $budgets $name]} continue
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $end is_port]} {
            dict lappend through [get_full_name $end] $name
        }
    }
}

# Group the bits of each bus
set buses [dict create]
set singles {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    } else {
        lappend singles $name
    }
}

# Write the model: an input must arrive by its budget after the clock edge, an output leaves at
# the period less its budget, and an arc through the block takes what both budgets leave. The
# values are scalars, so the top sees the same model whatever the block's layout.
set pin_capacitance 1.0
set output_transition 20.0
proc scalar {group value} {
    format "          %s(scalar) { values(\"%.4f\"); }" $group $value
}
proc pin_lines {name} {
    global budgets through period pin_capacitance output_transition
    set direction [get_property [get_ports $name] direction]
    set lines [list "      pin(\"$name\") {" "        direction : $direction;"]
    if {$name eq "clk"} {
        lappend lines "        clock : true;" "        capacitance : $pin_capacitance;"
    } elseif {$direction eq "input"} {
        lappend lines "        capacitance : $pin_capacitance;"
        if {[dict exists $budgets $name]} {
            set setup [expr {$period - [dict get $budgets $name]}]
            foreach {type value} [list setup_rising $setup hold_rising 0.0] {
                lappend lines "        timing() {" "          related_pin : \"clk\";" "          timing_type : $type;" \
                    [scalar rise_constraint $value] [scalar fall_constraint $value] "        }"
            }
        }
    } else {
        if {[dict exists $budgets $name]} {
            set delay [expr {$period - [dict get $budgets $name]}]
            lappend lines "        timing() {" "          related_pin : \"clk\";" "          timing_type : rising_edge;" \
                [scalar cell_rise $delay] [scalar cell_fall $delay] \
                [scalar rise_transition $output_transition] [scalar fall_transition $output_transition] "        }"
            foreach input [expr {[dict exists $through $name] ? [dict get $through $name] : {}}] {
                set delay [expr {$period - [dict get $budgets $name] - [dict get $budgets $input]}]
                lappend lines "        timing() {" "          related_pin : \"$input\";" "          timing_type : combinational;" \
                    [scalar cell_rise $delay] [scalar cell_fall $delay] \
                    [scalar rise_transition $output_transition] [scalar fall_transition $output_transition] "        }"
            }
        }
    }
    lappend lines "      }"
    return $lines
}

set lines [list "/* cfr_stage port budgets, written by flow/cfr_stage/budget_model.tcl */" \
    "library (cfr_stage_budget) {" \
    "  delay_model : table_lookup;" \
    "  time_unit : \"1ps\";" \
    "  capacitive_load_unit (1,fF);" \
    "  voltage_unit : \"1V\";" \
    "  current_unit : \"1mA\";" \
    "  leakage_power_unit : 1pW;" \
    "  pulling_resistance_unit : \"1kohm\";" \
    "  nom_process : 1.0;" \
    "  nom_temperature : 100.0;" \
    "  nom_voltage : 0.63;"]
dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    lappend lines "  type (\"$bus\") {" "    base_type : array;" "    data_type : bit;" \
        "    bit_width : [llength $bits];" "    bit_from : [lindex $bits end];" "    bit_to : [lindex $bits 0];" "  }"
}
lappend lines "  cell (\"cfr_stage\") {" \
    [format "    area : %.3f;" [expr {$outline_width * $outline_height}]] \
    "    is_macro_cell : true;"
foreach name [lsort $singles] {
    lappend lines {*}[pin_lines $name]
}
dict for {bus bits} $buses {
    lappend lines "    bus(\"$bus\") {" "      bus_type : \"$bus\";"
    set direction [get_property [get_ports $bus\[[lindex $bits 0]\]] direction]
    lappend lines "      direction : $direction;"
    foreach bit [lsort -integer $bits] {
        lappend lines {*}[pin_lines $bus\[$bit\]]
    }
    lappend lines "    }"
}
lappend lines "  }" "}"

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [format "budget model: %d ports, %d with a budget, %d outputs with arcs through the block, period %.3f ps, in %s" \
    [llength [get_ports *]] [dict size $budgets] [dict size $through] $period $output]
