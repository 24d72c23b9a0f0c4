set ::lulua_replay_procs_only 1
source $::env(LULUA_REPLAY_SCRIPT)
unset ::lulua_replay_procs_only

proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc json_list { items } {
  return "\[[join $items {, }]\]"
}

proc read_lines { path } {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc read_net_list { path } {
  set names {}
  if { $path == "" } {
    return $names
  }
  foreach line [read_lines $path] {
    if { $line != "" } {
      lassign [split $line \t] name reason
      dict set names $name $reason
    }
  }
  return $names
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

proc grow { box_name rect } {
  upvar 1 $box_name box
  if { $box == "" } {
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    return
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
             [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
}

# the pins and guides of a net
proc net_extent { box_name net } {
  upvar 1 $box_name box
  foreach iterm [$net getITerms] {
    grow box [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      grow box [$pin getBBox]
    }
  }
  foreach guide [$net getGuides] {
    grow box [$guide getBox]
  }
}

proc apart { box other distance } {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x1 + $distance < $u0 || $u1 + $distance < $x0
                || $y1 + $distance < $v0 || $v1 + $distance < $y0}]
}

# A wire's geometry, opcode by opcode.  The rule entries and the flag bits
# are left out, because the router writes a nondefault-rule net back with a
# rule entry on every path even where the geometry is the same.
proc wire_words { wire } {
  set words {}
  set length [$wire length]
  for { set i 0 } { $i < $length } { incr i } {
    set opcode [expr {[$wire getOpcode $i] & 0x1f}]
    if { $opcode != 3 } {
      lappend words $opcode [$wire getData $i]
    }
  }
  return $words
}

# routed wires of the nets whose pins and guides lie clear of the box
proc far_wires { box distance } {
  set wires {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set extent ""
    net_extent extent $net
    if { $extent != "" && [apart $extent $box $distance] } {
      dict set wires [$net getName] [list $extent [wire_words $wire]]
    }
  }
  return $wires
}

# window on the gcell grid, with a margin, inside the die
proc snap { box margin } {
  lassign $box x0 y0 x1 y1
  lassign $::die_box die_x0 die_y0 die_x1 die_y1
  set first_x [expr {max(0, ($x0 - $margin - $::grid_x0) / $::step_x)}]
  set first_y [expr {max(0, ($y0 - $margin - $::grid_y0) / $::step_y)}]
  set last_x [expr {min($::grid_nx, ($x1 + $margin - $::grid_x0 + $::step_x - 1) / $::step_x)}]
  set last_y [expr {min($::grid_ny, ($y1 + $margin - $::grid_y0 + $::step_y - 1) / $::step_y)}]
  return [list [expr {max($die_x0, $::grid_x0 + $first_x * $::step_x)}] \
            [expr {max($die_y0, $::grid_y0 + $first_y * $::step_y)}] \
            [expr {min($die_x1, $::grid_x0 + $last_x * $::step_x)}] \
            [expr {min($die_y1, $::grid_y0 + $last_y * $::step_y)}]]
}

proc covers_die { box } {
  lassign $box x0 y0 x1 y1
  lassign $::die_box die_x0 die_y0 die_x1 die_y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  return [expr {$area >= $::full_window * ($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
}

proc set_die { box } {
  set rect [odb::Rect]
  $rect init {*}$box
  $::block setDieArea $rect
}

proc set_grid { origin_x count_x origin_y count_y } {
  set grid [$::block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX $origin_x $count_x $::step_x
  $grid addGridPatternY $origin_y $count_y $::step_y
}

# A net that keeps its wires and whose guides leave the box gets, for a
# confined route, one guide on each of its layers over its guide extent inside
# the box.  Guides cut to the box can fall apart, and a piece that reaches
# none of the net's pins stops the router (DRT-0218).
proc confine_guides { box } {
  lassign $box x0 y0 x1 y1
  set saved {}
  foreach net [$::block getNets] {
    if { [$net getWire] == "NULL" } {
      continue
    }
    set guides {}
    set extent ""
    set layers {}
    set inside 1
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] $corners \
                        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      grow extent $rect
      dict set layers [$guide getLayer] 1
      lassign $corners u0 v0 u1 v1
      if { $u0 < $x0 || $v0 < $y0 || $u1 > $x1 || $v1 > $y1 } {
        set inside 0
      }
    }
    if { $guides == "" || $inside } {
      continue
    }
    dict set saved $net $guides
    $net clearGuides
    lassign $extent u0 v0 u1 v1
    set cut [list [expr {max($u0, $x0)}] [expr {max($v0, $y0)}] [expr {min($u1, $x1)}] [expr {min($v1, $y1)}]]
    if { [lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3] } {
      foreach layer [dict keys $layers] {
        make_guide $net [list $layer $layer $cut 0 0 0]
      }
    }
  }
  return $saved
}

proc make_guide { net item } {
  lassign $item layer via_layer box congested jumper term
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

proc put_guides { saved } {
  dict for {net guides} $saved {
    $net clearGuides
    foreach item $guides {
      make_guide $net $item
    }
  }
}

# routing levels that the router's pin access looks at for a master: its
# signal pin layers and the layer above
proc access_levels { master } {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } {
          continue
        }
        set level [$layer getRoutingLevel]
        if { $low == "" || $level < $low } {
          set low $level
        }
        if { $high == "" || $level > $high } {
          set high $level
        }
      }
    }
  }
  if { $low == "" } {
    return ""
  }
  return [list $low [expr {$high + 1}]]
}

# offsets to the preferred tracks of those levels, which with the master and
# orientation make an instance's class in the router's pin access
proc track_offsets { inst levels } {
  lassign $levels low high
  set bbox [$inst getBBox]
  lassign [$inst getLocation] x y
  set offsets {}
  foreach layer [[$::db getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if { $level < $low || $level > $high } {
      continue
    }
    set grid [$::block findTrackGrid $layer]
    if { $grid == "NULL" } {
      continue
    }
    if { [$layer getDirection] == "HORIZONTAL" } {
      set count [$grid getNumGridPatternsY]
      set axis Y
      set coordinate $y
      set span [list [$bbox yMin] [$bbox yMax]]
    } else {
      set count [$grid getNumGridPatternsX]
      set axis X
      set coordinate $x
      set span [list [$bbox xMin] [$bbox xMax]]
    }
    for { set i 0 } { $i < $count } { incr i } {
      lassign [$grid getGridPattern$axis $i] origin tracks step
      set last [expr {$origin + $step * ($tracks - 1)}]
      if { $origin > [lindex $span 1] || $last < [lindex $span 0] } {
        lappend offsets -
      } else {
        lappend offsets [expr {$coordinate % $step}]
      }
    }
  }
  return $offsets
}

# Each new or moved instance takes the pin access class of an unmoved one of
# the same class, so that the detailed route can use the access points stored
# in the database instead of running pin access on the whole block again.
# Returns 0 when an instance has no such peer.
proc borrow_access { insts } {
  set names {}
  set masters {}
  foreach inst $insts {
    dict set names [$inst getName] 1
    dict set masters [[$inst getMaster] getName] 1
  }
  set peers {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $masters $master] && ![dict exists $names [$inst getName]]
         && [$inst getPinAccessIdx] >= 0 } {
      dict lappend peers "$master [$inst getOrient]" $inst
    }
  }
  set found {}
  foreach inst $insts {
    set master [$inst getMaster]
    set levels [access_levels $master]
    set key "[$master getName] [$inst getOrient]"
    if { $levels == "" || ![dict exists $peers $key] } {
      return 0
    }
    set offsets [track_offsets $inst $levels]
    set match ""
    foreach peer [dict get $peers $key] {
      if { [track_offsets $peer $levels] == $offsets } {
        set match $peer
        break
      }
    }
    if { $match == "" } {
      return 0
    }
    dict set found $inst [$match getPinAccessIdx]
  }
  dict for {inst index} $found {
    $inst setPinAccessIdx $index
  }
  return 1
}

# One detailed route, inside the box when it is confined.  Its log goes to
# its own file, so that a stop that the caller recovers from leaves no error
# line in the session log.
proc detailed_route_in { box confined drc_report log } {
  set options {}
  if { $confined } {
    lassign $box x0 y0 x1 y1
    set guides [confine_guides $box]
    if { $::reuse_access } {
      lappend options -no_pin_access
    }
    set_grid $x0 [expr {($x1 - $x0) / $::step_x}] $y0 [expr {($y1 - $y0) / $::step_y}]
    set_die $box
  }
  utl::redirectFileBegin $log
  set failed [catch { detailed_route -output_drc $drc_report -verbose 1 {*}$options } message]
  utl::redirectFileEnd
  if { $confined } {
    set_die $::die_box
    set_grid $::grid_x0 $::grid_nx $::grid_y0 $::grid_ny
    put_guides $guides
  }
  return [list $failed $message]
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
# a window over more than this share of the die is routed as the whole die
set ::full_window 0.6
set ::reuse_access 0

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

  # wires of the touched nets and of the nets beside new cells
  set destroyed {}
  dict for {name reason} [read_net_list $::env(LULUA_DESTROY)] {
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

  # ECO window
  # Detailed routing tiles the whole gcell grid with workers, and a worker
  # costs about the same whether it has a net to route or not, so the die and
  # the grid are cut down to the window around the rerouted nets for the
  # detailed route and put back after it.  The no-edit run is given the
  # nets of the edited one, so that both reroute the same window.
  # A port on the window's edge loses its access points in the cut-down die
  # (DRT-1231 on the port), so a rerouted net that reaches a port makes the
  # whole die the window.
  set window ""
  set port_net ""
  set window_nets [dict merge [read_net_list $::env(LULUA_WINDOW_NETS)] $destroyed]
  foreach name [dict keys $window_nets] {
    set net [$::block findNet $name]
    if { $net != "NULL" } {
      net_extent window $net
      if { [llength [$net getBTerms]] > 0 && [dict exists $destroyed $name] } {
        set port_net $name
      }
    }
  }
  foreach inst $added {
    grow window [$inst getBBox]
  }
  # nothing destroyed and nothing added, as in a no-edit run: no detailed route
  if { [dict size $destroyed] == 0 && [llength $added] == 0 } {
    set window ""
  }

  set die [$::block getDieArea]
  set ::die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set grid [$::block getGCellGrid]
  if { [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1 } {
    error "the gcell grid is not uniform"
  }
  lassign [$grid getGridPatternX 0] ::grid_x0 ::grid_nx ::step_x
  lassign [$grid getGridPatternY 0] ::grid_y0 ::grid_ny ::step_y
  set margin [expr {round($::env(LULUA_WINDOW_MARGIN) * $dbu)}]
  set routed_box ""
  set confined 0
  if { $window != "" } {
    set routed_box [snap $window $margin]
    set confined [expr {![covers_die $routed_box] && $port_net == ""}]
    if { [info exists ::env(LULUA_WHOLE_DIE)] && $::env(LULUA_WHOLE_DIE) } {
      set routed_box $::die_box
      set confined 0
    }
  }
  if { $port_net != "" } {
    puts "lulua-scan: net $port_net reaches a port, so the whole die is routed"
  }
  if { $confined } {
    puts "lulua-scan: detailed route confined to [lmap x $routed_box {expr {$x / double($dbu)}}] um"
    set ::reuse_access [expr {[llength $added] == 0 || [borrow_access $added]}]
    if { !$::reuse_access } {
      puts "lulua-scan: a new cell has no class in the stored pin access, so the router runs its own"
    }
  }

  # detailed route
  # A pin whose access points all fall outside the worker that routes its
  # net stops the detailed route (DRT-1231) before it writes anything.  The
  # route is then run again in the same session on workers shifted by half a
  # worker, by moving the window, or, on the whole die, with the wires of the
  # stopped instance's nets destroyed so that they are routed afresh.
  set attempts 0
  set logs {}
  set drc_reports {}
  set detailed_s 0.0
  if { $routed_box != "" } {
    if { $confined } {
      set far_before [far_wires $routed_box $margin]
    }
    while { 1 } {
      incr attempts
      set suffix [expr {$attempts > 1 ? "_$attempts" : ""}]
      set drc_report [file rootname $::env(LULUA_DRC_REPORT)]$suffix[file extension $::env(LULUA_DRC_REPORT)]
      set log [file rootname $::env(LULUA_ROUTE_LOG)]$suffix[file extension $::env(LULUA_ROUTE_LOG)]
      lappend drc_reports $drc_report
      lappend logs $log
      set route_started [clock milliseconds]
      lassign [detailed_route_in $routed_box $confined $drc_report $log] failed message
      set detailed_s [expr {$detailed_s + ([clock milliseconds] - $route_started) / 1000.0}]
      if { !$failed } {
        break
      }
      # A confined route that fails in any other way, or on a port, is run
      # again by the caller on the whole die in a fresh session, because the
      # router's state after a failure is not fit for another run.
      set recoverable [regexp {Pin (\S+)/([^/\s]+) does not have access point} $message -> stopped pin]
      set inst [expr {$recoverable ? [$::block findInst $stopped] : "NULL"}]
      if { $confined && ($inst == "NULL" || $attempts > $::env(LULUA_ACCESS_RETRIES)) } {
        error "confined detailed route failed: $message"
      }
      if { $attempts > $::env(LULUA_ACCESS_RETRIES) + 1 || $inst == "NULL" } {
        error "detailed route: $message"
      }
      puts "lulua-scan: detailed route stopped on $stopped/$pin without access point (attempt $attempts)"
      set shifted ""
      if { $confined } {
        lassign $routed_box x0 y0 x1 y1
        set shifted [snap [list [expr {$x0 - 4 * $::step_x}] [expr {$y0 - 4 * $::step_y}] $x1 $y1] 0]
        if { [lrange $shifted 0 1] == [list $x0 $y0] } {
          set shifted ""
        }
      }
      if { $shifted != "" } {
        set routed_box $shifted
        set confined [expr {![covers_die $routed_box]}]
      } else {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          # a dont-touch net keeps its wires even here
          if { $net != "NULL" && ![$net isDoNotTouch]
               && ([$net getSigType] != "CLOCK" || [[$iterm getMTerm] getName] == $pin)
               && [destroy_wire $net] } {
            dict set destroyed [$net getName] "access $stopped"
            net_extent window $net
          }
        }
        if { $confined } {
          set routed_box [snap $window $margin]
          set confined [expr {![covers_die $routed_box]}]
        }
      }
    }

    # wires clear of the window as they were
    if { $confined } {
      set changed 0
      dict for {name record} $far_before {
        lassign $record extent words
        if { ![apart $extent $routed_box $margin] } {
          continue
        }
        set wire [[$::block findNet $name] getWire]
        if { $wire == "NULL" || [wire_words $wire] != $words } {
          incr changed
          puts "lulua-scan: the wire of $name outside the window changed"
        }
      }
      if { $changed > 0 } {
        error "the detailed route changed the wires of $changed nets outside its window"
      }
    }
  }
  set detailed_done [clock milliseconds]

  # With nothing rerouted the wires are the input's, so its figures stand:
  # the violations recorded by the detailed route that made it, and its
  # routed length.
  set kept_violations null
  set kept_length null
  if { $routed_box == "" } {
    set category [$::block findMarkerCategory DRC]
    if { $category != "NULL" } {
      set kept_violations [$category getMarkerCount]
    }
    set lengths [file rootname $::env(LULUA_ROUTE_LOG)]_lengths.txt
    report_wire_length -net * -detailed_route -file $lengths
    set kept_length 0.0
    foreach line [lrange [read_lines $lengths] 1 end] {
      if { [llength $line] >= 3 } {
        set kept_length [expr {$kept_length + [lindex $line 2]}]
      }
    }
  }

  filler_placement $fillers
  global_connect
  write_db $partial_db
  set finished [clock milliseconds]

  set entries {}
  dict for {name reason} $destroyed {
    lappend entries "[json_string $name]: [json_string $reason]"
  }
  set window_json null
  if { $routed_box != "" } {
    set window_json [json_list [lmap x $routed_box {expr {$x / double($dbu)}}]]
  }
  set channel [open $output_json.partial w]
  puts $channel "\{"
  puts $channel "\"fillers_removed\": $removed,"
  puts $channel "\"added\": [llength $added],"
  puts $channel "\"window_um\": $window_json,"
  puts $channel "\"confined\": [expr {$confined ? "true" : "false"}],"
  puts $channel "\"stored_access\": [expr {$confined && $::reuse_access ? "true" : "false"}],"
  puts $channel "\"detailed_route_attempts\": $attempts,"
  puts $channel "\"kept_violations\": $kept_violations,"
  puts $channel "\"kept_wirelength_um\": $kept_length,"
  puts $channel "\"route_logs\": [json_list [lmap path $logs {json_string $path}]],"
  puts $channel "\"drc_reports\": [json_list [lmap path $drc_reports {json_string $path}]],"
  puts $channel "\"global_route_s\": [expr {($global_done - $started) / 1000.0}],"
  puts $channel "\"detailed_route_s\": $detailed_s,"
  puts $channel "\"fill_s\": [expr {($finished - $detailed_done) / 1000.0}],"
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
