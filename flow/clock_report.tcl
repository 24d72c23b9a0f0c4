# worst functional setup slack of each clock at the slow corner
# env: CLOCK_REPORT_ODB, CLOCK_REPORT_SDC (functional files, space separated),
# CLOCK_REPORT_SIGNOFF (a sign-off output folder whose slow-corner parasitics are read)
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)

set spef [glob -nocomplain $::env(CLOCK_REPORT_SIGNOFF)/*/*SS*.spef $::env(CLOCK_REPORT_SIGNOFF)/*/*/*SS*.spef]
if { [llength $spef] == 0 } {
  utl::error FLW 942 "no slow-corner parasitics under $::env(CLOCK_REPORT_SIGNOFF)"
}
puts "parasitics: [lindex $spef 0]"
read_spef [lindex $spef 0]
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_REPORT_SDC) {
  read_sdc $sdc
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 943 "no setup path ends at clock $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "setup by clock: %s period %.1f ps, worst slack %.1f ps (%.1f%%) at %s" \
    $name $period $slack [expr {100.0 * $slack / $period}] $endpoint]
}
