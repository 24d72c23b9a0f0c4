# synchronizer flops, by the block's SYNC_INSTANCES patterns
proc sync_instances { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(SYNC_INSTANCES) {
      if { [string match $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 911 "SYNC_INSTANCES matches no instance"
  }
  return $found
}
