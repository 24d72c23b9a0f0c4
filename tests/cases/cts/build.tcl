set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog [file join [file dirname [info script]] skewed.v]
link_design skewed

initialize_floorplan -die_area {0 0 40 40} -core_area {1.08 1.08 38.88 38.88} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# the flops in two rows, neighbours on different leaves
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seeds {
  tm_inv 2 17.5
  core_mux 3 18.9
  root_buffer 5 18.9
  early_buffer 8 18.9
  late_delay0 11 18.9
  late_delay1 14 18.9
  late_buffer 17 18.9
  gate_tie 20 17.5
  clock_gate 21 18.9
  out_inverter 34 27
  so_tie0 36 10.8
  so_tie1 36 27
}
for {set i 0} {$i < 16} {incr i} {
  lappend seeds "u_shift.stage\\\[$i\\\]" [expr {6 + 3.5 * ($i % 8)}] [expr {$i < 8 ? 10.8 : 27.0}]
}
foreach {name x y} $seeds {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
write_db $::env(LULUA_TEST_ODB)
