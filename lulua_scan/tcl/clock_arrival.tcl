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

proc vertex_of { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    error "pin $name is not in the design"
  }
  return [lindex [$pin vertices] 0]
}

# clock latency of one transition at a pin, early or late, after the
# source edge of the clock that reaches it
proc latency { vertex edge side } {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
      continue
    }
    set source_edge [expr {$mark == "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if { $found == "" } {
      set found $time
    } elseif { $side == "min" } {
      set found [expr {min($found, $time)}]
    } else {
      set found [expr {max($found, $time)}]
    }
  }
  $paths finish
  return $found
}

proc latency_pair { vertex edge } {
  set early [latency $vertex $edge min]
  set late [latency $vertex $edge max]
  if { $early == "" || $late == "" } {
    return null
  }
  return "\[[ps $early], [ps $late]\]"
}

proc earliest_arrival { vertex } {
  set path [sta::vertex_worst_arrival_path $vertex min]
  if { $path == "NULL" || $path == "" } {
    return null
  }
  return [ps [$path arrival]]
}

proc worst_slack { vertex side } {
  set path [sta::vertex_worst_slack_path $vertex $side]
  if { $path == "NULL" || $path == "" } {
    return null
  }
  return [ps [$path slack]]
}

set input $::env(LULUA_INPUT_DB)
set output $::env(LULUA_OUTPUT_JSON)
set partial $output.partial

if { [catch {
  set channel [open $::env(LULUA_LIBERTY) r]
  foreach path [split [string trim [read $channel]] \n] {
    read_liberty $path
  }
  close $channel
  read_db $input
  set ::clock_tree_built 1
  foreach path [split [string trim $::env(LULUA_SDC)] \n] {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]
  source $::env(LULUA_RC)
  estimate_parasitics -placement
  sta::find_timing 1
  sta::find_requireds

  set channel [open $::env(LULUA_REQUEST) r]
  set requests [split [string trim [read $channel]] \n]
  close $channel

  set clocks {}
  set nodes {}
  set sources {}
  set sinks {}
  set unclocked {}
  foreach request $requests {
    set kind [lindex $request 0]
    set name [lindex $request 1]
    set vertex [vertex_of $name]
    set key [json_string $name]
    switch $kind {
      clock {
        lappend clocks "$key: [latency_pair $vertex [lindex $request 2]]"
      }
      node {
        lappend nodes "$key: \{\"rise\": [latency_pair $vertex rise], \"fall\": [latency_pair $vertex fall]\}"
      }
      source {
        lappend sources "$key: [earliest_arrival $vertex]"
      }
      sink - endpoint {
        set hold [worst_slack $vertex min]
        set setup [worst_slack $vertex max]
        lappend sinks "$key: \{\"arrival\": [earliest_arrival $vertex],\
          \"hold\": $hold, \"setup\": $setup\}"
        if { $kind == "endpoint" && ($hold == "null" || $setup == "null") } {
          lappend unclocked $key
        }
      }
      default {
        error "request $kind is not known"
      }
    }
  }

  set channel [open $partial w]
  puts $channel "\{"
  puts $channel "\"corner\": [json_string $::env(LULUA_CORNER)],"
  puts $channel "\"clock_pins\": \{\n[join $clocks ",\n"]\n\},"
  puts $channel "\"nodes\": \{\n[join $nodes ",\n"]\n\},"
  puts $channel "\"sources\": \{\n[join $sources ",\n"]\n\},"
  puts $channel "\"sinks\": \{\n[join $sinks ",\n"]\n\},"
  puts $channel "\"unclocked\": \[[join $unclocked ", "]\]"
  puts $channel "\}"
  close $channel
  file rename -force $partial $output
} message] } {
  file delete -force $partial
  puts "lulua-scan error: [lindex [split $message \n] 0]"
  exit 1
}
