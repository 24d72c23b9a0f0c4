# chains and shift-mode hold on scan paths of a variant's database
# env: SCAN_REPORT_ODB, SCAN_REPORT_SDC (shift mode), SCAN_REPORT_SIGNOFF (a sign-off output
# folder whose fast-corner parasitics are read; without it, parasitics are estimated)
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_REPORT_ODB)
set block [ord::get_db_block]

# chains, traced from each scan-in port through buffers and inverters
set scan_out_glob [string map {"[{}]" "\\[*\\]" "{}" "*"} $::env(SCAN_OUT_PATTERN)]
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] || [string match D?Lx* $master] } {
      if { [[$iterm getMTerm] getName] == "SI" || [string match D?Lx* $master] } {
        lappend found [list element $inst]
      }
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set output [$inst getFirstOutput]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        foreach load [scan_loads [$output getNet]] {
          lappend found $load
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match $::scan_out_glob [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [string map [list "{}" $chain] $::env(SCAN_IN_PATTERN)]
  set net [[$block findBTerm $port] getNet]
  set length 0
  set end "open"
  set seen {}
  while { 1 } {
    set loads [scan_loads $net]
    set elements [lsearch -all -inline -index 0 $loads element]
    set ports [lsearch -all -inline -index 0 $loads port]
    if { [llength $elements] == 1 } {
      set inst [lindex $elements 0 1]
      if { [dict exists $seen [$inst getName]] } {
        set end "loop at [$inst getName]"
        break
      }
      dict set seen [$inst getName] 1
      if { [string match SDF* [[$inst getMaster] getName]] } {
        incr length
      }
      set net [[$inst getFirstOutput] getNet]
    } elseif { [llength $elements] == 0 && [llength $ports] == 1 } {
      set end [[lindex $ports 0 1] getName]
      break
    } else {
      set end "branch of [llength $elements] scan loads"
      break
    }
  }
  puts [format "chain %d: %s -> %s, %d bits" $chain $port $end $length]
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
puts "chain bits: total $total, min [tcl::mathfunc::min {*}$lengths], max [tcl::mathfunc::max {*}$lengths]"
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "scan flops in the database: $scan_flops, on chains: $total"

# shift-mode hold at the scan endpoints, fast corner
set spef {}
if { [env_var_exists_and_non_empty SCAN_REPORT_SIGNOFF] } {
  set spef [glob -nocomplain $::env(SCAN_REPORT_SIGNOFF)/*/*FF*.spef $::env(SCAN_REPORT_SIGNOFF)/*/*fast*.spef \
    $::env(SCAN_REPORT_SIGNOFF)/*/*/*FF*.spef]
  if { [llength $spef] == 0 } {
    utl::error FLW 941 "no fast-corner parasitics under $::env(SCAN_REPORT_SIGNOFF)"
  }
}
if { [llength $spef] > 0 } {
  puts "parasitics: [lindex $spef 0]"
  read_spef [lindex $spef 0]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SCAN_REPORT_SDC)
set endpoints [get_pins -hierarchical */SI]
foreach inst [$block getInsts] {
  if { [string match D?Lx* [[$inst getMaster] getName]] } {
    lappend endpoints [get_pins [$inst getName]/D]
  }
}
set failing 0
set untimed 0
set worst 1e30
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if { $slack == "INF" || $slack == "" } {
    incr untimed
    continue
  }
  set worst [expr {min($worst, $slack)}]
  if { $slack < 0 } {
    incr failing
    puts [format "failing scan endpoint: %s %.1f ps" [get_full_name $pin] $slack]
  }
}
set scan_outs [get_ports [string map {"[{}]" "*" "{}" "*"} $::env(SCAN_OUT_PATTERN)]]
if { [llength $scan_outs] != $::env(SCAN_CHAINS) } {
  utl::error FLW 942 "[llength $scan_outs] scan-out ports match $::env(SCAN_OUT_PATTERN), for $::env(SCAN_CHAINS) chains"
}
foreach port $scan_outs {
  set slack [get_property $port slack_min]
  if { $slack == "INF" || $slack == "" } {
    incr untimed
    continue
  }
  set worst [expr {min($worst, $slack)}]
  if { $slack < 0 } {
    incr failing
    puts [format "failing scan endpoint: %s %.1f ps" [get_full_name $port] $slack]
  }
}
puts [format "shift hold at the fast corner: %d of %d scan endpoints failing, worst %.1f ps, %d untimed" \
  $failing [expr {[llength $endpoints] + [llength $scan_outs]}] $worst $untimed]
report_checks -path_delay min -to $endpoints -group_path_count 3 -format end
