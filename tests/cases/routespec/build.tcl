set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(ROUTE_CASE_NETLIST)
link_design $::env(ROUTE_CASE_TOP)

initialize_floorplan -die_area {0 0 10 8.5} -core_area {1.08 1.08 8.92 7.56} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# seed positions from the generator, then legalize
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ROUTE_CASE_SEEDS)
foreach {name x y} $seeds {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach name $dont_touch {
  [$block findInst $name] setDoNotTouch 1
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
write_db $::env(ROUTE_CASE_PLACED)

set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -droute_end_iter 8 -verbose 0
write_db $::env(ROUTE_CASE_ROUTED)
write_verilog $::env(ROUTE_CASE_VERILOG)
