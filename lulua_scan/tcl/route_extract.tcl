set input $::env(LULUA_INPUT_DB)

if { [catch {
  read_db $input

  # an unrouted input would be extracted as if every net were a point
  if { $::env(LULUA_REQUIRE_ROUTED) } {
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
        continue
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL" } {
        return -code error -errorcode LULUA_INPUT "$input: database is not routed (net [$net getName] has no wire)"
      }
    }
  }

  # the platform's rules hold one process corner, so every corner's file
  # comes from the same extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LULUA_RCX_RULES)
  foreach path [split [string trim $::env(LULUA_SPEF)] \n] {
    write_spef $path.partial
    file rename -force $path.partial $path
  }
} message options] } {
  set code 1
  if { [dict get $options -errorcode] == "LULUA_INPUT" } {
    set code 2
  }
  puts "lulua-scan error: [lindex [split $message \n] 0]"
  exit $code
}
