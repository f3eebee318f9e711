# irbis_cfr session setup

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}

# Level settings; a hardened block adds its abstract and timing views as block_lefs and block_libs
set block_lefs {}
set block_libs {}
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]

# Slow and fast corners. A report can ask for the typical one too, through FLOW_CORNERS.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
set corner_tags {slow SS typical TT fast FF}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    set tag [dict get $corner_tags $corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    foreach vt {LVT SLVT RVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
    }

    # The macros have a typical view only, which serves every corner
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[dict exists $block_libs $corner]} {
        foreach lib [dict get $block_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Bar the weak cells and every flop but the scan flops, so that repairs size scan flops only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*}

# Stage handover
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

proc read_technology {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macros {
        read_lef $::platform/lef/$macro.lef
    }
    foreach lef $::block_lefs {
        read_lef $lef
    }
}

proc set_parasitics {} {
    source $::platform/setRC.tcl

    # Clock trunks run on M5 to M7, so estimate clock wires as M5 rather than the platform's average
    set_wire_rc -clock -layer M5

    # M8 and M9 have no resistance in the platform, so give them the extraction rules' values for grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

# Free scan_en, which the functional constraints hold at 0. A constant net has no slew, so its
# buffer tree would go unrepaired, and the shift paths into SI would get no hold repair.
# Sign-off's modes hold it by case analysis again. A level's settings may add to the flow's
# timing in a proc level_constraints.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    if {[llength [info procs ::level_constraints]]} {
        level_constraints
    }
}

# Read a stage's database with its constraints and parasitics. Once the tree is built, the port
# budgets count from the register nearest the mean clock arrival, which the SDC picks when it is
# read, on the parasitics that the session has then. Sign-off reads its parasitics first. Read
# without them, the SDC picked a register that sat at the mean at the slow corner but 5 ps before it
# at the fast one, so that hold repair on the DPD threshold inputs bought delay that setup then
# lacked. So the constraints are read first with the clocks ideal, which defines them for the
# estimate, then the parasitics come from the script given (a placement estimate by default), and
# the constraints are read again, with the tree built, to pick the register on them.
proc read_stage {name {parasitics {estimate_parasitics -placement}}} {
    read_db $::results/$name.odb
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set ::clock_tree_built 0
    read_constraints
    set_parasitics
    if {$built} {
        uplevel #0 $parasitics
        set ::clock_tree_built 1
        read_constraints
    }
    puts "read $::results/$name.odb"
}

proc write_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "wrote $::results/$name.odb and $name.def"
}
