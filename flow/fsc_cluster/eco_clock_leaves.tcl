# Top ECO, inside the incremental global route (ECO_REPAIR_TCL of
# flow/route_hooks/eco.tcl): the ring_clk tree's long leaf wires.
#
# The ring_clk tree has four leaf buffers for the registers of the ring
# node copies and the reset synchronizer, which stand beside the ring node
# in the middle of the top. The reset synchronizer's ring copies
# (u_reset_sync/g_user[k].ring_copy), one for each partition, stand beside
# the partition that they reset, at the end of the top's ring_clk trunk to
# that partition's clock pin (partition_clocks.tcl), 80 to 110 um from the
# leaf buffers. In cluster-route-9 such a leaf wire ran 124 um, and
# sign-off read 141.4 ps of clock slew at TT on a copy's clock pin against
# 60 ps. Chains of leaf buffers toward the copies (cluster-eco-2) mended
# the slew but put the copies 30 to 150 ps after the ring node's registers
# and the ring_clk skew at 154.2 ps at SS against 100 ps. So each register
# on a leaf that stands farther than ECO_CLOCK_REACH from the tree's leaf
# buffer (through any buffer that an earlier round of this repair put in)
# and within it from a partition's ring_clk trunk end moves onto that
# trunk: its clock then arrives with the partition's pin, between the ring
# node's registers and the partition's own (in cluster-eco-2 at SS: 200 to
# 206 ps, 219 to 229 ps at the pins, and 274 to 287 ps inside). The leaf
# buffers that are left without a load go. Any load still beyond the reach
# after that, with the loads within 30 um of it, gets a buffer on the way
# toward them, at the reach; the pass repeats on the new nets until every
# load is within reach. The clk tree is left as it is: its longest leaf
# wire read 37.5 ps (60 um), and a buffer there would add to the flat
# insertion, 593.7 ps against 595 ps.
set eco_clock_reach 40.0
set eco_clock_group 30.0
set eco_clock_buffer BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets of a clock's tree below its port, through buffers and inverters
proc eco_clock_tree_nets {block port} {
  set net [[$block findBTerm $port] getNet]
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc eco_clock_xy {term dbu} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Trunk ends: the nets that drive a partition's ring_clk pin
proc eco_clock_trunks {block} {
  set trunks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set term [$inst findITerm ring_clk]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend trunks [$term getNet]
    }
  }
  return $trunks
}
proc eco_clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
# The tree's own driver of a net: up through the buffers that an earlier
# round of this repair put in (ring_clk_leaf_*) to the clock tree's buffer
proc eco_clock_source {net} {
  set driver [eco_clock_driver $net]
  while {$driver ne "" && [string match ring_clk_leaf_* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [eco_clock_driver [$input getNet]]
  }
  return $driver
}

set eco_clock_tapped 0
set trunks [eco_clock_trunks $block]
foreach net [eco_clock_tree_nets $block ring_clk] {
  if {$net in $trunks} {
    continue
  }
  set driver [eco_clock_source $net]
  if {$driver eq ""} {
    continue
  }
  lassign [eco_clock_xy $driver $dbu] dx dy
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock] || [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [eco_clock_xy $term $dbu] x y
    if {abs($x - $dx) + abs($y - $dy) <= $eco_clock_reach} {
      continue
    }
    set best ""
    set nearest $eco_clock_reach
    foreach trunk $trunks {
      lassign [eco_clock_xy [eco_clock_driver $trunk] $dbu] tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance <= $nearest} {
        set best $trunk
        set nearest $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $term disconnect
    $term connect $best
    utl::info FLW 990 [format "ECO clock leaf: %s from %s onto the trunk %s, %.1f um from its driver." \
      [[$term getInst] getName] [$net getName] [$best getName] $nearest]
    incr eco_clock_tapped
  }
}

# Buffers of the tree left without a load go, back to the trunk
set eco_clock_removed 0
for {set removed 1} {$removed} {} {
  set removed 0
  foreach net [eco_clock_tree_nets $block ring_clk] {
    set driver [eco_clock_driver $net]
    if {$driver eq "" || [$net getITermCount] > 1 || [$net getBTermCount] > 0} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    incr eco_clock_removed
  }
}
utl::info FLW 991 "ECO clock leaves: $eco_clock_tapped registers onto the partitions' ring_clk trunks, $eco_clock_removed buffers without a load removed."

set eco_clock_inserted 0
for {set round 1} {$round <= 6} {incr round} {
  set inserted 0
  foreach net [eco_clock_tree_nets $block ring_clk] {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      continue
    }
    # Leaf nets only: those with a register's clock pin among their loads.
    # The trunks to the partitions' clock pins are the top's own design
    # (partition_clocks.tcl) and stay as they are.
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![[[$term getInst] getMaster] isBlock] && [[$term getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [eco_clock_xy $driver $dbu] dx dy
    set far {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![[[$term getInst] getMaster] isBlock]} {
        lassign [eco_clock_xy $term $dbu] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $eco_clock_reach} {
          lappend far [list $term $x $y $distance]
        }
      }
    }
    if {![llength $far]} {
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 3 $far] 0] farthest fx fy
    set group {}
    set sx 0.0
    set sy 0.0
    foreach entry $far {
      lassign $entry term x y
      if {abs($x - $fx) + abs($y - $fy) <= $eco_clock_group} {
        lappend group [sta::find_pin [$term getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
    # The buffer stands at 85% of the reach, so that its own input is within it
    set share [expr {$span > $eco_clock_reach ? 0.85 * $eco_clock_reach / $span : 1.0}]
    set bx [expr {$dx + ($cx - $dx) * $share}]
    set by [expr {$dy + ($cy - $dy) * $share}]
    set name "ring_clk_leaf_[incr eco_clock_inserted]"
    insert_buffer -buffer_cell $eco_clock_buffer -net [$net getName] -load_pins $group \
      -location [list $bx $by] -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names that it is given: the
    # new buffer is the driver of the loads' new net
    set inst ""
    foreach term [[$farthest getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
      }
    }
    set name [$inst getName]
    utl::info FLW 981 "ECO clock leaf: $name on [$net getName] at ([format %.2f $bx], [format %.2f $by]) um,\
      placed at [$inst getLocation], [llength $group] loads at [format %.1f $span] um"
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
if {$inserted} {
  error "ECO clock leaves: loads still beyond $eco_clock_reach um after $round rounds."
}
utl::info FLW 982 "ECO clock leaves: $eco_clock_inserted buffers on the ring_clk tree."
