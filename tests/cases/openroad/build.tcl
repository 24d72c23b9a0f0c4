set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x21.lef
read_verilog [file join [file dirname [info script]] tiny.v]
link_design tiny

initialize_floorplan -die_area {0 0 24 24} -core_area {1.08 1.08 22.92 22.92} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro with a halo of 1 um left, 0.27 um below, 2 um right and 0.54 um above
# The halo is stored as a box, so left must not exceed right nor bottom top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram [$block findInst ram]
$ram setLocation [expr {14 * $dbu}] [expr {8 * $dbu}]
$ram setPlacementStatus FIRM
odb::dbBox_create $ram [expr {1 * $dbu}] [expr {round(0.27 * $dbu)}] \
  [expr {2 * $dbu}] [expr {round(0.54 * $dbu)}]
cut_rows -halo_width_x 1 -halo_width_y 0.54

place_pins -hor_layers M4 -ver_layers M5

# seed positions, then legalize
set seeds {
  clock_buffer 3 3
  {u_core.nand_q\[3\]} 4 12
  {u_core.state_q\[0\]} 6 12
  {odd"name\\x} 6 6
  sync_stage 9 14
  fan_buffer 6 18
  fan_and 10 18
  out_inverter 12 20
  scan_tie 20 3
}
foreach {name x y} $seeds {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
[$block findInst sync_stage] setDoNotTouch 1
[$block findNet qn_second] setDoNotTouch 1

set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 8 -verbose 0

# a hand-encoded wire with a junction, on a net with no pins, because the
# router never writes junctions
set tech [[ord::get_db] getTech]
set wire [odb::dbWire_create [odb::dbNet_create $block hand_wire]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint 2000 1500
set junction [$encoder addPoint 4000 1500]
$encoder addPoint 6000 1500
$encoder newPath $junction ROUTED
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint 4000 4500
$encoder end

# an unplaced spare cell and a port with no pin shape
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer
set spare_net [odb::dbNet_create $block spare_in]
odb::dbBTerm_create $spare_net spare_in

write_db $::env(LULUA_TEST_ODB)
