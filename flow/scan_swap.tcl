# Scan flops in place of the mapped flops, after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Every flop shares the port's scan_en net with the clock gates
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# DFFHQNxN becomes SDFHxN of the same drive and threshold. Both have only
# QN, so the function stays the same with SE low.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_${threshold}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Any other flop or latch would be missing from the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 911 "[$inst getName] ([$master getName]) has no scan flop"
  }
}
utl::info FLW 912 "scan flops swapped in: $swapped"
global_connect
