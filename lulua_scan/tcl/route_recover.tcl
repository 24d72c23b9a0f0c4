proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc read_lines { path } {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# the worst path end of a group that is not a latch check, since a borrowing
# lockup latch's data pin reads 0 by construction; slacks are in seconds, as
# OpenSTA keeps them, whatever the Liberty's time unit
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

proc group_wns { group } {
  set end [group_worst $group]
  if { $end == "" } {
    return ""
  }
  return [sta::time_ui_sta [get_property $end slack]]
}

proc ps_or_null { seconds } {
  if { $seconds == "" } {
    return null
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

# a data-path cell that may take a faster flavor: the caller's list of
# faster masters has it, the caller has not frozen it, and no pin of it is
# in a clock network
proc faster_master { instance } {
  set name [get_full_name $instance]
  if { [info exists ::frozen($name)] || [string first $::env(LULUA_PREFIX) $name] == 0 } {
    return ""
  }
  set master [get_property $instance ref_name]
  if { ![info exists ::faster($master)] } {
    return ""
  }
  foreach pin [get_pins -of_objects $instance] {
    if { [llength [get_property $pin clocks]] > 0 } {
      return ""
    }
  }
  return $::faster($master)
}

set input $::env(LULUA_INPUT_DB)
set output $::env(LULUA_OUTPUT_JSON)
set partial $output.partial

if { [catch {
  foreach path [read_lines $::env(LULUA_LIBERTY)] {
    read_liberty $path
  }
  read_db $input

  # parasitics before the SDC, whose I/O budgets may take their reference
  # pin from the clock arrival of the routed tree, as sign-off's do
  read_spef $::env(LULUA_SPEF)
  set ::clock_tree_built 1
  foreach path [split [string trim $::env(LULUA_SDC)] \n] {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]

  foreach line [read_lines $::env(LULUA_FASTER)] {
    if { $line != "" } {
      set ::faster([lindex $line 0]) [lindex $line 1]
    }
  }
  foreach name [read_lines $::env(LULUA_FROZEN)] {
    if { $name != "" } {
      set ::frozen($name) 1
    }
  }
  foreach line [read_lines $::env(LULUA_TARGETS)] {
    if { $line == "" } {
      continue
    }
    set group [lrange $line 1 end]
    if { ![sta::is_path_group_name $group] } {
      return -code error -errorcode LULUA_INPUT "path group $group of the reference is not in the design's functional timing"
    }
    set target($group) [expr {[lindex $line 0] * 1e-12}]
    set before($group) [group_wns $group]
    if { $before($group) == "" } {
      return -code error -errorcode LULUA_INPUT "path group $group of the reference has no path in the design"
    }
  }

  # swap every eligible cell on a group's worst path one flavor faster, time
  # again, and go on until each group reaches its target, its worst path has
  # no eligible cell left, or the swap limit is reached
  set limit $::env(LULUA_SWAP_LIMIT)
  set swaps {}
  set stuck {}
  set open [array names target]
  while { [llength $open] > 0 && [llength $swaps] < $limit } {
    set next {}
    foreach group $open {
      set end [group_worst $group]
      if { $end == "" || [sta::time_ui_sta [get_property $end slack]] >= $target($group) } {
        continue
      }
      # the path's points go stale once a cell is replaced, so the
      # instances are taken first, each once
      set instances {}
      foreach point [get_property $end points] {
        set instance [[get_property $point pin] instance]
        dict set instances [get_full_name $instance] $instance
      }
      set changed 0
      dict for {name instance} $instances {
        set master [faster_master $instance]
        if { $master == "" || [llength $swaps] >= $limit } {
          continue
        }
        set old [get_property $instance ref_name]
        set cell [get_lib_cells -quiet */$master]
        if { [llength $cell] != 1 } {
          return -code error "faster master $master of $old is not in the loaded Liberty"
        }
        replace_cell $instance $cell
        lappend swaps [list $name $old $master $group]
        set changed 1
      }
      if { $changed } {
        lappend next $group
      } else {
        lappend stuck $group
      }
    }
    set open $next
  }

  set groups {}
  foreach group [lsort [array names target]] {
    set after [group_wns $group]
    set entry "[json_string $group]: \{\"target_ps\": [ps_or_null $target($group)]"
    append entry ", \"before_ps\": [ps_or_null $before($group)]"
    append entry ", \"after_ps\": [ps_or_null $after]"
    append entry ", \"stuck\": [expr {$group in $stuck ? "true" : "false"}]\}"
    lappend groups $entry
  }
  set lines {}
  foreach swap $swaps {
    lappend lines "\[[join [lmap word $swap {json_string $word}] {, }]\]"
  }

  set channel [open $partial w]
  puts $channel "\{\"groups\": \{\n[join $groups ",\n"]\n\},"
  puts $channel "\"swaps\": \[\n[join $lines ",\n"]\n\]\}"
  close $channel
  file rename -force $partial $output
} message options] } {
  file delete -force $partial
  set code 1
  if { [dict get $options -errorcode] == "LULUA_INPUT" } {
    set code 2
  }
  puts "lulua-scan error: [lindex [split $message \n] 0]"
  exit $code
}
