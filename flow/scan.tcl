# irbis_cfr scan flop swap

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_1_floorplan

set db [ord::get_db]
set block [[$db getChip] getBlock]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin under the same name, and hold all scan enables on scan_en.
# The odb has no master swap between cells of unlike pins, so each flop is made anew.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Hold every clock gate open in shift, so that each flop takes the shift clock. Synthesis ties the
# test enable of the gates it adds to a constant, and a tie cell left without loads is removed.
set gates_connected 0
set gates_elsewhere {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set driver NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$net ne "NULL" && ($driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]])} {
        lappend gates_elsewhere "[$inst getName] ([$net getName])"
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_connected
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Report what was swapped and connected, and any sequential cell left out of the chains
set lines [list "scan flops  $swapped" "left out    [llength $kept]" "clock gates $gates_connected test enables put on scan_en"]
foreach item $kept {
    lappend lines "  $item"
}
set report [open $reports/2_2_scan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $kept]} {
    error "[llength $kept] sequential cells have no scan twin"
}
if {[llength $gates_elsewhere]} {
    error "[llength $gates_elsewhere] clock gates take their test enable from logic: [join $gates_elsewhere {, }]"
}

write_stage 2_2_scan
