# the worst paths of one path group, or to given endpoints, at one corner,
# with the loads of every net on them and the location of every instance
# env: PATH_TRACE_ODB, PATH_TRACE_SDC (space separated), PATH_TRACE_SIGNOFF (sign-off
# folder whose parasitics are read), PATH_TRACE_CORNER (SS or FF), PATH_TRACE_DELAY
# (max or min), PATH_TRACE_GROUP or PATH_TRACE_TO (endpoint pins), PATH_TRACE_COUNT,
# PATH_TRACE_OUT (prefix of the three files written)
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(PATH_TRACE_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]] {
  read_liberty $library
}
read_db $::env(PATH_TRACE_ODB)
set spef [glob -nocomplain $::env(PATH_TRACE_SIGNOFF)/*/*${corner}*.spef $::env(PATH_TRACE_SIGNOFF)/*/*/*${corner}*.spef]
if { [llength $spef] != 1 } {
  utl::error FLW 946 "[llength $spef] parasitics files of corner $corner under $::env(PATH_TRACE_SIGNOFF)"
}
read_spef [lindex $spef 0]
set ::clock_tree_built 1
foreach sdc $::env(PATH_TRACE_SDC) {
  read_sdc $sdc
}
set count $::env(PATH_TRACE_COUNT)
set out $::env(PATH_TRACE_OUT)
set selection [list -path_delay $::env(PATH_TRACE_DELAY) -group_path_count $count -endpoint_path_count 1]
if { [info exists ::env(PATH_TRACE_TO)] && $::env(PATH_TRACE_TO) != "" } {
  set pins [get_pins $::env(PATH_TRACE_TO)]
  if { [llength $pins] != [llength $::env(PATH_TRACE_TO)] } {
    utl::error FLW 947 "[llength $pins] of [llength $::env(PATH_TRACE_TO)] endpoints found"
  }
  lappend selection -to $pins
} else {
  lappend selection -path_group [list $::env(PATH_TRACE_GROUP)]
}

report_checks {*}$selection -format json -fields {capacitance slew fanout input_pin net} > $out.json

# every load of every net on the paths, launch and capture clock paths included
set nets {}
foreach path [find_timing_paths {*}$selection] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set nets [get_full_name $net] 1
    }
  }
}
set block [ord::get_db_block]
set handle [open $out.nets.txt w]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $handle [list $name [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [expr {[$iterm isOutputSignal] ? "out" : "in"}]]
  }
}
close $handle

set handle [open $out.locations.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $handle [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle
puts "paths written: $out.json"
