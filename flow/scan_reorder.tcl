# Scan chains reordered along the clock tree's leaves
#
# The chains are stitched by location before the tree exists, so neighbours
# in a chain often hang on different branches, and the shift paths between
# them took 4,153 of the partition's 4,793 hold cells. Once the tree is
# built, each chain keeps its flops, its first flop and its last one, and
# the flops between are taken leaf by leaf: the nearest flop on the same
# leaf net first, then the nearest flop of another leaf, where a leaf that
# switches later than the current one costs distance (SCAN_REORDER_PS_COST
# um for each ps beyond 5 ps), since the shift path into it needs hold.
set block [ord::get_db_block]
set ps_cost [expr {[info exists ::env(SCAN_REORDER_PS_COST)] ? $::env(SCAN_REORDER_PS_COST) : 1.0}]
set ::scan_reorder_units [$block getDbUnitsPerMicron]

proc scan_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# The scan flop or port buffer that a flop's output reaches through buffers
# and inverters on the way to a scan input
proc next_in_chain {inst} {
  set nets [list [scan_output_net $inst]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load eq $inst || ![$term isInputSignal]} {
        continue
      }
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $load
      } elseif {[string match scan_port_buffer_* [$load getName]]} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "[$inst getName] leads to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# A buffer or inverter whose output no longer reaches a load is removed,
# and so on up the path that fed it
proc remove_unloaded {inst} {
  while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      } elseif {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      return
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set inst "NULL"
    if {$input ne "" && $input ne "NULL" && [llength [$input getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach term [$input getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength $drivers] == 1} {
        set inst [lindex $drivers 0]
      }
    }
  }
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::scan_reorder_units}]
}

# Mean arrival of each leaf's flops, from the tree as estimated now
estimate_parasitics -placement
set arrival {}
set counted {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set leaf [leaf_of $inst]
    dict set arrival $leaf [expr {([dict exists $arrival $leaf] ? [dict get $arrival $leaf] : 0.0) + [get_property $pin arrival_max_rise]}]
    dict incr counted $leaf
  }
}
dict for {leaf total} $arrival {
  dict set arrival $leaf [expr {$total / [dict get $counted $leaf]}]
}

set chains 0
set flops 0
set old_length 0.0
set new_length 0.0
set uphill_before 0
set uphill_after 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set buffer "NULL"
  foreach term [[$port getNet] getITerms] {
    if {[string match scan_port_buffer_* [[$term getInst] getName]]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "NULL"} {
    continue
  }
  set members {}
  set current [next_in_chain $buffer]
  while {![string match scan_port_buffer_* [$current getName]]} {
    lappend members $current
    set current [next_in_chain $current]
  }
  if {[llength $members] < 3} {
    continue
  }
  set head [lindex $members 0]
  set tail [lindex $members end]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set a [lindex $members [expr {$i - 1}]]
    set b [lindex $members $i]
    set old_length [expr {$old_length + [distance $a $b]}]
    if {[dict get $arrival [leaf_of $b]] > [dict get $arrival [leaf_of $a]] + 5.0} {
      incr uphill_before
    }
  }

  # Leaf by leaf from the head
  set remaining {}
  foreach inst [lrange $members 1 end-1] {
    dict lappend remaining [leaf_of $inst] $inst
  }
  set order [list $head]
  set current $head
  while {[dict size $remaining]} {
    set best ""
    set best_cost 0.0
    set leaf [leaf_of $current]
    set here [dict get $arrival $leaf]
    dict for {candidate_leaf candidates} $remaining {
      set penalty [expr {$candidate_leaf eq $leaf ? -1e6 : $ps_cost * max(0.0, [dict get $arrival $candidate_leaf] - $here - 5.0)}]
      foreach inst $candidates {
        set cost [expr {[distance $current $inst] + $penalty}]
        if {$best eq "" || $cost < $best_cost} {
          set best $inst
          set best_cost $cost
        }
      }
    }
    set best_leaf [leaf_of $best]
    set left [lsearch -all -inline -not -exact [dict get $remaining $best_leaf] $best]
    if {[llength $left]} {
      dict set remaining $best_leaf $left
    } else {
      dict unset remaining $best_leaf
    }
    lappend order $best
    set current $best
  }
  lappend order $tail

  # Each scan input is joined straight to its new predecessor's output
  set dropped {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [lindex $order [expr {$i - 1}]]
    set b [lindex $order $i]
    set new_length [expr {$new_length + [distance $a $b]}]
    if {[dict get $arrival [leaf_of $b]] > [dict get $arrival [leaf_of $a]] + 5.0} {
      incr uphill_after
    }
    set scan_input [$b findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net eq [scan_output_net $a]} {
      continue
    }
    foreach term [$old_net getITerms] {
      if {[$term isOutputSignal]} {
        lappend dropped [$term getInst]
      }
    }
    $scan_input disconnect
    $scan_input connect [scan_output_net $a]
  }
  foreach inst [lsort -unique $dropped] {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      remove_unloaded $inst
    }
  }

  # The chain must still run from its port to its port through the same flops
  set check {}
  set current [next_in_chain $buffer]
  while {![string match scan_port_buffer_* [$current getName]]} {
    lappend check $current
    set current [next_in_chain $current]
  }
  if {$check ne $order} {
    utl::error FLW 941 "scan chain $chain lost its order: [llength $check] flops traced, [llength $order] placed"
  }
  incr chains
  incr flops [llength $order]
}
utl::info FLW 942 [format "scan chains reordered along the clock leaves: %d chains, %d flops, %.0f um between neighbours (was %.0f), %d shift paths into a later leaf (was %d)" \
  $chains $flops $new_length $old_length $uphill_after $uphill_before]
