# scan ports: one scan-in and scan-out pair at 30% of each edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# the stock pin placer's shapes, so that its pins keep their spacing to these
set pin_size {M4 {0.084 0.024} M5 {0.024 0.084}}

for {set chain 0} {$chain < 4} {incr chain} {
  switch $chain {
    0 { set layer M4; set x 0; set y [expr {0.3 * $height}]; set step {0 1} }
    1 { set layer M5; set x [expr {0.3 * $width}]; set y 0; set step {1 0} }
    2 { set layer M4; set x $width; set y [expr {0.3 * $height}]; set step {0 1} }
    3 { set layer M5; set x [expr {0.3 * $width}]; set y $height; set step {1 0} }
  }
  lassign $step step_x step_y
  place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list $x $y] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $layer \
    -location [list [expr {$x + 2 * $step_x}] [expr {$y + 2 * $step_y}]] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
}

# test controls at the middle of the left edge
set y [expr {0.5 * $height}]
foreach port {scan_en scan_clk test_mode} {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size [dict get $pin_size M4] \
    -force_to_die_boundary
  set y [expr {$y + 2}]
}
