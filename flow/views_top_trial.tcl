# Abstract in a trial top level

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

# Write a top with one net to a pin on each edge and two nets across the block
set netlist [open $work/top_trial.v w]
puts $netlist {module top_trial (duc_in, dpd_out, ring_in, west, east, north, south);
  input duc_in;
  output dpd_out;
  input ring_in;
  input west;
  output east;
  input north;
  output south;
  wire [63:0] duc_bus;
  wire [63:0] dpd_bus;
  wire [7:0] ring_bus;
  BUFx2_ASAP7_75t_R duc_buffer (.A(duc_in), .Y(duc_bus[0]));
  BUFx2_ASAP7_75t_R dpd_buffer (.A(dpd_bus[0]), .Y(dpd_out));
  BUFx2_ASAP7_75t_R ring_buffer (.A(ring_in), .Y(ring_bus[0]));
  BUFx2_ASAP7_75t_R east_buffer (.A(west), .Y(east));
  BUFx2_ASAP7_75t_R south_buffer (.A(north), .Y(south));
  irbis_cfr block (.duc_data(duc_bus), .dpd_data(dpd_bus), .ring_in_data(ring_bus));
endmodule}
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/lef/irbis_cfr.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $views/lib/irbis_cfr_typical.lib
read_verilog $work/top_trial.v
link_design top_trial

# Place the block at 19.2 um, a multiple of the M4 to M7 track pitches, so that its pins and
# reserved tracks fall on the top's tracks
initialize_floorplan -die_area {0 0 403.2 230.4} -core_area {2.16 2.16 401.04 228.24} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set origin [expr {round(19.2 * $dbu)}]
set macro [$block findInst block]
$macro setOrigin $origin $origin
$macro setPlacementStatus FIRM

# Put the top's pins on their tracks and the buffers beside them
proc on_track {value} { expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)} }
place_pin -pin_name duc_in -layer M4 -location [list 0.1 [on_track 100]] -pin_size {0.2 0.024}
place_pin -pin_name west -layer M4 -location [list 0.1 [on_track 150]] -pin_size {0.2 0.024}
place_pin -pin_name dpd_out -layer M4 -location [list 403.1 [on_track 100]] -pin_size {0.2 0.024}
place_pin -pin_name east -layer M4 -location [list 403.1 [on_track 150]] -pin_size {0.2 0.024}
place_pin -pin_name ring_in -layer M5 -location [list [on_track 150] 0.1] -pin_size {0.024 0.2}
place_pin -pin_name north -layer M5 -location [list [on_track 200] 230.3] -pin_size {0.024 0.2}
place_pin -pin_name south -layer M5 -location [list [on_track 200] 0.1] -pin_size {0.024 0.2}
foreach {name x y} {duc_buffer 5 100 dpd_buffer 395 100 ring_buffer 150 5 east_buffer 5 150 south_buffer 200 225} {
    set cell [$block findInst $name]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y / 0.27) * round(0.27 * $dbu)}]
    $cell setPlacementStatus PLACED
}
detailed_placement

# Route the top on the signal layers
set_routing_layers -signal M2-M7
global_route
detailed_route
drt::check_drc -output_file $work/top_trial_drc.rpt
set handle [open $work/top_trial_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# Count each net's wire over the block, by layer
set inner [list [expr {$origin + 100}] [expr {$origin + 100}] \
    [expr {$origin + [[$macro getMaster] getWidth] - 100}] [expr {$origin + [[$macro getMaster] getHeight] - 100}]]
set failures 0
foreach {net wanted} {duc_bus[0] {} dpd_bus[0] {} ring_bus[0] {} east M6 south M7} {
    set wire [[$block findNet $net] getWire]
    if {$wire eq "NULL"} {
        puts "top trial: $net is not routed"
        incr failures
        continue
    }
    set over {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        lassign $inner x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            dict set over [[$shape getTechLayer] getName] 1
        }
    }
    puts "top trial: $net routed, over the block on [expr {[dict size $over] ? [dict keys $over] : "no layer"}]"
    if {$wanted ne "" && [dict keys $over] ne [list $wanted]} {
        puts "top trial: $net should cross the block on $wanted alone"
        incr failures
    }
}
puts "top trial: $markers DRC markers"
if {$markers || $failures} {
    puts "top trial: FAIL"
    exit 1
}
puts "top trial: PASS"
