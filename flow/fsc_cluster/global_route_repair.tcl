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

# The repairs here stay clear of buffer trees built from the global
# routes. Release 1.0's setup repair stopped with RSZ-0074 (cluster-route-7):
# it could not build a buffer tree for u_output_router/_0006_ from its
# route, which reached 1 of the net's 8 pins, so 213 of 215 endpoints went
# into detailed routing unrepaired, the worst at -60.1 ps once routed. In
# cluster-route-8's trials the router's routes missed pins of at least 20
# nets (2- and 3-pin nets of the quad distributor, the output router and
# the ring node), and every repair that buffers stopped on one of them.
#
# Slew and load are repaired on placement estimates of the wires, which
# build their own trees: release 1.0's top had 260 pins over the 320 ps
# slew limit at SS, most at the inputs of the placement's wire buffers.
# Setup is repaired on the routes' parasitics by the moves that build no
# tree (sizing, threshold swaps, pin swaps, removing buffers and cloning),
# 30 ps above zero as in the partition: cluster-route-7 read -26.9 ps here
# and -60.1 ps on its extracted routed database. With setup repaired on
# placement estimates as well, global routing read -80.8 ps (59 endpoints
# found against 288 on the routes), the worst through the fetch
# crossbar's rotation select.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
estimate_parasitics -global_routing
if {[catch {repair_timing_helper -setup -setup_margin 30 -sequence "unbuffer,vt_swap,sizeup,swap,clone"} message]} {
  utl::warn FLW 988 "setup repair after global routing stopped: $message"
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
set_dont_use $delay_cells

# Hold at the partitions' lane inputs. A lane link and its port buffer are
# do-not-touch (port_buffers.tcl), so the repair above cannot reach them:
# at cluster-route-6's first global route, 250 of the 254 endpoints under
# 10 ps at FF were lane inputs of the south partitions, whose links are
# short (worst -18.6 ps). A delay cell goes on the port's side of the
# buffer, outside the link, in up to three rounds, where setup at SS has
# 40 ps to spare.
set lane_hold_cells 0
set lane_hold_new {}
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0

  # Path objects do not outlive a netlist change, so the endpoints are
  # listed before the first insertion
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 -slack_max 10] {
    set endpoint [get_property $path endpoint]
    if {[regexp {^u_seq[0-3]/lane_} [get_full_name $endpoint]]} {
      lappend endpoints [list [get_full_name $endpoint] [get_property $path slack]]
    }
  }
  set candidates {}
  foreach entry $endpoints {
    lassign $entry name slack
    set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes slow] 0]
    if {$setup ne "" && [get_property $setup slack] >= 40} {
      lappend candidates [list [sta::sta_to_db_pin [get_pins $name]] $slack]
    }
  }
  foreach entry $candidates {
    lassign $entry endpoint slack
    set buffer ""
    foreach term [[$endpoint getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set buffer [$term getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set need [expr {10 - $slack}]
    set master [expr {$need < 8 ? "HB1xp67_ASAP7_75t_L" : $need < 16 ? "HB2xp67_ASAP7_75t_L" : $need < 24 ? "HB3xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L"}]
    set port_net [[$buffer findITerm A] getNet]
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "lane_hold_[incr lane_hold_cells]"]
    set delay_net [odb::dbNet_create [ord::get_db_block] "[$cell getName]_net"]
    $cell setLocation {*}[$buffer getLocation]
    $cell setPlacementStatus PLACED
    $buffer setDoNotTouch 0
    $port_net setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $delay_net
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} {
        $term connect $port_net
      } elseif {[$term isOutputSignal]} {
        $term connect $delay_net
      }
    }
    $port_net setDoNotTouch 1
    lappend lane_hold_new $cell $delay_net $buffer
    incr inserted
  }
  global_connect
  foreach {cell net buffer} $lane_hold_new {
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
  }
  set lane_hold_new {}
  estimate_parasitics -global_routing
  utl::info FLW 975 "lane input hold round $round: $inserted delay cells"
  if {!$inserted} {
    break
  }
}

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
