set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_verilog [file join [file dirname [info script]] recovery.v]
link_design recovery

initialize_floorplan -die_area {0 0 24 24} -core_area {1.08 1.08 22.9 22.9} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# the long path along one row, the crossing back along the next, clk_eg above
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seeds {
  a0 2.0 4.32
  path_inv0 4.0 4.32
  path_nand1 5.5 4.32
  path_keep 7.0 4.32
  lulua_path_buf 8.5 4.32
  path_nor4 10.0 4.32
  path_inv5 11.5 4.32
  path_xor6 13.0 4.32
  path_inv7 14.5 4.32
  path_buf8 16.0 4.32
  path_inv9 17.0 4.32
  path_nand10 18.0 4.32
  path_inv11 19.0 4.32
  a1 20.5 4.32
  a2 20.5 8.64
  out_inverter 19.0 8.64
  cross_buf0 16.0 8.64
  cross_inv1 14.0 8.64
  cross_xor2 12.0 8.64
  cross_inv3 10.0 8.64
  e0 2.0 12.96
  eg_keep 4.0 12.96
  lulua_eg_buf 4.8 12.96
  e1 6.0 12.96
  e2 9.0 12.96
  tm_inv 6.0 17.28
  core_mux 7.0 17.28
  eg_mux 8.5 17.28
  core_root 10.0 17.28
  eg_root 11.0 17.28
  gate_tie 12.0 17.28
  core_gate 13.0 17.28
}
foreach {name x y} $seeds {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# scan-out ports on the last net of each chain, as the place stage leaves them
foreach {port net} {scan_out\[0\] a2qn scan_out\[1\] e2qn} {
  set bterm [$block findBTerm $port]
  set tie_net [$bterm getNet]
  $bterm disconnect
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
  $bterm connect [$block findNet $net]
}
detailed_placement

# one of the two kept inverters is flagged in the database, the other is
# named by the configuration
[$block findInst eg_keep] setDoNotTouch 1
write_db $::env(LULUA_TEST_PLACED)

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
detailed_route -verbose 0
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
write_db $::env(LULUA_TEST_ODB)
