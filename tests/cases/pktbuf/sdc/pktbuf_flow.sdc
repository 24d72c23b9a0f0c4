# The flow reads the functional constraints with scan_en left free, so that
# its hold repair also times the shift paths inside each clock tree.
source [file join $::env(LULUA_SDC_DIR) pktbuf_func.sdc]
unset_case_analysis [get_ports scan_en]
