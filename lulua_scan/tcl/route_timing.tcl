proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

# OpenSTA keeps seconds, and the file is written in picoseconds
proc ps { seconds } {
  if { abs($seconds) >= 1e-3 } {
    return null
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc worst_path { pin } {
  set vertex [lindex [$pin vertices] 0]
  if { $vertex == "" } {
    return NULL
  }
  return [sta::vertex_worst_slack_path $vertex $::side]
}

proc slack_of { path } {
  if { $path == "NULL" || $path == "" } {
    return null
  }
  return [ps [$path slack]]
}

# the worst path end of a group that is not a latch check, since a borrowing
# lockup latch's data pin reads 0 by construction
proc group_worst { group } {
  set count 8
  while { 1 } {
    set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count $count -endpoint_path_count 1]
    foreach end $ends {
      if { ![$end is_latch_check] } {
        return $end
      }
    }
    if { [llength $ends] < $count } {
      return ""
    }
    set count [expr {$count * 4}]
  }
}

set input $::env(LULUA_INPUT_DB)
set output $::env(LULUA_OUTPUT_JSON)
set partial $output.partial
set ::side [expr {$::env(LULUA_CHECK) == "setup" ? "max" : "min"}]

if { [catch {
  set channel [open $::env(LULUA_LIBERTY) r]
  foreach path [split [string trim [read $channel]] \n] {
    read_liberty $path
  }
  close $channel
  read_db $input

  # parasitics before the SDC, whose I/O budgets may take their reference
  # pin from the clock arrival of the routed tree, as sign-off's do
  read_spef $::env(LULUA_SPEF)
  set ::clock_tree_built 1
  foreach path [split [string trim $::env(LULUA_SDC)] \n] {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]
  sta::find_timing 1
  sta::find_requireds

  set channel [open $::env(LULUA_REQUEST) r]
  set requests [split [string trim [read $channel]] \n]
  close $channel

  # requested endpoints and pins
  set endpoints {}
  set pins {}
  foreach request $requests {
    if { $request == "" } {
      continue
    }
    set kind [lindex $request 0]
    set name [lindex $request 1]
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      error "pin $name is not in the design"
    }
    set entry "[json_string $name]: [slack_of [worst_path $pin]]"
    switch $kind {
      endpoint { lappend endpoints $entry }
      pin { lappend pins $entry }
      default { error "request $kind is not known" }
    }
  }

  # every endpoint of the mode, and the path of each one below the limit
  set paths {}
  if { $::env(LULUA_ALL_ENDPOINTS) } {
    set limit [expr {$::env(LULUA_PATH_LIMIT_PS) * 1e-12}]
    foreach pin [sta::endpoints] {
      set path [worst_path $pin]
      set name [get_full_name $pin]
      lappend endpoints "[json_string $name]: [slack_of $path]"
      if { $path != "NULL" && [$path slack] < $limit } {
        set names {}
        foreach path_pin [$path pins] {
          lappend names [json_string [get_full_name $path_pin]]
        }
        lappend paths "[json_string $name]: \[[join $names {, }]\]"
      }
    }
  }

  # worst slack of each path group, for a later stage's setup reference
  set groups {}
  if { $::env(LULUA_ALL_ENDPOINTS) && $::side == "max" } {
    foreach group [sta::path_group_names] {
      if { $group == "unconstrained" } {
        continue
      }
      set found [group_worst $group]
      if { $found != "" } {
        lappend groups "[json_string $group]: [ps [sta::time_ui_sta [get_property $found slack]]]"
      }
    }
  }

  set channel [open $partial w]
  puts $channel "\{"
  puts $channel "\"corner\": [json_string $::env(LULUA_CORNER)],"
  puts $channel "\"mode\": [json_string $::env(LULUA_MODE)],"
  puts $channel "\"check\": [json_string $::env(LULUA_CHECK)],"
  puts $channel "\"endpoints\": \{\n[join $endpoints ",\n"]\n\},"
  puts $channel "\"pins\": \{\n[join $pins ",\n"]\n\},"
  puts $channel "\"paths\": \{\n[join $paths ",\n"]\n\},"
  puts $channel "\"groups\": \{\n[join $groups ",\n"]\n\}"
  puts $channel "\}"
  close $channel
  file rename -force $partial $output
} message] } {
  file delete -force $partial
  puts "lulua-scan error: [lindex [split $message \n] 0]"
  exit 1
}
