# SRAMs in back-to-back pairs, pins facing out, spread evenly over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

set macro_width 8.36
set macro_height 42.0
set pair_columns $::env(SRAM_PAIR_COLUMNS)
set pair_rows $::env(SRAM_PAIR_ROWS)
if { [llength $macros] != 2 * $pair_columns * $pair_rows } {
  utl::error FLW 931 "[llength $macros] SRAMs for $pair_columns x $pair_rows pairs"
}
set gap_x [expr {($core_width - $pair_columns * 2 * $macro_width) / ($pair_columns + 1)}]
set gap_y [expr {($core_height - $pair_rows * $macro_height) / ($pair_rows + 1)}]

# on the site grid (0.054 um) and the row grid (0.27 um)
set index 0
for {set row 0} {$row < $pair_rows} {incr row} {
  set y [expr {$core_y + $gap_y + $row * ($macro_height + $gap_y)}]
  set y [expr {round($y / 0.27) * 0.27}]
  for {set column 0} {$column < $pair_columns} {incr column} {
    set x [expr {$core_x + $gap_x + $column * (2 * $macro_width + $gap_x)}]
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name [lindex $macros $index] -location [list $x $y] -orientation R0
    place_macro -macro_name [lindex $macros [expr {$index + 1}]] \
      -location [list [expr {$x + $macro_width}] $y] -orientation MY
    incr index 2
  }
}
