# cells the scan tool added
# Global placement with timing on runs remove_buffers, which would take out
# the tool's synchronizer entry buffers and break the SCANDEF.  They are held
# dont-touch through that step only, so that the tool's later stages may
# still rewire them.
set prefix [expr { [info exists ::env(LULUA_PREFIX)] ? $::env(LULUA_PREFIX) : "lulua_" }]
set held [expr { [info exists ::env(LULUA_PROTECT)] ? $::env(LULUA_PROTECT) : 1 }]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string first $prefix [$inst getName]] == 0 } {
    $inst setDoNotTouch $held
    incr count
  }
}
utl::info FLW 913 "dont-touch $held on $count cells with prefix $prefix"
