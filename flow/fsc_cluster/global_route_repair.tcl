# After the top's global routing: setup and hold repair on the router's
# parasitics, an incremental global route of the changed nets, then the
# figures.
#
# The flow's own repair after global routing stays off (SKIP_INCREMENTAL_
# REPAIR): its repair_design stopped on a net whose CUGR route missed one of
# its pins (RSZ-0074). In cluster-route-2 the tree's hold repair had left
# +6 ps at SS and +2.4 ps at FF on placement parasitics, and global routing
# read -33 ps at both corners, which the top carried into sign-off (-36 ps).
# The hold pass here works on the routes' parasitics, with the kit's delay
# cells as at the tree, and a margin of 10 ps, twice the tree's, for the
# change from the global route's parasitics to the detailed route's.
#
# The incremental route starts before the first change, so that it tracks
# every net that the repairs split or move, and only new and resized cells
# may move in legalization. A trial that started it after the repairs read
# -26.0 ns of setup TNS at SS once routed again, against -1.4 ns after the
# setup repair, and a new full route in the same session left 110,969 of
# overflow and nets without guides (GRT-0076).
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
set_dont_use $delay_cells

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 974 "Placement violations after repair at global route [check_placement -verbose]."
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
source flow/route_hooks/global_route.tcl
