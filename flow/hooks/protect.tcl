# nets of the cells that the scan tool added
# Global placement with timing on runs remove_buffers, which would take out
# the tool's synchronizer entry buffers and break the SCANDEF. Their output
# nets are held dont-touch through that step only, which keeps the buffers.
# Holding the cells themselves stops the timing-driven repair inside global
# placement (RSZ-3006) when it buffers a net that one of them loads.
set prefix [expr { [info exists ::env(LULUA_PREFIX)] ? $::env(LULUA_PREFIX) : "lulua_" }]
set held [expr { [info exists ::env(LULUA_PROTECT)] ? $::env(LULUA_PROTECT) : 1 }]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [string first $prefix [$net getName]] == 0 } {
    $net setDoNotTouch $held
    incr count
  }
}
utl::info FLW 913 "dont-touch $held on $count nets with prefix $prefix"
