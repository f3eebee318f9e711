# irbis_cfr clock insertion delay at one corner

source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
if {$flow_corners ne [list $corner]} {
    error "views: the session must load $corner alone, not $flow_corners"
}

set start [clock milliseconds]
set ::clock_tree_built 1
read_db $results/6_final.odb
read_sdc $::env(FLOW_SDC)
set_parasitics
read_spef -corner $corner $views/spef/irbis_cfr.spef
puts "views: $corner session loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Return the early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Measure the arrival at the registers and at the SRAMs of each clock
set output [open $work/clock.$corner.txt w]
foreach clock {clk ring_clk} {
    set groups [dict create registers {} srams {}]
    set early_times {}
    set late_times {}
    set unknown 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set times [clock_arrival $pin $clock]
        if {$times eq ""} {
            incr unknown
            continue
        }
        lassign $times early late
        set group [expr {[get_property [$pin instance] ref_name] in $macros ? "srams" : "registers"}]
        dict lappend groups $group [expr {($early + $late) / 2.0}]
        if {$group eq "registers"} {
            lappend early_times $early
            lappend late_times $late
        }
    }
    if {$unknown} {
        error "views: $unknown clock pins of $clock have no arrival"
    }
    dict for {group times} $groups {
        if {![llength $times]} {
            puts $output [format "%s %s %s 0" $corner $clock $group]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $output [format "%s %s %s %d %.1f %.1f %.1f" $corner $clock $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }

    # Take the mean arrival that the port budgets count from, as the constraints define it, and the
    # means of the early and the late arrival at the registers
    set early_mean [expr {[tcl::mathop::+ {*}$early_times] / [llength $early_times]}]
    set late_mean [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}]
    puts $output [format "%s %s budget_origin %.3f %.3f %.3f" $corner $clock [mean_clock_arrival $clock] \
        $early_mean $late_mean]
}
close $output
puts [string trim [read [set handle [open $work/clock.$corner.txt]]]]
close $handle
