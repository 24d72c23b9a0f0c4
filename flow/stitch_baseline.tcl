# stock stitching on the frozen start, as POST_GLOBAL_PLACE_SKIP_IO_TCL would run it
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
file copy -force $::env(LULUA_START_ODB) $::env(RESULTS_DIR)/3_1_start.odb
load_design 3_1_start.odb 2_floorplan.sdc
set block [ord::get_db_block]

# chain length
# In no_mix mode -max_chains counts chains for each clock and edge, so the
# length is chosen that splits the domains into at most SCAN_CHAINS chains.
set domains {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge] } {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set key "[get_full_name [lindex $clocks 0]] $edge"
  dict incr domains $key
}
set flops [tcl::mathop::+ {*}[dict values $domains]]
puts "scan flops by clock and edge: $domains"
set length [expr {int(ceil($flops / double($::env(SCAN_CHAINS))))}]
while { 1 } {
  set chains 0
  dict for {key count} $domains {
    incr chains [expr {int(ceil($count / double($length)))}]
  }
  if { $chains <= $::env(SCAN_CHAINS) } {
    break
  }
  incr length
}
puts "chain length limit $length gives $chains chains"

set ports_before [llength [$block getBTerms]]
set_dft_config -max_length $length -clock_mixing no_mix \
  -scan_enable_name_pattern $::env(SCAN_ENABLE_PORT) \
  -scan_in_name_pattern $::env(SCAN_IN_PATTERN) \
  -scan_out_name_pattern $::env(SCAN_OUT_PATTERN)
report_dft_config
execute_dft_plan

# scan ports
if { [llength [$block getBTerms]] != $ports_before } {
  utl::error FLW 921 "execute_dft_plan created ports instead of reusing the scan ports"
}
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  foreach pattern [list $::env(SCAN_IN_PATTERN) $::env(SCAN_OUT_PATTERN)] {
    set name [string map [list "{}" $i] $pattern]
    set net [[$block findBTerm $name] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts "$name: $pins"
  }
}

orfs_write_db $::env(RESULTS_DIR)/3_1_place_gp_skip_io.odb
file delete $::env(RESULTS_DIR)/3_1_start.odb
