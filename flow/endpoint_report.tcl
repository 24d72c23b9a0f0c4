# functional slack of every timing endpoint at one corner, one line each:
# pin, setup slack (slow corner only) and hold slack in ps
# env: ENDPOINT_REPORT_ODB, ENDPOINT_REPORT_SDC (functional files, space separated),
# ENDPOINT_REPORT_SIGNOFF (a sign-off output folder whose parasitics are read),
# ENDPOINT_REPORT_CORNER (SS, FF or TT), ENDPOINT_REPORT_OUT
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ENDPOINT_REPORT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]] {
  read_liberty $library
}
read_db $::env(ENDPOINT_REPORT_ODB)

# one session for each corner, because a session with several mixes their clock latencies
set spef [glob -nocomplain $::env(ENDPOINT_REPORT_SIGNOFF)/*/*${corner}*.spef $::env(ENDPOINT_REPORT_SIGNOFF)/*/*/*${corner}*.spef]
if { [llength $spef] != 1 } {
  utl::error FLW 945 "[llength $spef] parasitics files of corner $corner under $::env(ENDPOINT_REPORT_SIGNOFF)"
}
puts "parasitics: [lindex $spef 0]"
read_spef [lindex $spef 0]
set ::clock_tree_built 1
foreach sdc $::env(ENDPOINT_REPORT_SDC) {
  read_sdc $sdc
}

set out [open $::env(ENDPOINT_REPORT_OUT) w]
puts $out "# corner $corner"
set count 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set hold [get_property $pin slack_min]
  set setup [expr {$corner == "SS" ? [get_property $pin slack_max] : "-"}]
  puts $out "[get_full_name $pin] $setup $hold"
  incr count
}
close $out
puts "endpoints written: $count"
