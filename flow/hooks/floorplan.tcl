# flop swap
# The kit's flops have no scan twin and scan_replace fails on this kit, so
# every DFFHQN and DFFLQN is rebuilt by odb as the SDFH or SDFL of the same
# drive and Vt.  SI stays open until a stitcher connects it.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_bterm [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_bterm == "NULL" } {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_bterm getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_bterm connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no scan master for $master_name"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 903 "swapped $swapped flops to scan flops, SE on $::env(SCAN_ENABLE_PORT)"

# flops left without a scan form
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|ICG)} $master_name] } {
    utl::error FLW 904 "[$inst getName] ($master_name) has no scan form"
  }
}

# scan ports
source $::env(SCAN_PINS_TCL)
