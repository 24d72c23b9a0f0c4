set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog [file join [file dirname [info script]] links.v]
link_design links

initialize_floorplan -die_area {0 0 20 20} -core_area {1.08 1.08 18.92 18.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# spread the cells so that every branch has length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seeds {
  f0 2 2
  u_hold_a 6 2
  u_hold_b 10 4
  f1 13 3
  u_mid 17 6
  u_logic1 4 10
  f2 14 12
  u_logic2 5 16
  f3 16 17
  u_out 12 17
  u_dout 2 17
}
foreach {name x y} $seeds {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 8 -verbose 0
write_db $::env(LULUA_TEST_ODB)
