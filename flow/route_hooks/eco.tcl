# Timing ECO on the routed database: hold (and what setup sizing can mend)
# on extracted parasitics, each corner on its own, then an incremental
# global and detailed route of the nets that changed.
#
# The flow's hold repair ends at the clock tree with placement parasitics;
# global routing adds wire and skew, and its own hold pass is left out
# (six seconds an endpoint, global_route_repair.tcl). This stage closes
# hold where sign-off measures it. Input: ECO_INPUT (the routed and filled
# database of the stage before), output: ECO_OUTPUT, with reports under
# REPORTS_DIR/5_4_eco_*.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# load_design leaves the flow's dont-use list unset (each ORFS stage sets it
# itself). Without it, seq-route-4's ECO repaired 41 long wires and 3 slew
# loads with HB1xp67 delay cells, the cause of its worst setup path (121 ps
# in one cell on bank 0's data gate enable) and of its worst slew pins.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set corners $::env(CORNERS)

# Extracted parasitics, read for each corner, then the flow's constraints
# against the routed tree (the port budgets count from its mean arrival).
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(CTS_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# The worst paths of setup and hold at each corner; report_clock_tree
# (clock_report.tcl) logs the slack figures of both corners.
proc eco_paths {stage} {
  set file $::env(REPORTS_DIR)/5_4_eco_$stage.rpt
  close [open $file w]
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $file
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $file
  }
}

extract_and_read 5_4_eco_before
report_clock_tree 5_4_eco_before
eco_paths before

# A net that a repair changes keeps the parasitics of its extracted route
# unless it is estimated again. In release 1.0's ECO the hold repair put a
# delay cell (hold13730) ahead of the far load of bank 1's data_q[184],
# 60 um away; the net's other load, a write buffer register's scan input,
# kept the 22.1 fF of the old route in the session, and its hold stood at
# +21.9 ps at FF there, but at -17.1 ps once routed, with 1.7 fF of wire.
# With placement as the source of the repairs' estimates, each changed net
# is estimated from its pins and every other net keeps its extraction; the
# same repairs then gave that input +23.8 ps.
est::set_parasitics_src placement

# Every instance's place and master before the repair, to find what moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A level's own settings for the incremental global route (ECO_ROUTE_TCL),
# and its own changes inside it, ahead of the repairs (ECO_REPAIR_TCL):
# the top sets its routing layers' adjustments and buffers long clock
# leaves there. The partition sets neither.
if {[info exists ::env(ECO_ROUTE_TCL)] && $::env(ECO_ROUTE_TCL) ne ""} {
  source $::env(ECO_ROUTE_TCL)
}
remove_fillers
global_route -start_incremental -allow_congestion
if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
  source $::env(ECO_REPAIR_TCL)
}

# Slew and load first (seq-route-3 left 51 pins over the 320 ps limit,
# input port buffers' loads and hold cells' outputs), then setup and hold.
# Every signal wire is routed again below, so setup repair may buffer too.
# Hold repair may use the kit's delay cells (barred with the other *xp*
# cells by the flow's dont-use list).
# The margins here are wider than the flow's (0 and 5 ps): in seq-eco-1,
# repaired to +0.03 ps of setup and +5 ps of hold, the routed result read
# -13.7 ps of setup at SS and -13.1 ps of hold at FF, since the new nets
# are timed by wire load models until they are routed (EST-0027), and
# every other net is routed again. The hold margin stays at 10 ps: most
# scan shift paths stand 15 to 20 ps above zero at FF, and on seq-route-4's
# routed database 8,855 endpoints were under 20 ps (RSZ-0060 after 5,746
# cells), 827 under 10 ps and 185 under zero.
set eco_setup_margin 15
set eco_hold_margin 10
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 10 -verbose
set_dont_use $delay_cells

# Slew and load again: a delay cell that hold repair puts ahead of a large
# fanout breaks the slew limit behind it (seq-eco-2 left 119 pins, worst
# 559 ps behind one repair buffer's 27.8 fF net)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Hold once more, for the loads that the slew repair has split off
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 10 -verbose
set_dont_use $delay_cells

# Legalize: only new and resized cells may move. Every other cell is
# locked around the placer and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# With the level's own placement limits: the top's repair buffers on long
# nets fall over the partitions, where no row is, and need up to 200 um
# to reach one (DPL-0036 at the default). The partition sets none.
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 961 "ECO placement violations [check_placement -verbose]."

# Nets whose pins changed or moved lose their wires, so that the detailed
# router connects them afresh from the incremental global route. With only
# those wires removed (seq-route-3's first ECO run), the router's count
# went from no violation at 20% of its first iteration to 996,611 at 30%;
# so every signal wire is removed (ECO_REROUTE = all, the default) and
# the router rebuilds the layout from the global route's guides, which
# stay those of the routed database except on the changed nets.
# ECO_REROUTE = touched removes only the changed nets' wires.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute eq "all"} {
  set rerouted [$block getNets]
} elseif {$reroute eq "touched"} {
  set rerouted [dict values $touched]
} else {
  error "ECO_REROUTE is '$reroute': all or touched."
}
set destroyed 0
foreach net $rerouted {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 962 "ECO: $changed new, moved or resized instances, [dict size $touched] nets changed, $destroyed wires removed."

# Fill and decap again before routing, as in the flow's detailed route
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "ECO left unrouted nets."
}

# The database is written before the extraction below, which drops the
# router's patch wires: in seq-eco-1, written after it, the partition lost
# them, and sign-off read 13,687 M2 minimum-area and 6,789 corner-spacing
# misses that the router had mended. The figures after the ECO are the
# final stage's, on a fresh reading of the written database; the ones below
# come from this session's timer, after repair, and are only a guide.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

extract_and_read 5_4_eco_after
report_clock_tree 5_4_eco_after
eco_paths after
