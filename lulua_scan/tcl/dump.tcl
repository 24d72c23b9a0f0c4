proc json_string { text } {
  set text [string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]
  if { [regexp {[\x00-\x1f]} $text] } {
    set escaped ""
    foreach char [split $text ""] {
      scan $char %c code
      if { $code < 0x20 } {
        append escaped [format "\\u%04x" $code]
      } else {
        append escaped $char
      }
    }
    set text $escaped
  }
  return "\"$text\""
}

proc json_name { object } {
  if { $object == "NULL" } {
    return null
  }
  return [json_string [$object getName]]
}

proc microns { value } {
  return [expr {double($value) / $::dbu}]
}

proc json_box { x0 y0 x1 y1 } {
  return "\[[microns $x0], [microns $y0], [microns $x1], [microns $y1]\]"
}

proc json_rect { rect } {
  return [json_box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc supply { object } {
  return [expr {[lsearch -exact {POWER GROUND} [$object getSigType]] >= 0}]
}

proc write_facts { block path } {
  set channel [open $path w]
  fconfigure $channel -encoding utf-8

  puts $channel "\{"
  puts $channel "\"top\": [json_string [$block getName]],"
  puts $channel "\"dbu_per_micron\": $::dbu,"
  puts $channel "\"die\": [json_rect [$block getDieArea]],"
  puts $channel "\"core\": [json_rect [$block getCoreArea]],"

  set site null
  foreach row [$block getRows] {
    set row_site [$row getSite]
    if { [$row_site getClass] == "CORE" } {
      set site "\{\"width\": [microns [$row_site getWidth]],\
        \"height\": [microns [$row_site getHeight]]\}"
      break
    }
  }
  puts $channel "\"site\": $site,"

  # ports
  set items {}
  foreach bterm [$block getBTerms] {
    if { [supply $bterm] } {
      continue
    }
    set location null
    set bpin [lindex [$bterm getBPins] 0]
    if { $bpin != "" && [lsearch -exact {NONE UNPLACED} [$bpin getPlacementStatus]] < 0 } {
      set box [lindex [$bpin getBoxes] 0]
      if { $box != "" } {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set location "\[[microns $x], [microns $y]\]"
      }
    }
    lappend items "\{\"name\": [json_name $bterm],\
      \"direction\": \"[string tolower [$bterm getIoType]]\",\
      \"net\": [json_name [$bterm getNet]], \"location\": $location\}"
  }
  puts $channel "\"ports\": \[\n[join $items ",\n"]\n\],"

  # instances
  puts $channel "\"instances\": \["
  set separator ""
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set placed [expr {[lsearch -exact {NONE UNPLACED} $status] < 0}]
    set location null
    if { $placed } {
      set location "\[[microns $x0], [microns $y0]\]"
    }
    set macro false
    if { [$master isBlock] } {
      set macro true
      if { $placed } {
        lappend macros $inst
      }
    }
    set dont_touch [expr {[$inst isDoNotTouch] ? "true" : "false"}]

    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [supply $mterm] } {
        continue
      }
      lappend pins "[json_string [$mterm getName]]: [json_name [$iterm getNet]]"
    }

    puts -nonewline $channel "$separator\{\"name\": [json_name $inst],\
      \"master\": [json_name $master], \"location\": $location,\
      \"size\": \[[microns [expr {$x1 - $x0}]], [microns [expr {$y1 - $y0}]]\],\
      \"orient\": \"[$inst getOrient]\", \"status\": \"$status\",\
      \"dont_touch\": $dont_touch, \"macro\": $macro,\
      \"pins\": \{[join $pins ", "]\}\}"
    set separator ",\n"
  }
  puts $channel "\n\],"

  # nets
  set items {}
  foreach net [$block getNets] {
    if { [supply $net] } {
      continue
    }
    set dont_touch [expr {[$net isDoNotTouch] ? "true" : "false"}]
    lappend items "\{\"name\": [json_name $net], \"type\": \"[$net getSigType]\",\
      \"dont_touch\": $dont_touch\}"
  }
  puts $channel "\"nets\": \[\n[join $items ",\n"]\n\],"

  # macro boxes grown by their halos
  set items {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if { [$inst getHalo] != "NULL" } {
      set halo [$inst getTransformedHalo]
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend items [json_box $x0 $y0 $x1 $y1]
  }
  puts $channel "\"blockages\": \[[join $items ", "]\]"
  puts $channel "\}"
  close $channel
}

set input $::env(LULUA_INPUT_DB)
set output $::env(LULUA_OUTPUT_JSON)
set partial $output.partial

if { [catch {
  read_db $input
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  write_facts $block $partial
  file rename -force $partial $output
} message] } {
  file delete -force $partial
  puts "lulua-scan error: [lindex [split $message \n] 0]"
  exit 1
}
