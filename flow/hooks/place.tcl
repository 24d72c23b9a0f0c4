# nets between synchronizer stages
# The stitchers connect SI pins to these nets, so they are marked only once
# the chains exist.  An inverter that synthesis left between two stages is
# kept with them.
source $::env(LULUA_FLOW_DIR)/hooks/sync.tcl
set stages [sync_instances]
set marked 0
foreach inst $stages {
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [lsearch -exact $stages $load] >= 0 && [[$iterm getMTerm] getName] == "D" } {
      $net setDoNotTouch 1
      incr marked
    } elseif { [regexp {^(INV|BUF)} [[$load getMaster] getName]] } {
      set next [[$load findITerm Y] getNet]
      foreach next_iterm [$next getITerms] {
        if { [lsearch -exact $stages [$next_iterm getInst]] >= 0
             && [[$next_iterm getMTerm] getName] == "D" } {
          $net setDoNotTouch 1
          $next setDoNotTouch 1
          $load setDoNotTouch 1
          incr marked
        }
      }
    }
  }
}
utl::info FLW 912 "dont-touch on $marked links between [llength $stages] synchronizer flops"
