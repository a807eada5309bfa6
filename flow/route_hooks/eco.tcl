# Timing ECO on the routed database, one round a session: the routed result
# is timed on its extracted parasitics against the stage's targets; if it
# meets them, it passes on unchanged; if only setup misses, cells on the
# failing paths change threshold flavour (LVT to SLVT, the same footprint
# and pins, so no wire changes); otherwise hold, slew and setup are
# repaired and the changed nets are routed again. The make rule runs rounds
# until one finds the result met, the last of them (ECO_ROUNDS) timing
# only, so that no routing after the last repair goes to the final stage
# untimed.
#
# The flow's hold repair ends at the clock tree with placement parasitics;
# global routing adds wire and skew, and its own hold pass is left out
# (six seconds an endpoint, global_route_repair.tcl). This stage closes
# hold where sign-off measures it. Input: ECO_INPUT (a routed and filled
# database), output: ECO_OUTPUT (written here by a round that routes,
# otherwise by eco_apply.tcl from the round's swap list, .swaps), with the
# round's verdict in ECO_OUTPUT's name with .status (met, swapped, routed, or unmet in a
# round that only times) and reports under REPORTS_DIR/5_4_eco_*.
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

# The stage's targets, in the SDC's ps: setup and hold slack at least
# ECO_TARGET_SETUP and ECO_TARGET_HOLD at every corner, and no pin with a
# slew over ECO_TARGET_SLEW. They keep a margin to sign-off's limits (0 ps
# and Liberty's 320 ps) for the spread between this session's timer and
# sign-off's: on seq-route-7's routed database this session read setup
# -11.3 ps where sign-off read -10.4 ps, and sign-off's worst slew stood 22
# ps higher at FF (384 ps) than at SS (362 ps), a corner that this session
# times at the flow's fast libraries only.
set target_setup [expr {[info exists ::env(ECO_TARGET_SETUP)] ? $::env(ECO_TARGET_SETUP) : 3}]
set target_hold [expr {[info exists ::env(ECO_TARGET_HOLD)] ? $::env(ECO_TARGET_HOLD) : 2}]
set target_slew [expr {[info exists ::env(ECO_TARGET_SLEW)] ? $::env(ECO_TARGET_SLEW) : 300}]
set stem [file rootname $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)]

# The routed result's figures: worst setup and hold slack (ps) and the
# pins over the slew target. The target holds as the design's own slew
# limit for the rest of the session, so that the repairs aim at it too.
# Pins on nets that the repairs may not touch (the top's lane link port
# buffers, port_buffers.tcl) are counted apart: no round can mend them, and
# they stand on the pending list with their own cause.
proc eco_figures {label} {
  set_max_transition $::target_slew [current_design]
  set total [sta::max_slew_violation_count]
  set fixed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::target_slew} {
        incr fixed
      }
    }
  }
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [expr {$total - $fixed}]]
  utl::info FLW 963 [format "ECO %s: setup %.1f ps, hold %.1f ps, %d pins over %s ps of slew and %d more on do-not-touch nets (targets %s ps, %s ps)." \
    $label [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] $::target_slew $fixed $::target_setup $::target_hold]
  return $figures
}
proc eco_met {figures what} {
  set met 1
  if {"setup" in $what && [dict get $figures setup] < $::target_setup} { set met 0 }
  if {"hold" in $what && [dict get $figures hold] < $::target_hold} { set met 0 }
  if {"slew" in $what && [dict get $figures slew] > 0} { set met 0 }
  return $met
}
proc eco_status {status} {
  set stream [open $::stem.status w]
  puts $stream $status
  close $stream
}
# A round that routes nothing writes no database from this session: its
# extraction has dropped the router's patch wires (cluster-eco-3's first
# final database, written so, read 32,634 M2 minimum-area misses in
# sign-off's routing check). It lists its flavour swaps instead, and
# flow/route_hooks/eco_apply.tcl writes them onto a fresh reading of the
# routed input.
proc eco_swaps {swapped} {
  set stream [open $::stem.swaps w]
  foreach swap $swapped {
    puts $stream [list [[lindex $swap 0] getName] [[[lindex $swap 0] getMaster] getName]]
  }
  close $stream
}

extract_and_read 5_4_eco_before
report_clock_tree 5_4_eco_before
eco_paths before
set figures [eco_figures "routed input"]

if {[eco_met $figures {setup hold slew}]} {
  eco_swaps {}
  eco_status met
  utl::info FLW 964 "ECO: the routed input meets the targets; written unchanged."
  exit
}

# Setup alone: the cells of each failing path change flavour in place,
# LVT to SLVT (the same footprint, pins and layout but the threshold
# implant), so no wire moves and the extraction stays valid. Clock gates,
# the clock tree and launching registers keep theirs; the register that
# captures a failing path may change too, for its setup time, which is
# large behind a slow input slew (cluster-eco-3's only failing endpoint,
# u_fetch_crossbar/request_row[22], took 50.1 ps of setup time at 245 ps
# of slew from u_seq2's fetch_req_pc[8], and no other cell on its path
# can change). Passes until setup meets or a pass changes nothing; the
# swaps stand only if hold still meets.
proc eco_vt_swap {} {
  set db [ord::get_db]
  set swapped {}
  for {set pass 0} {$pass < 10} {incr pass} {
    set count [llength $swapped]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::target_setup] {
      # The path's pins run from its endpoint back to the clock source
      set pins [[$end path] pins]
      foreach pin $pins {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || $term eq ""} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [sta::is_clock $pin] || [$inst isDoNotTouch]} {
          continue
        }
        set capture [expr {$pin eq [lindex $pins 0] && [regexp {^(DFF|SDF)} $base]}]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base] && !$capture} {
          continue
        }
        set flavour [$db findMaster ${base}_ASAP7_75t_SL]
        if {$flavour ne "NULL"} {
          lappend swapped [list $inst [$inst getMaster]]
          $inst swapMaster $flavour
        }
      }
    }
    if {[llength $swapped] == $count} {
      break
    }
  }
  return $swapped
}
# The last round (ECO_TIME_ONLY = 1) only times, and repairs nothing that
# moves a wire: it tries the flavour swaps on its input's failing setup
# paths even when hold or slew miss as well, and keeps them if setup gains
# while hold and slew end no worse. Its input, with any swaps that stand,
# is listed and read as unmet, so that no database routed after its last
# repair goes on untimed.
set time_only [expr {[info exists ::env(ECO_TIME_ONLY)] && $::env(ECO_TIME_ONLY) == 1}]
if {[eco_met $figures {hold slew}] || ($time_only && ![eco_met $figures setup])} {
  set swapped [eco_vt_swap]
  set after [eco_figures "after [llength $swapped] flavour swaps"]
  if {[eco_met $after {setup hold slew}]} {
    report_clock_tree 5_4_eco_swapped
    eco_paths swapped
    eco_swaps $swapped
    eco_status swapped
    utl::info FLW 965 "ECO: [llength $swapped] cells swapped to SLVT meet the targets; no wire changed."
    exit
  }
  if {$time_only && [llength $swapped] && [dict get $after setup] > [dict get $figures setup]
      && [dict get $after hold] >= min([dict get $figures hold], $target_hold)
      && [dict get $after slew] <= [dict get $figures slew]} {
    set figures $after
    utl::info FLW 992 "ECO: [llength $swapped] cells swapped to SLVT gain setup and keep hold and slew; they stand."
  } else {
    foreach swap [lreverse $swapped] {
      [lindex $swap 0] swapMaster [lindex $swap 1]
    }
    set swapped {}
    utl::info FLW 966 "ECO: flavour swaps alone miss the targets; undone."
  }
}
if {$time_only} {
  report_clock_tree 5_4_eco_timed
  eco_paths timed
  eco_swaps [expr {[info exists swapped] ? $swapped : {}}]
  eco_status unmet
  utl::info FLW 989 "ECO: the input misses the targets and this round only times; read as unmet, its swaps that stand listed."
  exit
}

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
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  foreach hook $::env(ECO_REPAIR_TCL) {
    source $hook
  }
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
source [file join [file dirname [info script]] eco_rc_nets.tcl]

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
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unwired
  }
}
utl::info FLW 962 "ECO: $changed new, moved or resized instances, [dict size $touched] nets changed, $destroyed wires removed, $unwired signal nets without a wire."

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
eco_status routed

# The figures after routing are a guide only (the next round times the
# written database afresh), so a failure here does not fail the round.
if {[catch {
  extract_and_read 5_4_eco_after
  report_clock_tree 5_4_eco_after
  eco_paths after
  eco_figures "after routing, this session's extraction"
} message]} {
  utl::warn FLW 967 "ECO: figures after routing not read: $message"
}
