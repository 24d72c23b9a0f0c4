set ::env(LULUA_PROTECT) 0
source $::env(LULUA_FLOW_DIR)/hooks/protect.tcl
