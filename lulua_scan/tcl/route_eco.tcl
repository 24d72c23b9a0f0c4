set ::lulua_replay_procs_only 1
source $::env(LULUA_REPLAY_SCRIPT)
unset ::lulua_replay_procs_only

proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc read_lines { path } {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc matching_masters { patterns } {
  set names {}
  foreach library [$::db getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $patterns {
        if { [string match $pattern [$master getName]] } {
          lappend names [$master getName]
          break
        }
      }
    }
  }
  return $names
}

proc destroy_wire { net } {
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    return 0
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set input $::env(LULUA_INPUT_DB)
set output_db $::env(LULUA_OUTPUT_ODB)
set output_json $::env(LULUA_OUTPUT_JSON)
set partial_db $output_db.partial
set ::changes_name [file tail $::env(LULUA_CHANGES)]
set ::line_number 0
set ::cleared {}
set ::bracket_connects 0
set ::moved {}
set ::bracket_allowed 0

if { [catch {
  read_db $input
  set ::db [ord::get_db]
  set ::block [ord::get_db_block]
  set dbu [$::block getDbUnitsPerMicron]
  set started [clock milliseconds]

  # fillers out
  set fillers [matching_masters $::env(LULUA_FILLER)]
  if { [llength $fillers] == 0 } {
    error "no master matches route.filler"
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] in $fillers } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set_routing_layers -signal $::env(LULUA_SIGNAL_LAYERS) -clock $::env(LULUA_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(LULUA_SIGNAL_LAYERS) $::env(LULUA_LAYER_ADJUSTMENT)
  global_route -start_incremental

  # cell edits
  foreach line [read_lines $::env(LULUA_CHANGES)] {
    incr ::line_number
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    apply_change $line
  }
  set added {}
  foreach name [dict keys $::moved] {
    set inst [$::block findInst $name]
    if { $inst != "NULL" } {
      lappend added $inst
    }
  }
  if { [llength $added] > 0 } {
    legalize {}
  }

  # wires of the touched nets, of the nets beside new cells, and of the
  # nets on instances that stopped an earlier detailed route
  set destroyed {}
  foreach line [read_lines $::env(LULUA_DESTROY)] {
    if { $line == "" } {
      continue
    }
    lassign [split $line \t] name reason
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      error "net $name is not in the design"
    }
    if { [destroy_wire $net] } {
      dict set destroyed $name $reason
    }
  }

  global_route -end_incremental
  set global_done [clock milliseconds]

  # A routed block can stop detailed routing on a pin that has no access
  # point (DRT-1231), on a net that the edits never touched. The caller then
  # runs the session again with the wires of that instance's nets destroyed.
  detailed_route -output_drc $::env(LULUA_DRC_REPORT) -verbose 1
  set detailed_done [clock milliseconds]

  filler_placement $fillers
  global_connect
  write_db $partial_db

  set entries {}
  dict for {name reason} $destroyed {
    lappend entries "[json_string $name]: [json_string $reason]"
  }
  set channel [open $output_json.partial w]
  puts $channel "\{"
  puts $channel "\"fillers_removed\": $removed,"
  puts $channel "\"added\": [llength $added],"
  puts $channel "\"global_route_s\": [expr {($global_done - $started) / 1000.0}],"
  puts $channel "\"detailed_route_s\": [expr {($detailed_done - $global_done) / 1000.0}],"
  puts $channel "\"destroyed\": \{\n[join $entries ",\n"]\n\}"
  puts $channel "\}"
  close $channel
  file rename -force $partial_db $output_db
  file rename -force $output_json.partial $output_json
} message options] } {
  file delete -force $partial_db $output_json.partial
  set code 1
  if { [dict get $options -errorcode] == "LULUA_INPUT" } {
    set code 2
  }
  puts "lulua-scan error: [lindex [split $message \n] 0]"
  exit $code
}
