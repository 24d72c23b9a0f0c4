# synchronizer flops
# A dont-touch flop stops the tree builder (ODB-0370), and repair_timing stops
# the same way when it rebuffers the scan enable, so the flops are marked only
# after the last stock repair.
source $::env(LULUA_FLOW_DIR)/hooks/sync.tcl
set stages [sync_instances]
foreach inst $stages {
  $inst setDoNotTouch 1
}
utl::info FLW 913 "dont-touch on [llength $stages] synchronizer flops"
