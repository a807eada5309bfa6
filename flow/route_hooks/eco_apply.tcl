# The flavour swaps of an ECO round that routed nothing (ECO_OUTPUT's name
# with .swaps, written by eco.tcl), applied to a fresh reading of the
# round's routed input and written as its output. The round's own session
# has extracted parasitics, which drops the router's patch wires, so its
# database is not written; this session reads no parasitics. Each line
# names an instance and the master that the round timed it with.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set list [file rootname $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)].swaps
set stream [open $list r]
set count 0
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2} {
    utl::error FLW 993 "ECO swap list $list: unparsed line '$line'."
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 994 "ECO swap list $list: no instance $name or master $master_name."
  }
  $inst swapMaster $master
  incr count
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
utl::info FLW 995 "ECO: $count flavour swaps written onto $::env(ECO_INPUT) as $::env(ECO_OUTPUT)."
